// Read-modify-write of the NAK pacing store, and its clearing after reset.
module rrt_nack_pacing (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [14:0]  tick,
    input  wire [15:0]  nak_pace,

    input  wire         a_lookup,       // stage A holds a NAK or close marker
    input  wire         a_bank,
    input  wire [7:0]   a_word,
    output wire         a_hold,

    input  wire         b_nak,
    input  wire         b_close,
    input  wire [10:0]  b_conn,
    output reg          c_pass,

    output reg          init_done,

    output wire         bank0_enable,
    output wire         bank0_write,
    output wire [7:0]   bank0_address,
    input  wire [63:0]  bank0_read_data,
    output wire         bank1_enable,
    output wire         bank1_write,
    output wire [7:0]   bank1_address,
    input  wire [63:0]  bank1_read_data,
    output wire [63:0]  bank_write_data
);

    // CLEARING AFTER RESET
    reg [7:0] clear_address;

    always @(posedge clk) begin
        if (!rst_n) begin
            clear_address <= 8'd0;
            init_done <= 1'b0;
        end else if (!init_done) begin
            clear_address <= clear_address + 8'd1;
            if (clear_address == 8'd255) begin
                init_done <= 1'b1;
            end
        end
    end

    // PACING WINDOW
    // A lane is still paced when its last tick lies in [window_low,
    // window_tick], modulo 32768. The window is computed a cycle ahead so that
    // stage B needs only two compares after the read.
    reg [14:0] window_tick;
    reg [14:0] window_low;
    reg        window_wrap;         // the window crosses tick 0
    reg        window_all;          // NAK_PACE above 32767 paces every sent lane
    reg        window_none;         // NAK_PACE of 0 paces nothing

    wire [15:0] low_full = {1'b0, tick} + 16'd1 - {1'b0, nak_pace[14:0]};

    always @(posedge clk) begin
        window_tick <= tick;
        window_low <= low_full[14:0];
        window_wrap <= low_full[15];
        window_all <= nak_pace[15];
        window_none <= nak_pace == 16'd0;
    end

    // STAGE C WRITE REGISTERS
    reg        c_write;
    reg        c_bank;
    reg [7:0]  c_word;
    reg [63:0] c_new_word;

    // STAGE A READ
    // The banks are single-port, so a read waits while stage C writes its bank.
    wire a_bank_busy = c_write && (c_bank == a_bank);
    wire a_read = a_lookup && !a_bank_busy;

    assign a_hold = a_lookup && a_bank_busy;

    // BANK PORTS
    wire write0 = c_write && !c_bank;
    wire write1 = c_write && c_bank;
    wire [7:0] write_address = init_done ? c_word : clear_address;

    assign bank0_write = write0 || !init_done;
    assign bank0_enable = bank0_write || (a_read && !a_bank);
    assign bank0_address = bank0_write ? write_address : a_word;

    assign bank1_write = write1 || !init_done;
    assign bank1_enable = bank1_write || (a_read && a_bank);
    assign bank1_address = bank1_write ? write_address : a_word;

    assign bank_write_data = init_done ? c_new_word : 64'd0;

    // STAGE B LANE CHECK
    // The event ahead in stage C writes its word only at the end of this
    // cycle, so a read of the same word takes the word from stage C instead.
    // The word match is registered while the two events sit in A and B.
    wire       b_bank = b_conn[10];
    wire [7:0] b_word = b_conn[9:2];
    wire [1:0] b_lane = b_conn[1:0];
    reg        forward_match;

    always @(posedge clk) begin
        forward_match <= (b_nak || b_close) && (a_bank == b_bank) && (a_word == b_word);
    end

    wire        forward = c_write && forward_match;
    wire [63:0] read_word = b_bank ? bank1_read_data : bank0_read_data;
    wire [15:0] read_lane = read_word[16 * b_lane +: 16];
    wire [15:0] forward_lane = c_new_word[16 * b_lane +: 16];
    wire [15:0] lane = forward ? forward_lane : read_lane;

    wire above_low = lane[14:0] >= window_low;
    wire below_high = lane[14:0] <= window_tick;
    wire in_window = window_wrap ? (above_low || below_high) : (above_low && below_high);
    wire paced = window_all || (!window_none && in_window);
    wire pass = !lane[15] || !paced;

    wire [63:0] current_word = forward ? c_new_word : read_word;
    wire [15:0] lane_next = b_close ? 16'd0 : {1'b1, window_tick};
    wire [63:0] new_word;

    // Each lane is selected by its own compare. A part-select write at a
    // variable offset becomes a shift by a negative amount in Yosys, and the
    // mutant runs simulate that shift wrongly in Verilator.
    genvar slot;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : gen_lane
            assign new_word[16 * slot +: 16] = (b_lane == slot) ? lane_next : current_word[16 * slot +: 16];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            c_write <= 1'b0;
        end else begin
            c_write <= b_close || (b_nak && pass);
        end
    end

    always @(posedge clk) begin
        if (b_nak || b_close) begin
            c_pass <= pass;
            c_bank <= b_bank;
            c_word <= b_word;
            c_new_word <= new_word;
        end
    end

endmodule
