// Merge engine and gap timer of stage M.
module rrt_slice_merge (
    input  wire [127:0] interval,
    input  wire [31:0]  timer,
    input  wire         op_header,
    input  wire         op_timeout,
    input  wire         op_open,
    input  wire         op_close,
    input  wire [23:0]  psn,           // header PSN, or the initial PSN of an open
    input  wire [23:0]  psn_next,      // psn + 1, from stage L
    input  wire [11:0]  psn_high_prev, // psn[23:12] - 1, from stage L
    input  wire         ack_req,
    input  wire         rc,
    input  wire [15:0]  arrival,
    input  wire [15:0]  now,
    input  wire [12:0]  reorder_init,
    input  wire [12:0]  reorder_min,
    input  wire [12:0]  reorder_max,
    input  wire [11:0]  reorder_half,  // reorder_max / 2
    input  wire [12:0]  nak_retry,
    input  wire         slot_free,
    output wire [127:0] interval_next,
    output wire [31:0]  timer_next,
    output reg  [1:0]   kind,
    output wire         event_valid,
    output reg  [1:0]   event_type,
    output reg  [23:0]  event_psn,
    output wire         slot_claim,
    output wire         slot_release,
    output wire         ack_owed_set,
    output wire         nothing_due,
    output wire         changed
);

    localparam [1:0] KIND_IN_ORDER  = 2'd0;
    localparam [1:0] KIND_OUT_ORDER = 2'd1;
    localparam [1:0] KIND_DUPLICATE = 2'd2;
    localparam [1:0] KIND_DROP      = 2'd3;

    localparam [1:0] EVENT_ACK       = 2'd0;
    localparam [1:0] EVENT_IMMEDIATE = 2'd1;
    localparam [1:0] EVENT_NAK       = 2'd2;
    localparam [1:0] EVENT_CLOSE     = 2'd3;

    // (a + b) mod 4096 == k without a carry chain. Each bit's needed carry
    // in must equal the carry out of the bit below.
    function sum_equals;
        input [11:0] a;
        input [11:0] b;
        input [11:0] k;
        reg   [11:0] carry_in;
        reg   [10:0] carry_out;
        begin
            carry_in = a ^ b ^ k;
            carry_out = (a[10:0] & b[10:0]) | ((a[10:0] ^ b[10:0]) & ~k[10:0]);
            sum_equals = carry_in == {carry_out, 1'b0};
        end
    endfunction

    // CONTEXT FIELDS
    wire        open_bit  = interval[127];
    wire [23:0] epsn      = interval[126:103];
    wire [2:0]  count     = interval[102:100];
    wire        gap_open  = timer[31];
    wire        nak_sent  = timer[30];
    wire        ack_owed  = timer[29];
    wire [12:0] reorder   = timer[28:16];
    wire [15:0] gap_start = timer[15:0];

    wire [11:0] range_start [0:3];
    wire [11:0] range_end   [0:3];
    wire [3:0]  range_valid;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : gen_field
            assign range_start[i] = interval[24*i+11:24*i];
            assign range_end[i]   = interval[24*i+23:24*i+12];
            assign range_valid[i] = count > i;
        end
    endgenerate

    // OFFSET OF THE HEADER
    // The upper half of the offset is zero when the upper PSN bits match,
    // allowing for a borrow out of the lower half.
    wire [11:0] psn_low    = psn[11:0];
    wire [11:0] epsn_low   = epsn[11:0];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] offset     = psn - epsn;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        low_borrow = psn_low < epsn_low;
    wire        high_same  = epsn[23:12] == psn[23:12];
    wire        high_prev  = epsn[23:12] == psn_high_prev;
    wire        near       = low_borrow ? high_prev : high_same;
    wire        in_order   = psn == epsn;
    wire        behind     = offset[23];
    wire        in_window  = near & ~in_order;
    wire        beyond     = ~behind & ~near;

    // RANGE COMPARES
    // Each compare sums the PSN, the expected PSN and the range field in
    // one 13-bit adder, so none of them waits for the offset. Inside the
    // window the 13-bit difference is exact and bit 12 is its sign.
    wire [3:0] in_range;
    wire [3:0] below;
    wire [3:0] touch_end;
    wire [3:0] touch_start;

    generate
        for (i = 0; i < 4; i = i + 1) begin : gen_compare
            /* verilator lint_off UNUSEDSIGNAL */
            wire [12:0] start_diff = psn[12:0] + ~epsn[12:0] + {1'b1, ~range_start[i]} + 13'd2;
            wire [12:0] end_diff   = psn[12:0] + ~epsn[12:0] + {1'b1, ~range_end[i]} + 13'd1;
            /* verilator lint_on UNUSEDSIGNAL */
            wire        from_start = ~start_diff[12];
            wire        past_end   = ~end_diff[12];

            assign in_range[i]    = range_valid[i] & from_start & ~past_end;
            assign below[i]       = range_valid[i] & past_end;
            assign touch_end[i]   = range_valid[i] & sum_equals(psn_low, ~range_end[i], epsn_low);
            assign touch_start[i] = range_valid[i] & sum_equals(range_start[i], epsn_low, psn_next[11:0]);
        end
    endgenerate

    // HEADER OUTCOME
    wire [3:0] joins        = {1'b0, touch_end[2:0] & touch_start[3:1]};
    wire [3:0] extend_end   = touch_end & ~joins;
    wire [3:0] extend_start = touch_start & ~{joins[2:0], 1'b0};
    wire       any_join     = |joins;
    wire       insert       = ~any_join & ~|extend_end & ~|extend_start;
    wire       absorb       = range_valid[0] & (range_start[0] == 12'd1);

    wire header_ok = op_header & open_bit & rc;
    wire duplicate = header_ok & (behind | (in_window & |in_range));
    wire advance   = header_ok & in_order;
    wire merged    = header_ok & in_window & ~|in_range & ~(insert & range_valid[3]);
    wire far       = header_ok & beyond;

    wire advance_plain  = advance & ~absorb;
    wire advance_absorb = advance & absorb;
    wire merge_join     = merged & any_join;
    wire merge_insert   = merged & insert;
    wire fixed          = op_open | op_close;
    wire unchanged      = ~fixed & ~advance & ~merged;

    // NEW RANGES
    // Every candidate field is computed in parallel and picked by a one-hot
    // select. Fields at or above count are zero, so shifting a range up or
    // down moves zeros into the empty slots.
    wire [3:0] joined_below = {joins[2] | joins[1] | joins[0], joins[1] | joins[0], joins[0], 1'b0};
    wire [3:0] below_prev   = {below[2:0], 1'b1};
    wire [3:0] valid_above  = {1'b0, range_valid[3:1]};
    wire [95:0] ranges_next;

    generate
        for (i = 0; i < 4; i = i + 1) begin : gen_range
            wire [11:0] start_prev  = (i == 0) ? 12'd0 : range_start[(i + 3) % 4];
            wire [11:0] end_prev    = (i == 0) ? 12'd0 : range_end[(i + 3) % 4];
            wire [11:0] start_next  = (i == 3) ? 12'd0 : range_start[(i + 1) % 4];
            wire [11:0] end_next    = (i == 3) ? 12'd0 : range_end[(i + 1) % 4];

            // An absorbed range moves epsn by end[0] + 1, so x becomes x + ~end[0]
            wire [11:0] start_step  = range_start[i] - 12'd1;
            wire [11:0] end_step    = range_end[i] - 12'd1;
            wire [11:0] start_shift = start_next + ~range_end[0];
            wire [11:0] end_shift   = end_next + ~range_end[0];

            wire insert_here = merge_insert & below_prev[i] & ~below[i];
            wire moved_up    = merge_insert & ~below_prev[i];

            wire start_keep   = unchanged | (merged & ~insert_here & ~moved_up & ~joined_below[i] & ~extend_start[i]);
            wire start_offset = insert_here | (merged & extend_start[i]);
            wire start_down   = merged & joined_below[i];
            wire end_keep     = unchanged | (merged & ~insert_here & ~moved_up & ~joined_below[i] & ~joins[i] & ~extend_end[i]);
            wire end_offset   = insert_here | (merged & extend_end[i]);
            wire end_down     = merged & (joined_below[i] | joins[i]);
            wire step         = advance_plain & range_valid[i];
            wire shift        = advance_absorb & valid_above[i];

            assign ranges_next[24*i +: 12] = ({12{start_keep}} & range_start[i])
                                           | ({12{start_offset}} & offset[11:0])
                                           | ({12{moved_up}} & start_prev)
                                           | ({12{start_down}} & start_next)
                                           | ({12{step}} & start_step)
                                           | ({12{shift}} & start_shift);
            assign ranges_next[24*i+12 +: 12] = ({12{end_keep}} & range_end[i])
                                              | ({12{end_offset}} & offset[11:0])
                                              | ({12{moved_up}} & end_prev)
                                              | ({12{end_down}} & end_next)
                                              | ({12{step}} & end_step)
                                              | ({12{shift}} & end_shift);
        end
    endgenerate

    // NEW COUNT AND EXPECTED PSN
    wire        count_down = merge_join | advance_absorb;
    wire        count_up   = merge_insert;
    wire        count_keep = ~fixed & ~count_down & ~count_up;
    wire [2:0]  count_next = ({3{count_keep}} & count)
                           | ({3{count_down}} & (count - 3'd1))
                           | ({3{count_up}} & (count + 3'd1));

    wire [23:0] epsn_absorbed = psn_next + {12'd0, range_end[0]};
    wire        epsn_keep     = ~fixed & ~advance;
    wire [23:0] epsn_next     = ({24{epsn_keep}} & epsn)
                              | ({24{op_open}} & psn)
                              | ({24{advance_plain}} & psn_next)
                              | ({24{advance_absorb}} & epsn_absorbed);

    wire open_next = op_open | (open_bit & ~op_close);

    assign interval_next = {open_next, epsn_next, count_next, interval[99:96] & {4{~fixed}}, ranges_next};

    // ACKS
    wire ack_wanted = duplicate | (advance & (ack_req | absorb));
    wire ack_sent   = ack_wanted & slot_free;
    wire ack_owed_h = ack_wanted & ~slot_free;

    // HEADER TIMER
    wire ranges_left  = absorb ? range_valid[1] : range_valid[0];
    wire gap_opens    = ~gap_open & ((merged & ~range_valid[0]) | far);
    wire gap_restarts = advance_absorb & range_valid[1];
    wire gap_closes   = advance & gap_open & ~ranges_left;

    // FILL TIME AVERAGE
    // reorder + ((f - reorder) >>> 3) is (7 * reorder + f) >> 3, so one
    // adder forms it for the raw fill time and constant ones for a fill time
    // of 0 or 8191. The raw sum is exact whenever the fill time is below 8192.
    // A header from the other port can carry an arrival tick before
    // gap_start, and the difference then has bit 15 set.
    wire [15:0] since_start    = arrival - gap_start;
    wire        arrival_before = since_start[15];
    wire        fill_saturates = |since_start[14:13];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] weighted_raw   = {reorder, 3'd0} + {3'b111, ~reorder} + arrival - gap_start + 16'd1;
    wire [15:0] weighted_zero  = {reorder, 3'd0} - {3'd0, reorder};
    wire [15:0] weighted_full  = {reorder, 3'd0} + {3'd0, ~reorder};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [12:0] smoothed       = arrival_before ? weighted_zero[15:3] : fill_saturates ? weighted_full[15:3] : weighted_raw[15:3];
    wire [12:0] smoothed_low   = (smoothed > reorder_max) ? reorder_max : smoothed;
    wire [12:0] reorder_fill   = (smoothed < reorder_min) ? reorder_min : smoothed_low;

    // TIMEOUT CHECK
    wire [15:0] elapsed       = now - gap_start;
    wire [12:0] limit         = nak_sent ? nak_retry : reorder;
    wire        expired       = open_bit & gap_open & (elapsed >= {3'd0, limit});
    wire        owed_ack_sent = ~expired & open_bit & ack_owed;
    wire [12:0] reorder_nak   = (reorder > {1'b0, reorder_half}) ? reorder_max : {reorder[11:0], 1'b0};

    wire timeout_nak = op_timeout & expired;

    // NEW TIMER
    // A restart never moves gap_start back to an arrival before it.
    wire gap_start_arrival = op_header & (gap_opens | (gap_restarts & ~arrival_before));
    wire gap_start_keep    = ~fixed & ~gap_start_arrival & ~timeout_nak;
    wire reorder_from_fill = op_header & gap_closes & ~nak_sent;
    wire reorder_from_nak  = timeout_nak & ~nak_sent;
    wire reorder_keep      = ~fixed & ~reorder_from_fill & ~reorder_from_nak;

    wire        gap_open_next  = ~fixed & ((gap_open | gap_start_arrival) & ~(op_header & gap_closes));
    wire        nak_sent_next  = ~fixed & ((nak_sent & ~(op_header & (gap_opens | gap_restarts | gap_closes))) | timeout_nak);
    // Pacing may drop the NAK, so a NAK leaves ack_owed set. An ACK event
    // sent from a header carries the live epsn - 1 or more, so it covers the
    // owed ACK and clears ack_owed.
    wire        owed_ack_done  = (op_timeout & owed_ack_sent) | (op_header & ack_sent);
    wire        ack_owed_next  = ~fixed & ((ack_owed & ~owed_ack_done) | (op_header & ack_owed_h));
    wire [12:0] reorder_next   = ({13{reorder_keep}} & reorder)
                               | ({13{op_open}} & reorder_init)
                               | ({13{reorder_from_fill}} & reorder_fill)
                               | ({13{reorder_from_nak}} & reorder_nak);
    wire [15:0] gap_start_next = ({16{gap_start_keep}} & gap_start)
                               | ({16{gap_start_arrival}} & arrival)
                               | ({16{timeout_nak}} & now);

    assign timer_next = {gap_open_next, nak_sent_next, ack_owed_next, reorder_next, gap_start_next};

    // VERDICT KIND
    always @(*) begin
        if (duplicate) begin
            kind = KIND_DUPLICATE;
        end else if (advance) begin
            kind = KIND_IN_ORDER;
        end else if (merged) begin
            kind = KIND_OUT_ORDER;
        end else begin
            kind = KIND_DROP;
        end
    end

    // EVENT
    always @(*) begin
        event_type = EVENT_ACK;
        event_psn = epsn - 24'd1;
        if (op_close) begin
            event_type = EVENT_CLOSE;
            event_psn = 24'd0;
        end
        if (timeout_nak) begin
            event_type = EVENT_NAK;
            event_psn = epsn;
        end
        if (op_header) begin
            if (duplicate) begin
                event_type = EVENT_IMMEDIATE;
            end else if (absorb) begin
                event_psn = psn + {12'd0, range_end[0]};
            end else begin
                event_psn = psn;
            end
        end
    end

    assign event_valid = (op_header & ack_sent) | (op_timeout & (expired | owed_ack_sent)) | op_close;
    assign slot_claim = op_header & ack_sent;
    assign slot_release = op_timeout & ~expired & ~owed_ack_sent;
    assign ack_owed_set = op_header & ack_owed_h;
    assign nothing_due = (op_header & ack_sent & ~expired) | (op_timeout & ~(expired & ack_owed));
    assign changed = fixed | (op_timeout & ~slot_release) | (op_header & (advance | merged | gap_opens | ack_owed_h | (ack_sent & ack_owed)));

endmodule
