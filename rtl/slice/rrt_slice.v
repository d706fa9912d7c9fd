// Slice partition: 512 connections, context cache, stores and merge pipeline.
module rrt_slice #(
    parameter CACHE_ENTRIES = 16
) (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire [1:0]  hdr_valid,
    input  wire [55:0] hdr_data0,
    input  wire [55:0] hdr_data1,
    output reg  [1:0]  hdr_credit,
    output reg         vd_valid,
    output reg         vd_port,
    output reg  [4:0]  vd_tag,
    output reg  [6:0]  vd_data,
    output reg         ev_valid,
    output reg  [34:0] ev_data,
    input  wire        ev_credit,
    input  wire        cmd_valid,
    input  wire [1:0]  cmd_op,
    input  wire [8:0]  cmd_local,
    input  wire [23:0] cmd_psn,
    input  wire [12:0] cfg_reorder_init,
    input  wire [12:0] cfg_reorder_min,
    input  wire [12:0] cfg_reorder_max,
    input  wire [12:0] cfg_nak_retry,
    input  wire [15:0] time_now,
    output reg         stat_cmd_done,
    output reg         stat_query_valid,
    output reg  [31:0] stat_query_data,
    output reg         stat_miss,
    output reg         stat_ack_owed,
    output reg         stat_init_done,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [1:0]  scan_out
);

    localparam N = CACHE_ENTRIES;

    localparam [1:0] CMD_OPEN  = 2'd1;
    localparam [1:0] CMD_CLOSE = 2'd2;
    localparam [1:0] CMD_QUERY = 2'd3;

    // Operation type, one-hot
    localparam OP_HEADER  = 0;
    localparam OP_TIMEOUT = 1;
    localparam OP_OPEN    = 2;
    localparam OP_CLOSE   = 3;
    localparam OP_QUERY   = 4;

    // Scan chains are stitched in the netlist
    assign scan_out = 2'b00;

    // INPUT REGISTERS
    reg        reset;
    reg        cmd_valid_q;
    reg [1:0]  cmd_op_q;
    reg [8:0]  cmd_local_q;
    reg [23:0] cmd_psn_q;
    reg [12:0] reorder_init;
    reg [12:0] reorder_min;
    reg [12:0] reorder_max;
    reg [11:0] reorder_half;
    reg [12:0] nak_retry;
    reg [15:0] now;
    reg        ev_credit_q;

    always @(posedge clk_core) begin
        reset <= ~rst_core_n;
    end

    always @(posedge clk_core) begin
        if (reset) begin
            cmd_valid_q <= 1'b0;
            ev_credit_q <= 1'b0;
        end else begin
            cmd_valid_q <= cmd_valid;
            ev_credit_q <= ev_credit;
        end
    end

    always @(posedge clk_core) begin
        cmd_op_q <= cmd_op;
        cmd_local_q <= cmd_local;
        cmd_psn_q <= cmd_psn;
        reorder_init <= cfg_reorder_init;
        reorder_min <= cfg_reorder_min;
        reorder_max <= cfg_reorder_max;
        reorder_half <= cfg_reorder_max[12:1];
        nak_retry <= cfg_nak_retry;
        now <= time_now;
    end

    // STORE CLEARING
    reg       init_busy;
    reg [7:0] init_word;

    always @(posedge clk_core) begin
        if (reset) begin
            init_busy <= 1'b1;
            init_word <= 8'd0;
        end else if (init_busy) begin
            init_word <= init_word + 8'd1;
            if (init_word == 8'hff) begin
                init_busy <= 1'b0;
            end
        end
    end

    wire init_done = ~init_busy;

    // PIPELINE REGISTERS
    // Fields of an operation in L, F and M
    reg         l_valid;
    reg  [4:0]  l_op;
    reg  [8:0]  l_local;
    reg  [23:0] l_psn;
    reg         l_ack_req;
    reg         l_rc;
    reg  [15:0] l_arrival;
    reg  [4:0]  l_tag;
    reg         l_port;

    reg         f_valid;
    reg  [4:0]  f_op;
    reg  [8:0]  f_local;
    reg  [23:0] f_psn;
    reg  [23:0] f_psn_next;
    reg  [11:0] f_psn_high_prev;
    reg         f_ack_req;
    reg         f_rc;
    reg  [15:0] f_arrival;
    reg  [4:0]  f_tag;
    reg         f_port;
    reg         f_take;           // fill from the eviction buffer
    reg         f_evict;          // victim is dirty
    reg  [8:0]  f_evict_local;
    reg  [N-1:0] f_entry;         // victim

    reg         m_valid;
    reg  [4:0]  m_op;
    reg  [8:0]  m_local;
    reg  [23:0] m_psn;
    reg  [23:0] m_psn_next;
    reg  [11:0] m_psn_high_prev;
    reg         m_ack_req;
    reg         m_rc;
    reg  [15:0] m_arrival;
    reg  [4:0]  m_tag;
    reg         m_port;
    reg         m_miss;
    reg  [N-1:0] m_entry;         // write enable, zero while M is empty
    reg  [159:0] m_context;

    // INGRESS QUEUES
    wire        head0_valid;
    wire        head1_valid;
    wire [55:0] head0_data;
    wire [55:0] head1_data;
    wire        pop0;
    wire        pop1;

    rrt_slice_queue u_queue0 (
        .clk        (clk_core),
        .reset      (reset),
        .in_valid   (hdr_valid[0]),
        .in_data    (hdr_data0),
        .head_valid (head0_valid),
        .head_data  (head0_data),
        .pop        (pop0)
    );

    rrt_slice_queue u_queue1 (
        .clk        (clk_core),
        .reset      (reset),
        .in_valid   (hdr_valid[1]),
        .in_data    (hdr_data1),
        .head_valid (head1_valid),
        .head_data  (head1_data),
        .pop        (pop1)
    );

    // COMMAND SLOT
    reg        command_valid;
    reg [1:0]  command_op;
    reg [8:0]  command_local;
    reg [23:0] command_psn;
    wire       command_go;

    always @(posedge clk_core) begin
        if (reset) begin
            command_valid <= 1'b0;
        end else if (cmd_valid_q) begin
            command_valid <= 1'b1;
        end else if (command_go) begin
            command_valid <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (cmd_valid_q) begin
            command_op <= cmd_op_q;
            command_local <= cmd_local_q;
            command_psn <= cmd_psn_q;
        end
    end

    // TIMEOUT SLOT
    reg       timeout_valid;
    reg [8:0] timeout_local;
    reg [5:0] timeout_age;
    reg       timeout_hurry;
    reg       timeout_gap;       // found with an expired gap
    wire      timeout_go;
    wire      timeout_take;
    wire [8:0] timeout_found_local;
    wire      timeout_found_gap;
    wire      take_cache;
    wire      scan_blocked;

    // An op for an owed ACK alone becomes urgent after 32 cycles, so that the
    // connection's next ACK event from a header can cover it first. It takes
    // the 16 of an expired gap as soon as a scanner finds another
    // connection's expired gap that the busy slot cannot take.
    wire timeout_urgent = timeout_age[5] | (timeout_age[4] & timeout_hurry);

    // An op in M that left its connection nothing due drops a waiting op for
    // the same connection one cycle later, since that op was found before M
    // wrote the entry. The scanners find the connection again if it falls due.
    // An op from a store word of a cached connection is dropped too: the word
    // is stale until the next write-back, and the cache scanner covers the
    // live copy.
    reg       e_nothing_due;
    reg [8:0] e_local;
    reg       timeout_from_store;
    wire      timeout_cached;
    wire      timeout_drop = timeout_valid & ((e_nothing_due & (e_local == timeout_local))
                                            | (timeout_from_store & timeout_cached));

    always @(posedge clk_core) begin
        if (reset) begin
            timeout_valid <= 1'b0;
        end else if (timeout_go | timeout_drop) begin
            timeout_valid <= 1'b0;
        end else if (timeout_take) begin
            timeout_valid <= 1'b1;
        end
    end

    always @(posedge clk_core) begin
        if (timeout_take) begin
            timeout_local <= timeout_found_local;
            timeout_age <= 6'd0;
            timeout_hurry <= timeout_found_gap;
            timeout_gap <= timeout_found_gap;
            timeout_from_store <= ~take_cache;
        end else begin
            if (~timeout_age[5]) begin
                timeout_age <= timeout_age + 6'd1;
            end
            if (scan_blocked) begin
                timeout_hurry <= 1'b1;
            end
        end
    end

    // EVENT SLOTS
    // Free slots in the event queue that no operation in flight has reserved
    reg  [3:0] event_slots;
    wire       slot_claim;
    wire       slot_release;

    wire m_header_claims = m_valid & m_op[OP_HEADER] & slot_claim;
    wire m_releases      = m_valid & m_op[OP_TIMEOUT] & slot_release;
    wire m_holds_header  = m_valid & m_op[OP_HEADER];
    wire command_close   = command_op == CMD_CLOSE;

    // Headers at full rate would take every slot as it returns, so while an
    // urgent timeout op or a close waits, a header in M leaves it the last
    // slot and its ACK sets ack_owed.
    wire reserve_waiting = (timeout_valid & timeout_urgent) | (command_valid & command_close);

    // While an op for an owed ACK alone waits, the last slot is kept for a
    // header of its connection, whose ACK covers the op and drops it. With
    // slots coming back every other cycle, that connection could otherwise
    // miss the slot on every header. A stale store op is dropped in its
    // first cycle, so the hold starts one cycle later.
    wire owed_ack_waiting = timeout_valid & ~timeout_gap & (timeout_age != 6'd0);
    wire last_slot_held   = owed_ack_waiting & (m_local != timeout_local);

    wire claim_free = (event_slots > 4'd1) | ((event_slots == 4'd1) & ~reserve_waiting & ~last_slot_held);

    // A header in M may take the last slot in this cycle, so a reservation
    // then needs two.
    wire reserve_ok = (event_slots > 4'd1) | ((event_slots == 4'd1) & ~(m_holds_header & claim_free));

    // ARBITER
    reg  rr_port;                  // port served first when both are ready
    wire l_hit;
    wire l_accept = init_done & (~l_valid | l_hit);

    wire header_ready  = head0_valid | head1_valid;
    wire pick1         = head1_valid & (~head0_valid | rr_port);

    assign command_go = l_accept & command_valid & (~command_close | reserve_ok);
    assign timeout_go = l_accept & ~command_go & timeout_valid & reserve_ok & (timeout_urgent | ~header_ready);

    wire header_go = l_accept & ~command_go & ~timeout_go & header_ready;
    wire reserve   = timeout_go | (command_go & command_close);

    assign pop0 = header_go & ~pick1;
    assign pop1 = header_go & pick1;

    always @(posedge clk_core) begin
        if (reset) begin
            rr_port <= 1'b0;
        end else if (header_go) begin
            rr_port <= ~pick1;
        end
    end

    always @(posedge clk_core) begin
        if (reset) begin
            event_slots <= 4'd8;
        end else begin
            event_slots <= event_slots + {3'd0, ev_credit_q} + {3'd0, m_releases} - {3'd0, reserve} - {3'd0, m_header_claims};
        end
    end

    always @(posedge clk_core) begin
        if (reset) begin
            hdr_credit <= 2'b00;
        end else begin
            hdr_credit <= {pop1, pop0};
        end
    end

    // STAGE L
    wire        l_miss;
    wire        l_wait;
    wire        l_to_f;
    wire        l_to_m;
    wire [N-1:0] hit_onehot;
    wire [N-1:0] victim_onehot;
    wire        victim_dirty;
    wire [8:0]  victim_local;

    wire [55:0] head_data = pick1 ? head1_data : head0_data;

    always @(posedge clk_core) begin
        if (reset) begin
            l_valid <= 1'b0;
        end else if (l_accept) begin
            l_valid <= command_go | timeout_go | header_go;
        end else if (l_to_f) begin
            l_valid <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (l_accept) begin
            if (command_go) begin
                l_op <= {command_op == CMD_QUERY, command_close, command_op == CMD_OPEN, 2'b00};
                l_local <= command_local;
                l_psn <= command_psn;
            end else if (timeout_go) begin
                l_op <= 5'b00010;
                l_local <= timeout_local;
            end else begin
                l_op <= 5'b00001;
                l_tag <= head_data[4:0];
                l_local <= head_data[13:5];
                l_psn <= head_data[37:14];
                l_ack_req <= head_data[38];
                l_rc <= head_data[39];
                l_arrival <= head_data[55:40];
                l_port <= pick1;
            end
        end
    end

    // Eviction buffer
    reg         evict_valid;
    reg  [8:0]  evict_local;
    reg  [159:0] evict_data;

    wire evict_match = evict_valid & (evict_local == l_local);

    assign l_miss = l_valid & ~l_hit;
    assign l_wait = l_miss & victim_dirty & evict_valid & ~evict_match;
    assign l_to_f = l_miss & ~l_wait;
    assign l_to_m = l_valid & l_hit;

    // Header terms for M
    wire [23:0] l_psn_next      = l_psn + 24'd1;
    wire [11:0] l_psn_high_prev = l_psn[23:12] - 12'd1;

    // An op in M on the same connection is writing the entry that L reads,
    // so L takes the merge result instead.
    wire l_bypass = m_valid & (l_local == m_local);

    // CONTEXT CACHE
    wire [N-1:0]  fill_onehot = f_entry & {N{f_valid}};
    wire [N-1:0]  read_onehot = hit_onehot | fill_onehot;
    wire [159:0]  entry_data;
    wire [159:0]  fill_data;
    wire [127:0]  interval_next;
    wire [31:0]   timer_next;
    wire          m_changed;
    wire [31:0]   scan_timer;
    wire [8:0]    scan_local;
    wire          scan_valid;
    reg  [N-1:0]  scan_entry;

    rrt_slice_cache #(
        .ENTRIES (N)
    ) u_cache (
        .clk           (clk_core),
        .reset         (reset),
        .scan_en       (scan_en),
        .lookup_valid  (l_valid),
        .lookup_local  (l_local),
        .hit           (l_hit),
        .hit_onehot    (hit_onehot),
        .victim_onehot (victim_onehot),
        .victim_dirty  (victim_dirty),
        .victim_local  (victim_local),
        .miss_touch    (l_to_f),
        .read_onehot   (read_onehot),
        .read_data     (entry_data),
        .fill_onehot   (fill_onehot),
        .fill_local    (f_local),
        .fill_dirty    (f_take),
        .write_onehot  (m_entry),
        .write_data    ({timer_next, interval_next}),
        .mark_dirty    (m_valid & m_changed),
        .current_timer (m_context[159:128]),
        .scan_onehot   (scan_entry),
        .scan_timer    (scan_timer),
        .scan_local    (scan_local),
        .scan_valid    (scan_valid),
        .probe_local   (timeout_local),
        .probe_hit     (timeout_cached)
    );

    // STAGE F
    always @(posedge clk_core) begin
        if (reset) begin
            f_valid <= 1'b0;
        end else begin
            f_valid <= l_to_f;
        end
    end

    always @(posedge clk_core) begin
        if (l_to_f) begin
            f_op <= l_op;
            f_local <= l_local;
            f_psn <= l_psn;
            f_psn_next <= l_psn_next;
            f_psn_high_prev <= l_psn_high_prev;
            f_ack_req <= l_ack_req;
            f_rc <= l_rc;
            f_arrival <= l_arrival;
            f_tag <= l_tag;
            f_port <= l_port;
            f_take <= evict_match;
            f_evict <= victim_dirty;
            f_evict_local <= victim_local;
            f_entry <= victim_onehot;
        end
    end

    wire [127:0] interval_read0;
    wire [127:0] interval_read1;
    wire [31:0]  timer_read0;
    wire [31:0]  timer_read1;

    wire [159:0] store_data = f_local[0] ? {timer_read1, interval_read1} : {timer_read0, interval_read0};

    assign fill_data = f_take ? evict_data : store_data;

    // EVICTION BUFFER
    wire writeback;

    always @(posedge clk_core) begin
        if (reset) begin
            evict_valid <= 1'b0;
        end else if (f_valid & f_evict) begin
            evict_valid <= 1'b1;
        end else if ((f_valid & f_take) | writeback) begin
            evict_valid <= 1'b0;
        end
    end

    // The victim is read through the L multiplexer, which is idle during F
    always @(posedge clk_core) begin
        if (f_valid & f_evict) begin
            evict_local <= f_evict_local;
            evict_data <= entry_data;
        end
    end

    // STAGE M
    always @(posedge clk_core) begin
        if (reset) begin
            m_valid <= 1'b0;
            m_entry <= {N{1'b0}};
        end else begin
            m_valid <= l_to_m | f_valid;
            m_entry <= read_onehot;
        end
    end

    always @(posedge clk_core) begin
        if (l_to_m) begin
            m_op <= l_op;
            m_local <= l_local;
            m_psn <= l_psn;
            m_psn_next <= l_psn_next;
            m_psn_high_prev <= l_psn_high_prev;
            m_ack_req <= l_ack_req;
            m_rc <= l_rc;
            m_arrival <= l_arrival;
            m_tag <= l_tag;
            m_port <= l_port;
            m_miss <= 1'b0;
        end else if (f_valid) begin
            m_op <= f_op;
            m_local <= f_local;
            m_psn <= f_psn;
            m_psn_next <= f_psn_next;
            m_psn_high_prev <= f_psn_high_prev;
            m_ack_req <= f_ack_req;
            m_rc <= f_rc;
            m_arrival <= f_arrival;
            m_tag <= f_tag;
            m_port <= f_port;
            m_miss <= 1'b1;
        end
    end

    // Context register of M, loaded at the end of L or F
    wire context_clk;

    rrt_clock_gate u_context_gate (
        .clk       (clk_core),
        .enable    (l_valid | f_valid),
        .scan_en   (scan_en),
        .gated_clk (context_clk)
    );

    wire [159:0] context_load = f_valid ? fill_data : entry_data;

    always @(posedge context_clk) begin
        m_context <= l_bypass ? {timer_next, interval_next} : context_load;
    end

    wire [1:0]  kind;
    wire        event_valid;
    wire [1:0]  event_type;
    wire [23:0] event_psn;
    wire        ack_owed_set;
    wire        nothing_due;

    rrt_slice_merge u_merge (
        .interval      (m_context[127:0]),
        .timer         (m_context[159:128]),
        .op_header     (m_op[OP_HEADER]),
        .op_timeout    (m_op[OP_TIMEOUT]),
        .op_open       (m_op[OP_OPEN]),
        .op_close      (m_op[OP_CLOSE]),
        .psn           (m_psn),
        .psn_next      (m_psn_next),
        .psn_high_prev (m_psn_high_prev),
        .ack_req       (m_ack_req),
        .rc            (m_rc),
        .arrival       (m_arrival),
        .now           (now),
        .reorder_init  (reorder_init),
        .reorder_min   (reorder_min),
        .reorder_max   (reorder_max),
        .reorder_half  (reorder_half),
        .nak_retry     (nak_retry),
        .slot_free     (claim_free),
        .interval_next (interval_next),
        .timer_next    (timer_next),
        .kind          (kind),
        .event_valid   (event_valid),
        .event_type    (event_type),
        .event_psn     (event_psn),
        .slot_claim    (slot_claim),
        .slot_release  (slot_release),
        .ack_owed_set  (ack_owed_set),
        .nothing_due   (nothing_due),
        .changed       (m_changed)
    );

    // STAGE E
    always @(posedge clk_core) begin
        if (reset) begin
            vd_valid <= 1'b0;
            ev_valid <= 1'b0;
            e_nothing_due <= 1'b0;
            stat_ack_owed <= 1'b0;
            stat_miss <= 1'b0;
        end else begin
            vd_valid <= m_valid & m_op[OP_HEADER];
            ev_valid <= m_valid & event_valid;
            e_nothing_due <= m_valid & nothing_due;
            stat_ack_owed <= m_valid & ack_owed_set;
            stat_miss <= l_to_f;
        end
    end

    always @(posedge clk_core) begin
        if (m_valid & m_op[OP_HEADER]) begin
            vd_port <= m_port;
            vd_tag <= m_tag;
            vd_data <= {m_miss, interval_next[102:100], timer_next[31], kind};
        end
        if (m_valid & event_valid) begin
            ev_data <= {event_psn, m_local, event_type};
        end
        e_local <= m_local;
    end

    // QUERY BEATS AND COMMAND DONE
    reg [127:0] query_rest;
    reg [2:0]   query_left;

    wire m_query = m_valid & m_op[OP_QUERY];
    wire m_command_done = m_valid & (m_op[OP_OPEN] | m_op[OP_CLOSE]);

    always @(posedge clk_core) begin
        if (reset) begin
            query_left <= 3'd0;
            stat_query_valid <= 1'b0;
            stat_cmd_done <= 1'b0;
        end else begin
            if (m_query) begin
                query_left <= 3'd4;
            end else if (query_left != 3'd0) begin
                query_left <= query_left - 3'd1;
            end
            stat_query_valid <= m_query | (query_left != 3'd0);
            stat_cmd_done <= m_command_done | (query_left == 3'd1);
        end
    end

    always @(posedge clk_core) begin
        if (m_query) begin
            stat_query_data <= m_context[31:0];
            query_rest <= m_context[159:32];
        end else if (query_left != 3'd0) begin
            stat_query_data <= query_rest[31:0];
            query_rest <= {32'd0, query_rest[127:32]};
        end
    end

    // STORE BANKS
    // Per bank: clearing, then fill read, then write-back, then scanner read.
    // Every term but the hit is known early in L, and the hit enters each
    // enable and address last.
    wire       fill_bank1 = l_local[0];
    wire [7:0] fill_word  = l_local[8:1];

    // The connection in the eviction buffer is never cached while L holds
    // an op, so a match in L is always a miss.
    wire writeback_block = (l_valid & evict_match) | (f_valid & f_take);
    wire fill_ready      = l_valid & ~evict_match & ~(victim_dirty & evict_valid);

    wire fill0 = fill_ready & ~fill_bank1 & ~l_hit;
    wire fill1 = fill_ready & fill_bank1 & ~l_hit;
    wire writeback_want0 = init_done & evict_valid & ~writeback_block & ~evict_local[0];
    wire writeback_want1 = init_done & evict_valid & ~writeback_block & evict_local[0];
    wire writeback0 = writeback_want0 & ~fill0;
    wire writeback1 = writeback_want1 & ~fill1;

    assign writeback = writeback0 | writeback1;

    // Store scanner, one pointer per bank
    reg  [7:0] scan_next0;
    reg  [7:0] scan_next1;
    reg  [7:0] scan_word0;
    reg  [7:0] scan_word1;
    reg        scan_check0;
    reg        scan_check1;
    wire       found0;
    wire       found1;

    wire scan_read0 = init_done & ~fill0 & ~writeback_want0 & ~found0;
    wire scan_read1 = init_done & ~fill1 & ~writeback_want1 & ~found1;

    wire       clear       = init_busy & ~reset;
    wire [7:0] other_word0 = clear ? init_word : writeback_want0 ? evict_local[8:1] : scan_next0;
    wire [7:0] other_word1 = clear ? init_word : writeback_want1 ? evict_local[8:1] : scan_next1;
    wire [7:0] bank_word0  = fill0 ? fill_word : other_word0;
    wire [7:0] bank_word1  = fill1 ? fill_word : other_word1;
    wire [159:0] bank_write_data = clear ? 160'd0 : evict_data;

    rrt_sram_256x128 u_interval_bank0 (
        .clk        (clk_core),
        .enable     (clear | writeback_want0 | fill0),
        .write      (clear | writeback0),
        .address    (bank_word0),
        .write_data (bank_write_data[127:0]),
        .read_data  (interval_read0)
    );

    rrt_sram_256x128 u_interval_bank1 (
        .clk        (clk_core),
        .enable     (clear | writeback_want1 | fill1),
        .write      (clear | writeback1),
        .address    (bank_word1),
        .write_data (bank_write_data[127:0]),
        .read_data  (interval_read1)
    );

    rrt_sram_256x32 u_timer_bank0 (
        .clk        (clk_core),
        .enable     (clear | writeback_want0 | fill0 | (init_done & ~found0)),
        .write      (clear | writeback0),
        .address    (bank_word0),
        .write_data (bank_write_data[159:128]),
        .read_data  (timer_read0)
    );

    rrt_sram_256x32 u_timer_bank1 (
        .clk        (clk_core),
        .enable     (clear | writeback_want1 | fill1 | (init_done & ~found1)),
        .write      (clear | writeback1),
        .address    (bank_word1),
        .write_data (bank_write_data[159:128]),
        .read_data  (timer_read1)
    );

    // SCANNERS
    /* verilator lint_off UNUSEDSIGNAL */
    function timer_gap_due;
        input [31:0] timer;
        input [15:0] time_now_q;
        input [12:0] retry;
        reg   [15:0] elapsed;
        reg   [12:0] limit;
        begin
            elapsed = time_now_q - timer[15:0];
            limit = timer[30] ? retry : timer[28:16];
            timer_gap_due = timer[31] & (elapsed >= {3'd0, limit});
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    wire gap_due0 = timer_gap_due(timer_read0, now, nak_retry);
    wire gap_due1 = timer_gap_due(timer_read1, now, nak_retry);
    wire gap_due_cache = timer_gap_due(scan_timer, now, nak_retry);

    wire cache_found = init_done & scan_valid & (scan_timer[29] | gap_due_cache);

    assign found0 = scan_check0 & (timer_read0[29] | gap_due0);
    assign found1 = scan_check1 & (timer_read1[29] | gap_due1);

    wire take0 = ~timeout_valid & found0;
    wire take1 = ~timeout_valid & ~found0 & found1;
    assign take_cache = ~timeout_valid & ~found0 & ~found1 & cache_found;

    assign timeout_take = take0 | take1 | take_cache;
    assign timeout_found_local = take0 ? {scan_word0, 1'b0} : take1 ? {scan_word1, 1'b1} : scan_local;
    assign timeout_found_gap = take0 ? gap_due0 : take1 ? gap_due1 : gap_due_cache;

    // A scanner that finds the waiting op's own connection again is not held up
    wire other0 = {scan_word0, 1'b0} != timeout_local;
    wire other1 = {scan_word1, 1'b1} != timeout_local;
    wire other_cache = scan_local != timeout_local;

    assign scan_blocked = timeout_valid & ((found0 & other0 & gap_due0) | (found1 & other1 & gap_due1)
                                         | (cache_found & other_cache & gap_due_cache));

    // A found word that the slot cannot take is read again later
    always @(posedge clk_core) begin
        if (reset) begin
            scan_next0 <= 8'd0;
            scan_check0 <= 1'b0;
        end else if (found0 & ~take0) begin
            scan_next0 <= scan_word0;
            scan_check0 <= 1'b0;
        end else begin
            scan_check0 <= scan_read0;
            if (scan_read0) begin
                scan_next0 <= scan_next0 + 8'd1;
            end
        end
    end

    always @(posedge clk_core) begin
        if (reset) begin
            scan_next1 <= 8'd0;
            scan_check1 <= 1'b0;
        end else if (found1 & ~take1) begin
            scan_next1 <= scan_word1;
            scan_check1 <= 1'b0;
        end else begin
            scan_check1 <= scan_read1;
            if (scan_read1) begin
                scan_next1 <= scan_next1 + 8'd1;
            end
        end
    end

    always @(posedge clk_core) begin
        if (scan_read0) begin
            scan_word0 <= scan_next0;
        end
        if (scan_read1) begin
            scan_word1 <= scan_next1;
        end
    end

    // Cache scanner stays on an entry that the slot cannot take
    always @(posedge clk_core) begin
        if (reset) begin
            scan_entry <= {{(N-1){1'b0}}, 1'b1};
        end else if (init_done & ~(cache_found & ~take_cache)) begin
            scan_entry <= {scan_entry[N-2:0], scan_entry[N-1]};
        end
    end

    // STATUS
    always @(posedge clk_core) begin
        if (reset) begin
            stat_init_done <= 1'b0;
        end else begin
            stat_init_done <= init_done;
        end
    end

endmodule
