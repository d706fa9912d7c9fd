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
    input  wire         ack_req,
    input  wire         rc,
    input  wire [15:0]  arrival,
    input  wire [15:0]  now,
    input  wire [12:0]  reorder_init,
    input  wire [12:0]  reorder_min,
    input  wire [12:0]  reorder_max,
    input  wire [12:0]  nak_retry,
    input  wire         slot_free,
    output reg  [127:0] interval_next,
    output reg  [31:0]  timer_next,
    output reg  [1:0]   kind,
    output wire         event_valid,
    output reg  [1:0]   event_type,
    output reg  [23:0]  event_psn,
    output wire         slot_claim,
    output wire         slot_release,
    output wire         ack_owed_set,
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
    wire [23:0] offset       = psn - epsn;
    wire [11:0] offset_below = psn[11:0] + ~epsn[11:0];
    wire [11:0] offset_above = psn[11:0] - epsn[11:0] + 12'd1;
    wire        in_order     = psn == epsn;
    wire        behind       = offset[23];
    wire        in_window    = (offset[23:12] == 12'd0) & ~in_order;
    wire        beyond       = ~behind & ~in_window & ~in_order;

    // RANGE COMPARES
    wire [3:0] in_range;
    wire [3:0] below;
    wire [3:0] touch_end;
    wire [3:0] touch_start;

    generate
        for (i = 0; i < 4; i = i + 1) begin : gen_compare
            assign in_range[i]      = range_valid[i] & (offset[11:0] >= range_start[i]) & (offset[11:0] <= range_end[i]);
            assign below[i]       = range_valid[i] & (offset[11:0] > range_end[i]);
            assign touch_end[i]   = range_valid[i] & (offset_below == range_end[i]);
            assign touch_start[i] = range_valid[i] & (offset_above == range_start[i]);
        end
    endgenerate

    // OUT-OF-ORDER CASES
    wire [3:0] joins;
    wire [3:0] extend_end;
    wire [3:0] extend_start;
    wire [3:0] joined_below;

    assign joins = {1'b0, touch_end[2:0] & touch_start[3:1]};
    assign extend_end = touch_end & ~joins;
    assign extend_start = touch_start & ~{joins[2:0], 1'b0};
    assign joined_below[0] = 1'b0;
    assign joined_below[1] = joins[0];
    assign joined_below[2] = joins[0] | joins[1];
    assign joined_below[3] = joins[0] | joins[1] | joins[2];

    wire any_join   = |joins;
    wire any_extend = |extend_end | |extend_start;
    wire insert     = ~any_join & ~any_extend;

    // Ranges are sorted, so below[] is a thermometer code and the new range
    // goes to the first slot that is not below the offset.
    wire [3:0] below_ext = {below[2:0], 1'b1};

    // Neighbour fields padded with zeros at both ends
    wire [11:0] start_pad [0:5];
    wire [11:0] end_pad   [0:5];
    wire [3:0]  valid_above = {1'b0, range_valid[3:1]};

    assign start_pad[0] = 12'd0;
    assign end_pad[0] = 12'd0;
    assign start_pad[5] = 12'd0;
    assign end_pad[5] = 12'd0;

    wire [95:0] merged_ranges;
    wire [95:0] advanced_ranges;
    wire [11:0] merged_start   [0:3];
    wire [11:0] merged_end     [0:3];
    wire [11:0] advanced_start [0:3];
    wire [11:0] advanced_end   [0:3];

    // An absorbed first range moves epsn by end[0] + 1, so every remaining
    // offset x becomes x - end[0] - 1, which is x + ~end[0] in 12 bits.
    wire absorb = range_valid[0] & (range_start[0] == 12'd1);

    generate
        for (i = 0; i < 4; i = i + 1) begin : gen_update
            assign start_pad[i+1] = range_start[i];
            assign end_pad[i+1] = range_end[i];

            wire [11:0] inserted_start = below_ext[i] ? offset[11:0] : start_pad[i];
            wire [11:0] inserted_end   = below_ext[i] ? offset[11:0] : end_pad[i];
            wire [11:0] kept_start     = extend_start[i] ? offset[11:0] : range_start[i];
            wire [11:0] kept_end       = extend_end[i] ? offset[11:0] : range_end[i];

            assign merged_start[i] = insert ? (below[i] ? range_start[i] : inserted_start)
                                   : joined_below[i] ? start_pad[i+2] : kept_start;
            assign merged_end[i]   = insert ? (below[i] ? range_end[i] : inserted_end)
                                   : (joined_below[i] | joins[i]) ? end_pad[i+2] : kept_end;

            wire [11:0] shifted_start = start_pad[i+2] + ~range_end[0];
            wire [11:0] shifted_end   = end_pad[i+2] + ~range_end[0];
            wire [11:0] stepped_start = range_start[i] - 12'd1;
            wire [11:0] stepped_end   = range_end[i] - 12'd1;

            assign advanced_start[i] = absorb ? (valid_above[i] ? shifted_start : 12'd0)
                                     : (range_valid[i] ? stepped_start : 12'd0);
            assign advanced_end[i]   = absorb ? (valid_above[i] ? shifted_end : 12'd0)
                                     : (range_valid[i] ? stepped_end : 12'd0);

            assign merged_ranges[24*i +: 24] = {merged_end[i], merged_start[i]};
            assign advanced_ranges[24*i +: 24] = {advanced_end[i], advanced_start[i]};
        end
    endgenerate

    wire [2:0] merged_count = any_join ? count - 3'd1 : insert ? count + 3'd1 : count;

    // ADVANCE
    wire [2:0]  advanced_count = absorb ? count - 3'd1 : count;
    wire [23:0] advanced_epsn  = absorb ? psn_next + {12'd0, range_end[0]} : psn_next;
    wire [23:0] advanced_ack   = absorb ? psn + {12'd0, range_end[0]} : psn;
    wire        ranges_left    = absorb ? range_valid[1] : range_valid[0];

    // HEADER OUTCOME
    wire drop_closed = ~open_bit | ~rc;
    wire duplicate   = ~drop_closed & (behind | (in_window & |in_range));
    wire advance     = ~drop_closed & in_order;
    wire out_order   = ~drop_closed & in_window & ~|in_range;
    wire full        = insert & range_valid[3];
    wire merged      = out_order & ~full;
    wire far         = ~drop_closed & beyond;

    wire ack_wanted  = duplicate | (advance & (ack_req | absorb));
    wire ack_sent    = ack_wanted & slot_free;
    wire ack_owed_h  = ack_wanted & ~slot_free;

    // HEADER TIMER
    wire gap_opens    = ~gap_open & ((merged & ~range_valid[0]) | far);
    wire gap_restarts = advance & absorb & range_valid[1];
    wire gap_closes   = advance & gap_open & ~ranges_left;

    // Fill time is saturated at 8191 so the smoothing stays in 14 bits.
    wire [15:0] fill_elapsed = arrival - gap_start;
    wire [12:0] fill_time    = (fill_elapsed[15:13] != 3'd0) ? 13'h1fff : fill_elapsed[12:0];
    wire [13:0] fill_diff    = {1'b0, fill_time} - {1'b0, reorder};
    wire [13:0] fill_step    = $signed(fill_diff) >>> 3;
    wire [13:0] smoothed     = {1'b0, reorder} + fill_step;
    wire [12:0] smoothed_low = (smoothed > {1'b0, reorder_max}) ? reorder_max : smoothed[12:0];
    wire [12:0] reorder_fill = (smoothed < {1'b0, reorder_min}) ? reorder_min : smoothed_low;

    // TIMEOUT CHECK
    wire [15:0] elapsed        = now - gap_start;
    wire [12:0] limit          = nak_sent ? nak_retry : reorder;
    wire        expired        = open_bit & gap_open & (elapsed >= {3'd0, limit});
    wire        owed_ack_sent  = ~expired & open_bit & ack_owed;
    wire [13:0] doubled        = {reorder, 1'b0};
    wire [12:0] reorder_nak    = (doubled > {1'b0, reorder_max}) ? reorder_max : doubled[12:0];

    // NEW CONTEXT

    always @(*) begin
        interval_next = interval;
        timer_next = timer;
        if (op_open) begin
            interval_next = {1'b1, psn, 103'd0};
            timer_next = {3'b000, reorder_init, 16'd0};
        end
        if (op_close) begin
            interval_next = 128'd0;
            timer_next = 32'd0;
        end
        if (op_timeout) begin
            if (expired) begin
                timer_next[30] = 1'b1;
                timer_next[29] = 1'b0;
                timer_next[15:0] = now;
                if (~nak_sent) begin
                    timer_next[28:16] = reorder_nak;
                end
            end
            if (owed_ack_sent) begin
                timer_next[29] = 1'b0;
            end
        end
        if (op_header) begin
            if (advance) begin
                interval_next[126:103] = advanced_epsn;
                interval_next[102:100] = advanced_count;
                interval_next[95:0] = advanced_ranges;
            end
            if (merged) begin
                interval_next[102:100] = merged_count;
                interval_next[95:0] = merged_ranges;
            end
            if (gap_opens | gap_restarts) begin
                timer_next[31] = 1'b1;
                timer_next[30] = 1'b0;
                timer_next[15:0] = arrival;
            end
            if (gap_closes) begin
                timer_next[31] = 1'b0;
                timer_next[30] = 1'b0;
                if (~nak_sent) begin
                    timer_next[28:16] = reorder_fill;
                end
            end
            if (ack_owed_h) begin
                timer_next[29] = 1'b1;
            end
        end
    end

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
        if (op_timeout & expired) begin
            event_type = EVENT_NAK;
            event_psn = epsn;
        end
        if (op_header) begin
            if (duplicate) begin
                event_type = EVENT_IMMEDIATE;
            end else begin
                event_psn = advanced_ack;
            end
        end
    end

    assign event_valid = (op_header & ack_sent) | (op_timeout & (expired | owed_ack_sent)) | op_close;
    assign slot_claim = op_header & ack_sent;
    assign slot_release = op_timeout & ~expired & ~owed_ack_sent;
    assign ack_owed_set = op_header & ack_owed_h;
    assign changed = op_open | op_close | (op_timeout & ~slot_release) | (op_header & (advance | merged | gap_opens | ack_owed_h));

endmodule
