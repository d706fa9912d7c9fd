// Core-domain registers, counters and connection command sequencer.
module rrt_top_regs (
    input  wire         clk_core,
    input  wire         core_reset,
    input  wire         scan_en,

    // Register handshake
    input  wire         request,
    input  wire [5:0]   hold_address,
    input  wire         hold_write,
    input  wire [23:0]  hold_wdata,  // no register has a bit above 23
    output reg          acknowledge,
    output reg  [31:0]  core_rdata,
    output reg          core_error,

    // Traffic events, already registered
    input  wire         accepted0,
    input  wire         accepted1,
    input  wire         verdict_taken0,
    input  wire [1:0]   verdict_kind0,
    input  wire         verdict_taken1,
    input  wire [1:0]   verdict_kind1,

    // Partition status
    input  wire [3:0]   slice_cmd_done,
    input  wire [3:0]   slice_query_valid,
    input  wire [127:0] slice_query_data,
    input  wire [3:0]   slice_miss,
    input  wire [3:0]   slice_ack_owed,
    input  wire [3:0]   slice_init_done,
    input  wire         nack_init_done,
    input  wire         nack_nak,
    input  wire         nack_ack,
    input  wire         nack_close_done,

    // Partition controls
    output wire         accept_enable,
    output reg  [3:0]   cmd_valid,
    output wire [1:0]   cmd_op,
    output wire [8:0]   cmd_local,
    output reg  [23:0]  cmd_psn,
    output reg  [12:0]  cfg_reorder_init,
    output reg  [12:0]  cfg_reorder_min,
    output reg  [12:0]  cfg_reorder_max,
    output reg  [12:0]  cfg_nak_retry,
    output reg  [15:0]  cfg_nak_pace,
    output reg  [3:0]   cfg_ack_count,
    output reg  [15:0]  cfg_ack_age
);

    localparam ADDRESS_CTRL           = 6'h00;
    localparam ADDRESS_STATUS         = 6'h01;
    localparam ADDRESS_CMD            = 6'h02;
    localparam ADDRESS_CMD_PSN        = 6'h03;
    localparam ADDRESS_REORDER_INIT   = 6'h04;
    localparam ADDRESS_REORDER_MIN    = 6'h05;
    localparam ADDRESS_REORDER_MAX    = 6'h06;
    localparam ADDRESS_NAK_RETRY      = 6'h07;
    localparam ADDRESS_NAK_PACE       = 6'h08;
    localparam ADDRESS_ACK_COUNT      = 6'h09;
    localparam ADDRESS_ACK_AGE        = 6'h0A;
    localparam ADDRESS_CNT_HEADERS    = 6'h10;
    localparam ADDRESS_CNT_INORDER    = 6'h11;
    localparam ADDRESS_CNT_OUTOFORDER = 6'h12;
    localparam ADDRESS_CNT_DUPLICATE  = 6'h13;
    localparam ADDRESS_CNT_DROP       = 6'h14;
    localparam ADDRESS_CNT_NAK        = 6'h15;
    localparam ADDRESS_CNT_ACK        = 6'h16;
    localparam ADDRESS_CNT_ACK_OWED   = 6'h17;
    localparam ADDRESS_CNT_MISS       = 6'h18;
    localparam ADDRESS_QUERY_0        = 6'h20;
    localparam ADDRESS_QUERY_1        = 6'h21;
    localparam ADDRESS_QUERY_2        = 6'h22;
    localparam ADDRESS_QUERY_3        = 6'h23;
    localparam ADDRESS_QUERY_TIMER    = 6'h24;

    localparam OP_CLOSE = 2'd2;
    localparam OP_QUERY = 2'd3;

    // HANDSHAKE

    wire request_sync;
    reg  request_seen;

    rrt_sync2 u_request_sync (
        .clk (clk_core),
        .d   (request),
        .q   (request_sync)
    );

    // No reset here, so that a request left high across a core reset is not
    // taken for a new one.
    always @(posedge clk_core) begin
        request_seen <= request_sync;
    end

    wire request_rise = request_sync & !request_seen & !core_reset;

    // Capture the held access
    wire        capture_clk;
    reg  [5:0]  access_address;
    reg         access_write;
    reg  [23:0] access_wdata;
    reg         access_pending;

    rrt_clock_gate u_capture_gate (
        .clk       (clk_core),
        .enable    (request_rise),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always @(posedge capture_clk) begin
        access_address <= hold_address;
        access_write   <= hold_write;
        access_wdata   <= hold_wdata;
    end

    always @(posedge clk_core) begin
        if (core_reset) begin
            access_pending <= 1'b0;
            acknowledge    <= 1'b0;
        end else begin
            access_pending <= request_rise;
            if (access_pending) begin
                acknowledge <= 1'b1;
            end else if (!request_sync) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // ACCESS DECODE

    reg         cmd_busy;
    reg         rx_enable;
    reg  [10:0] cmd_conn;
    reg  [1:0]  cmd_code;
    reg  [23:0] cmd_psn_value;

    wire cmd_refused    = access_write & (access_address == ADDRESS_CMD) & cmd_busy;
    wire write_strobe   = access_pending & access_write & !cmd_refused;
    wire command_start  = write_strobe & (access_address == ADDRESS_CMD) & (access_wdata[17:16] != 2'd0);
    wire clear_counters = write_strobe & (access_address == ADDRESS_CTRL) & access_wdata[1];

    // CONFIGURATION BANK

    wire config_clk;

    rrt_clock_gate u_config_gate (
        .clk       (clk_core),
        .enable    (core_reset | write_strobe),
        .scan_en   (scan_en),
        .gated_clk (config_clk)
    );

    // The gate opens only on a write strobe, so the decode below needs no
    // strobe term of its own.
    always @(posedge config_clk) begin
        if (core_reset) begin
            rx_enable        <= 1'b1;
            cmd_conn         <= 11'd0;
            cmd_code         <= 2'd0;
            cmd_psn_value    <= 24'd0;
            cmd_psn          <= 24'd0;
            cfg_reorder_init <= 13'd78;
            cfg_reorder_min  <= 13'd8;
            cfg_reorder_max  <= 13'd800;
            cfg_nak_retry    <= 13'd156;
            cfg_nak_pace     <= 16'd39;
            cfg_ack_count    <= 4'd4;
            cfg_ack_age      <= 16'd16;
        end else begin
            case (access_address)
                ADDRESS_CTRL:         rx_enable        <= access_wdata[0];
                ADDRESS_CMD: begin
                    cmd_conn <= access_wdata[10:0];
                    cmd_code <= access_wdata[17:16];
                end
                ADDRESS_CMD_PSN:      cmd_psn_value    <= access_wdata[23:0];
                ADDRESS_REORDER_INIT: cfg_reorder_init <= access_wdata[12:0];
                ADDRESS_REORDER_MIN:  cfg_reorder_min  <= access_wdata[12:0];
                ADDRESS_REORDER_MAX:  cfg_reorder_max  <= access_wdata[12:0];
                ADDRESS_NAK_RETRY:    cfg_nak_retry    <= access_wdata[12:0];
                ADDRESS_NAK_PACE:     cfg_nak_pace     <= access_wdata[15:0];
                ADDRESS_ACK_COUNT:    cfg_ack_count    <= access_wdata[3:0];
                ADDRESS_ACK_AGE:      cfg_ack_age      <= access_wdata[15:0];
                default: ;
            endcase
            // CMD_PSN may be rewritten while a command waits, so the slices
            // get a copy taken when the command starts.
            if (command_start) begin
                cmd_psn <= cmd_psn_value;
            end
        end
    end

    assign cmd_op    = cmd_code;
    assign cmd_local = cmd_conn[10:2];

    // PARTITION STATUS SAMPLES

    reg [3:0] cmd_done_sample;
    reg [3:0] query_valid_sample;
    reg [3:0] miss_sample;
    reg [3:0] ack_owed_sample;
    reg [4:0] init_done_sample;
    reg       nak_sample;
    reg       ack_sample;
    reg       close_done_sample;
    reg       init_done;

    always @(posedge clk_core) begin
        if (core_reset) begin
            cmd_done_sample    <= 4'd0;
            query_valid_sample <= 4'd0;
            miss_sample        <= 4'd0;
            ack_owed_sample    <= 4'd0;
            init_done_sample   <= 5'd0;
            nak_sample         <= 1'b0;
            ack_sample         <= 1'b0;
            close_done_sample  <= 1'b0;
            init_done          <= 1'b0;
        end else begin
            cmd_done_sample    <= slice_cmd_done;
            query_valid_sample <= slice_query_valid;
            miss_sample        <= slice_miss;
            ack_owed_sample    <= slice_ack_owed;
            init_done_sample   <= {nack_init_done, slice_init_done};
            nak_sample         <= nack_nak;
            ack_sample         <= nack_ack;
            close_done_sample  <= nack_close_done;
            init_done          <= &init_done_sample;
        end
    end

    assign accept_enable = rx_enable & init_done;

    // Query data, clocked only while a query runs
    wire         query_active = cmd_busy & (cmd_code == OP_QUERY);
    wire         query_sample_clk;
    reg  [127:0] query_data_sample;

    rrt_clock_gate u_query_sample_gate (
        .clk       (clk_core),
        .enable    (query_active),
        .scan_en   (scan_en),
        .gated_clk (query_sample_clk)
    );

    always @(posedge query_sample_clk) begin
        query_data_sample <= slice_query_data;
    end

    // COMMAND SEQUENCER

    reg       cmd_sent;
    reg       slice_done_seen;
    reg       close_done_seen;
    reg [2:0] query_beats;

    wire [3:0]  target_select = 4'b0001 << cmd_conn[1:0];
    wire        command_send  = cmd_busy & !cmd_sent & init_done;
    wire        slice_done    = |(cmd_done_sample & target_select);
    wire        query_beat    = query_active & (query_beats != 3'd5) & |(query_valid_sample & target_select);
    wire [31:0] query_word    = query_data_sample[32*cmd_conn[1:0] +: 32];

    wire slice_finished = slice_done | slice_done_seen;
    wire close_finished = (cmd_code != OP_CLOSE) | close_done_sample | close_done_seen;
    wire query_finished = (cmd_code != OP_QUERY) | (query_beats == 3'd5) | ((query_beats == 3'd4) & query_beat);
    wire command_finish = cmd_busy & cmd_sent & slice_finished & close_finished & query_finished;

    always @(posedge clk_core) begin
        if (core_reset) begin
            cmd_busy        <= 1'b0;
            cmd_sent        <= 1'b0;
            slice_done_seen <= 1'b0;
            close_done_seen <= 1'b0;
            query_beats     <= 3'd0;
            cmd_valid       <= 4'd0;
        end else begin
            if (command_start) begin
                cmd_busy        <= 1'b1;
                cmd_sent        <= 1'b0;
                slice_done_seen <= 1'b0;
                close_done_seen <= 1'b0;
                query_beats     <= 3'd0;
            end else begin
                if (command_finish) begin
                    cmd_busy <= 1'b0;
                end
                if (command_send) begin
                    cmd_sent <= 1'b1;
                end
                if (cmd_sent & slice_done) begin
                    slice_done_seen <= 1'b1;
                end
                if (cmd_sent & close_done_sample) begin
                    close_done_seen <= 1'b1;
                end
                if (query_beat) begin
                    query_beats <= query_beats + 3'd1;
                end
            end
            cmd_valid <= command_send ? target_select : 4'd0;
        end
    end

    // Query results
    wire        query_clk;
    reg  [31:0] query_interval0;
    reg  [31:0] query_interval1;
    reg  [31:0] query_interval2;
    reg  [31:0] query_interval3;
    reg  [31:0] query_timer;

    rrt_clock_gate u_query_gate (
        .clk       (clk_core),
        .enable    (core_reset | query_beat),
        .scan_en   (scan_en),
        .gated_clk (query_clk)
    );

    always @(posedge query_clk) begin
        if (core_reset) begin
            query_interval0 <= 32'd0;
            query_interval1 <= 32'd0;
            query_interval2 <= 32'd0;
            query_interval3 <= 32'd0;
            query_timer     <= 32'd0;
        end else begin
            case (query_beats)
                3'd0:    query_interval0 <= query_word;
                3'd1:    query_interval1 <= query_word;
                3'd2:    query_interval2 <= query_word;
                3'd3:    query_interval3 <= query_word;
                default: query_timer     <= query_word;
            endcase
        end
    end

    // COUNTERS

    wire [31:0] count_headers;
    wire [31:0] count_inorder;
    wire [31:0] count_outoforder;
    wire [31:0] count_duplicate;
    wire [31:0] count_drop;
    wire [31:0] count_nak;
    wire [31:0] count_ack;
    wire [31:0] count_ack_owed;
    wire [31:0] count_miss;

    wire [3:0] kind_taken0 = {3'd0, verdict_taken0} << verdict_kind0;
    wire [3:0] kind_taken1 = {3'd0, verdict_taken1} << verdict_kind1;

    wire [2:0] add_headers    = {2'd0, accepted0} + {2'd0, accepted1};
    wire [2:0] add_inorder    = {2'd0, kind_taken0[0]} + {2'd0, kind_taken1[0]};
    wire [2:0] add_outoforder = {2'd0, kind_taken0[1]} + {2'd0, kind_taken1[1]};
    wire [2:0] add_duplicate  = {2'd0, kind_taken0[2]} + {2'd0, kind_taken1[2]};
    wire [2:0] add_drop       = {2'd0, kind_taken0[3]} + {2'd0, kind_taken1[3]};
    wire [2:0] add_ack_owed   = {2'd0, ack_owed_sample[0]} + {2'd0, ack_owed_sample[1]}
                              + {2'd0, ack_owed_sample[2]} + {2'd0, ack_owed_sample[3]};
    wire [2:0] add_miss       = {2'd0, miss_sample[0]} + {2'd0, miss_sample[1]}
                              + {2'd0, miss_sample[2]} + {2'd0, miss_sample[3]};

    rrt_top_counter u_cnt_headers (
        .clk_core   (clk_core),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .clear      (clear_counters),
        .increment  (add_headers),
        .value      (count_headers)
    );

    rrt_top_counter u_cnt_inorder (
        .clk_core   (clk_core),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .clear      (clear_counters),
        .increment  (add_inorder),
        .value      (count_inorder)
    );

    rrt_top_counter u_cnt_outoforder (
        .clk_core   (clk_core),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .clear      (clear_counters),
        .increment  (add_outoforder),
        .value      (count_outoforder)
    );

    rrt_top_counter u_cnt_duplicate (
        .clk_core   (clk_core),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .clear      (clear_counters),
        .increment  (add_duplicate),
        .value      (count_duplicate)
    );

    rrt_top_counter u_cnt_drop (
        .clk_core   (clk_core),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .clear      (clear_counters),
        .increment  (add_drop),
        .value      (count_drop)
    );

    rrt_top_counter u_cnt_nak (
        .clk_core   (clk_core),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .clear      (clear_counters),
        .increment  ({2'd0, nak_sample}),
        .value      (count_nak)
    );

    rrt_top_counter u_cnt_ack (
        .clk_core   (clk_core),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .clear      (clear_counters),
        .increment  ({2'd0, ack_sample}),
        .value      (count_ack)
    );

    rrt_top_counter u_cnt_ack_owed (
        .clk_core   (clk_core),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .clear      (clear_counters),
        .increment  (add_ack_owed),
        .value      (count_ack_owed)
    );

    rrt_top_counter u_cnt_miss (
        .clk_core   (clk_core),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .clear      (clear_counters),
        .increment  (add_miss),
        .value      (count_miss)
    );

    // READ DATA

    reg [31:0] read_value;

    always @(*) begin
        case (access_address)
            ADDRESS_CTRL:           read_value = {31'd0, rx_enable};
            ADDRESS_STATUS:         read_value = {30'd0, cmd_busy, init_done};
            ADDRESS_CMD:            read_value = {14'd0, cmd_code, 5'd0, cmd_conn};
            ADDRESS_CMD_PSN:        read_value = {8'd0, cmd_psn_value};
            ADDRESS_REORDER_INIT:   read_value = {19'd0, cfg_reorder_init};
            ADDRESS_REORDER_MIN:    read_value = {19'd0, cfg_reorder_min};
            ADDRESS_REORDER_MAX:    read_value = {19'd0, cfg_reorder_max};
            ADDRESS_NAK_RETRY:      read_value = {19'd0, cfg_nak_retry};
            ADDRESS_NAK_PACE:       read_value = {16'd0, cfg_nak_pace};
            ADDRESS_ACK_COUNT:      read_value = {28'd0, cfg_ack_count};
            ADDRESS_ACK_AGE:        read_value = {16'd0, cfg_ack_age};
            ADDRESS_CNT_HEADERS:    read_value = count_headers;
            ADDRESS_CNT_INORDER:    read_value = count_inorder;
            ADDRESS_CNT_OUTOFORDER: read_value = count_outoforder;
            ADDRESS_CNT_DUPLICATE:  read_value = count_duplicate;
            ADDRESS_CNT_DROP:       read_value = count_drop;
            ADDRESS_CNT_NAK:        read_value = count_nak;
            ADDRESS_CNT_ACK:        read_value = count_ack;
            ADDRESS_CNT_ACK_OWED:   read_value = count_ack_owed;
            ADDRESS_CNT_MISS:       read_value = count_miss;
            ADDRESS_QUERY_0:        read_value = query_interval0;
            ADDRESS_QUERY_1:        read_value = query_interval1;
            ADDRESS_QUERY_2:        read_value = query_interval2;
            ADDRESS_QUERY_3:        read_value = query_interval3;
            ADDRESS_QUERY_TIMER:    read_value = query_timer;
            default:                read_value = 32'd0;
        endcase
    end

    // Held for the fabric while the acknowledge is high
    wire response_clk;

    rrt_clock_gate u_response_gate (
        .clk       (clk_core),
        .enable    (access_pending),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    always @(posedge response_clk) begin
        core_rdata <= read_value;
        core_error <= cmd_refused;
    end

endmodule
