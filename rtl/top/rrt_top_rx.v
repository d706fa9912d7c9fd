// RX port: skid buffer, header steering, tag allocation and slice credits.
module rrt_top_rx (
    input  wire        clk_core,
    input  wire        core_reset,
    input  wire        accept_enable,   // rx_enable and init_done
    input  wire        rx_valid,
    output reg         rx_ready,
    input  wire [95:0] rx_hdr,
    input  wire [3:0]  hdr_credit,      // this port's credit from each slice
    input  wire        tag_free,
    input  wire [4:0]  tag,
    output wire        tag_allocate,
    output wire [24:0] header_fields,   // {ack_req, psn}
    output reg  [3:0]  steer_valid,     // one-hot slice
    output reg  [55:0] steer_data,
    output reg         accepted
);

    // SKID BUFFER

    // Entry {tick, rc, ack_req, psn, conn}
    wire [52:0] incoming = {rx_hdr[86:71], (rx_hdr[42:40] == 3'b000), rx_hdr[43], rx_hdr[34:11], rx_hdr[10:0]};
    wire        push     = rx_valid & rx_ready;

    reg        head_valid;
    reg [52:0] head;
    reg        spare_valid;
    reg [52:0] spare;

    wire take;
    wire load_head        = take | !head_valid;
    wire spare_valid_next = !load_head & (spare_valid | push);

    always @(posedge clk_core) begin
        if (core_reset) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
            rx_ready    <= 1'b0;
            accepted    <= 1'b0;
        end else begin
            if (load_head) begin
                head_valid <= spare_valid | push;
            end
            spare_valid <= spare_valid_next;
            rx_ready    <= !spare_valid_next & accept_enable;
            accepted    <= push;
        end
    end

    always @(posedge clk_core) begin
        if (load_head) begin
            head <= spare_valid ? spare : incoming;
        end
        if (push) begin
            spare <= incoming;
        end
    end

    // SLICE CREDITS

    wire [1:0] head_slice  = head[1:0];
    wire [3:0] head_select = 4'b0001 << head_slice;

    reg  [3:0]  credit_return;
    reg  [15:0] credit;             // four bits per slice
    wire [3:0]  credit_available;
    integer     slice;

    assign credit_available[0] = (credit[3:0] != 4'd0);
    assign credit_available[1] = (credit[7:4] != 4'd0);
    assign credit_available[2] = (credit[11:8] != 4'd0);
    assign credit_available[3] = (credit[15:12] != 4'd0);

    always @(posedge clk_core) begin
        if (core_reset) begin
            credit_return <= 4'b0000;
            credit        <= {4{4'd8}};
        end else begin
            credit_return <= hdr_credit;
            for (slice = 0; slice < 4; slice = slice + 1) begin
                credit[4*slice +: 4] <= credit[4*slice +: 4] + {3'b000, credit_return[slice]}
                                      - {3'b000, take & head_select[slice]};
            end
        end
    end

    // STEER STAGE

    assign take          = head_valid & tag_free & |(credit_available & head_select);
    assign tag_allocate  = take;
    assign header_fields = head[35:11];

    always @(posedge clk_core) begin
        if (core_reset) begin
            steer_valid <= 4'b0000;
        end else begin
            steer_valid <= take ? head_select : 4'b0000;
        end
    end

    // Header bus {tick, rc, ack_req, psn, local, tag}
    always @(posedge clk_core) begin
        steer_data <= {head[52:11], head[10:2], tag};
    end

endmodule
