// Eight-entry event queue for the events of one slice.
module rrt_nack_event_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         push,
    input  wire [34:0]  push_data,
    input  wire         pop,
    output reg          not_empty,
    output wire [34:0]  head
);

    // POINTERS
    // The flag is registered because it starts the merge path. The pop that
    // updates it arrives late, so it only selects between two compares, which
    // are kept as nets to hold that structure through synthesis.
    reg [3:0] write_pointer;
    reg [3:0] read_pointer;

    wire [3:0] write_next = write_pointer + {3'd0, push};
    wire [3:0] read_after_pop = read_pointer + 4'd1;

    (* keep *) wire kept_if_pop = write_next != read_after_pop;
    (* keep *) wire kept_if_hold = write_next != read_pointer;

    always @(posedge clk) begin
        if (!rst_n) begin
            not_empty <= 1'b0;
        end else begin
            not_empty <= pop ? kept_if_pop : kept_if_hold;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
        end else begin
            write_pointer <= write_next;
            if (pop) begin
                read_pointer <= read_after_pop;
            end
        end
    end

    // ENTRIES
    reg [34:0] entry [0:7];

    always @(posedge clk) begin
        if (push) begin
            entry[write_pointer[2:0]] <= push_data;
        end
    end

    assign head = entry[read_pointer[2:0]];

endmodule
