// Spine repeater stages between the west block and the partitions.
module rrt_top_spine (
    input  wire         clk_core,
    input  wire         core_reset,

    // Header buses
    input  wire [3:0]   steer_valid0,
    input  wire [55:0]  steer_data0,
    input  wire [3:0]   steer_valid1,
    input  wire [55:0]  steer_data1,
    output reg  [3:0]   hdr_valid0,
    output reg  [55:0]  hdr_data0,
    output reg  [3:0]   hdr_valid1,
    output reg  [55:0]  hdr_data1,

    // Verdict returns
    input  wire [3:0]   slice_vd_valid,
    input  wire [3:0]   slice_vd_port,
    input  wire [19:0]  slice_vd_tag,
    input  wire [27:0]  slice_vd_status,
    output reg  [3:0]   return_valid,
    output reg  [3:0]   return_port,
    output reg  [19:0]  return_tag,
    output reg  [27:0]  return_status,

    // Events and event credits
    input  wire [3:0]   slice_ev_valid,
    input  wire [139:0] slice_ev_data,
    output reg  [3:0]   nack_ev_valid,
    output reg  [139:0] nack_ev_data,
    input  wire [3:0]   nack_ev_credit,
    output reg  [3:0]   slice_ev_credit,

    // Time
    input  wire [15:0]  rx_tick,
    output reg  [15:0]  time_now
);

    // VALID BITS

    always @(posedge clk_core) begin
        if (core_reset) begin
            hdr_valid0      <= 4'b0000;
            hdr_valid1      <= 4'b0000;
            return_valid    <= 4'b0000;
            nack_ev_valid   <= 4'b0000;
            slice_ev_credit <= 4'b0000;
        end else begin
            hdr_valid0      <= steer_valid0;
            hdr_valid1      <= steer_valid1;
            return_valid    <= slice_vd_valid;
            nack_ev_valid   <= slice_ev_valid;
            slice_ev_credit <= nack_ev_credit;
        end
    end

    // PAYLOADS

    always @(posedge clk_core) begin
        hdr_data0    <= steer_data0;
        hdr_data1    <= steer_data1;
        return_port  <= slice_vd_port;
        return_tag   <= slice_vd_tag;
        return_status <= slice_vd_status;
        nack_ev_data <= slice_ev_data;
    end

    // TIME DISTRIBUTION

    // West edge stage, then one common stage for all partitions
    reg [15:0] time_west;

    always @(posedge clk_core) begin
        time_west <= rx_tick;
        time_now  <= time_west;
    end

endmodule
