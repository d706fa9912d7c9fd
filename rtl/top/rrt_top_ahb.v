// AHB-Lite slave and the fabric side of the register handshake.
module rrt_top_ahb (
    input  wire        clk_fabric,
    input  wire        fabric_reset,
    input  wire        core_down,       // core in reset, fabric view

    input  wire        ahb_hsel,
    input  wire [7:0]  ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output reg         ahb_hreadyout,
    output reg         ahb_hresp,
    output reg  [31:0] ahb_hrdata,

    output reg         request,
    output reg  [5:0]  hold_address,
    output reg         hold_write,
    output reg  [23:0] hold_wdata,
    input  wire        acknowledge,
    input  wire [31:0] core_rdata,
    input  wire        core_error
);

    localparam STATE_IDLE      = 2'd0;
    localparam STATE_WAIT_FREE = 2'd1;
    localparam STATE_WAIT_ACK  = 2'd2;
    localparam STATE_ERROR     = 2'd3;

    wire acknowledge_sync;

    rrt_sync2 u_acknowledge_sync (
        .clk (clk_fabric),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    // ADDRESS PHASE

    wire address_valid = ahb_hsel & ahb_hready & ahb_htrans[1];
    wire size_ok       = (ahb_hsize == 3'b010);

    reg [1:0] state;
    reg [5:0] access_address;
    reg       access_write;

    wire handshake_idle = !request & !acknowledge_sync;
    wire start          = (state == STATE_WAIT_FREE) & !fabric_reset & !core_down & handshake_idle;
    wire respond        = (state == STATE_WAIT_ACK) & !core_down & acknowledge_sync;

    always @(posedge clk_fabric) begin
        if ((state == STATE_IDLE) & address_valid) begin
            access_address <= ahb_haddr[7:2];
            access_write   <= ahb_hwrite;
        end
    end

    // BUS STATE

    always @(posedge clk_fabric) begin
        if (fabric_reset) begin
            state         <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    ahb_hresp <= 1'b0;
                    if (address_valid & (!size_ok | core_down)) begin
                        state         <= STATE_ERROR;
                        ahb_hreadyout <= 1'b0;
                        ahb_hresp     <= 1'b1;
                    end else if (address_valid) begin
                        state         <= STATE_WAIT_FREE;
                        ahb_hreadyout <= 1'b0;
                    end else begin
                        ahb_hreadyout <= 1'b1;
                    end
                end
                STATE_WAIT_FREE: begin
                    if (core_down) begin
                        state     <= STATE_ERROR;
                        ahb_hresp <= 1'b1;
                    end else if (start) begin
                        state <= STATE_WAIT_ACK;
                    end
                end
                STATE_WAIT_ACK: begin
                    if (core_down | (acknowledge_sync & core_error)) begin
                        state     <= STATE_ERROR;
                        ahb_hresp <= 1'b1;
                    end else if (acknowledge_sync) begin
                        state         <= STATE_IDLE;
                        ahb_hreadyout <= 1'b1;
                    end
                end
                default: begin
                    state         <= STATE_IDLE;
                    ahb_hreadyout <= 1'b1;
                end
            endcase
        end
    end

    // Cleared by the fabric reset, so that an access ignored in the reset's
    // synchronizer tail reads zero rather than an unknown word.
    always @(posedge clk_fabric) begin
        if (fabric_reset) begin
            ahb_hrdata <= 32'd0;
        end else if (respond & !hold_write) begin
            ahb_hrdata <= core_rdata;
        end
    end

    // HANDSHAKE

    // Only the core reset clears the request, so that a fabric reset lets a
    // running handshake finish and the core sees every access exactly once.
    always @(posedge clk_fabric) begin
        if (core_down | acknowledge_sync) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end
    end

    // Held for the core while the request is high, never reset
    always @(posedge clk_fabric) begin
        if (start) begin
            hold_address <= access_address;
            hold_write   <= access_write;
            hold_wdata   <= ahb_hwdata[23:0];
        end
    end

endmodule
