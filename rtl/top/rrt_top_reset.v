// Reset synchronizers, core reset stretch and reset distribution.
module rrt_top_reset (
    input  wire clk_core,
    input  wire clk_fabric,
    input  wire rst_core_n,
    input  wire rst_fabric_n,
    input  wire test_mode,
    output wire core_reset,
    output reg  partition_reset_n,
    output wire fabric_reset,
    output wire core_down
);

    // CORE DOMAIN

    wire core_sync_n;

    rrt_sync2 u_core_sync (
        .clk (clk_core),
        .d   (rst_core_n),
        .q   (core_sync_n)
    );

    // Stretch to 16 cycles
    reg [3:0] stretch_count;
    reg       stretch_done;

    always @(posedge clk_core) begin
        if (!core_sync_n) begin
            stretch_count <= 4'd0;
            stretch_done  <= 1'b0;
        end else if (!stretch_done) begin
            stretch_count <= stretch_count + 4'd1;
            stretch_done  <= (stretch_count == 4'd15);
        end
    end

    // The synchronizer output enters the reset term directly, not through
    // another flop, so that rx*_ready and vd*_valid fall on the third edge
    // after the pin.
    assign core_reset = test_mode ? !rst_core_n : !(core_sync_n & stretch_done);

    // Distribution and ready flag
    reg core_ready;

    always @(posedge clk_core) begin
        partition_reset_n <= !core_reset;
        core_ready        <= !core_reset;
    end

    // FABRIC DOMAIN

    wire fabric_sync_n;
    wire core_pin_fabric_n;
    wire core_ready_fabric;

    rrt_sync2 u_fabric_sync (
        .clk (clk_fabric),
        .d   (rst_fabric_n),
        .q   (fabric_sync_n)
    );

    assign fabric_reset = test_mode ? !rst_fabric_n : !fabric_sync_n;

    // Core reset status
    rrt_sync2 u_core_pin_sync (
        .clk (clk_fabric),
        .d   (rst_core_n),
        .q   (core_pin_fabric_n)
    );

    rrt_sync2 u_core_ready_sync (
        .clk (clk_fabric),
        .d   (core_ready),
        .q   (core_ready_fabric)
    );

    assign core_down = test_mode ? !rst_core_n : !(core_pin_fabric_n & core_ready_fabric);

endmodule
