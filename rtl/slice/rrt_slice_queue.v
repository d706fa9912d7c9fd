// Ingress queue of one RX port: input register and eight-entry FIFO.
module rrt_slice_queue (
    input  wire        clk,
    input  wire        reset,
    input  wire        in_valid,
    input  wire [55:0] in_data,
    output wire        head_valid,
    output wire [55:0] head_data,
    input  wire        pop
);

    reg        stage_valid;
    reg [55:0] stage_data;
    reg [55:0] entries [0:7];
    reg [2:0]  read_pointer;
    reg [2:0]  write_pointer;
    reg [3:0]  fill_count;

    // INPUT REGISTER
    always @(posedge clk) begin
        if (reset) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        stage_data <= in_data;
    end

    // FIFO
    // The input register is the head while the FIFO is empty, so a header
    // can leave in the cycle after it arrives.
    wire fifo_empty = fill_count == 4'd0;
    wire push       = stage_valid & ~(pop & fifo_empty);
    wire fifo_pop   = pop & ~fifo_empty;

    assign head_valid = stage_valid | ~fifo_empty;
    assign head_data = fifo_empty ? stage_data : entries[read_pointer];

    always @(posedge clk) begin
        if (push) begin
            entries[write_pointer] <= stage_data;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            read_pointer <= 3'd0;
            write_pointer <= 3'd0;
            fill_count <= 4'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (fifo_pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            if (push & ~fifo_pop) begin
                fill_count <= fill_count + 4'd1;
            end else if (fifo_pop & ~push) begin
                fill_count <= fill_count - 4'd1;
            end
        end
    end

endmodule
