// Event counter on its own gated clock.
module rrt_top_counter (
    input  wire        clk_core,
    input  wire        core_reset,
    input  wire        scan_en,
    input  wire        clear,
    input  wire [2:0]  increment,
    output reg  [31:0] value
);

    wire counter_clk;

    rrt_clock_gate u_gate (
        .clk       (clk_core),
        .enable    (core_reset | clear | (increment != 3'd0)),
        .scan_en   (scan_en),
        .gated_clk (counter_clk)
    );

    always @(posedge counter_clk) begin
        if (core_reset | clear) begin
            value <= 32'd0;
        end else begin
            value <= value + {29'd0, increment};
        end
    end

endmodule
