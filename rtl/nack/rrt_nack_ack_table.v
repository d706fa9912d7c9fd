// ACK coalescing table with its flush rules and age scan.
module rrt_nack_ack_table (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [15:0]  tick,
    input  wire [3:0]   ack_count,
    input  wire [15:0]  ack_age,

    input  wire [10:0]  lookup_conn,    // connection of the event in stage B

    input  wire         event_valid,
    input  wire [2:0]   event_kind,
    input  wire [10:0]  event_conn,
    input  wire [23:0]  event_psn,
    input  wire         nak_pass,

    output wire         descriptor_valid,
    output wire [44:0]  descriptor,     // descriptor bits [44:0]

    input  wire         age_grant,
    output reg          age_request,
    output reg  [10:0]  age_conn
);

    localparam [2:0] KIND_ACK = 3'd0;
    localparam [2:0] KIND_IMMEDIATE = 3'd1;
    localparam [2:0] KIND_NAK = 3'd2;
    localparam [2:0] KIND_CLOSE = 3'd3;
    localparam [2:0] KIND_AGE = 3'd4;

    wire is_ack = event_valid && (event_kind == KIND_ACK);
    wire is_immediate = event_valid && (event_kind == KIND_IMMEDIATE);
    wire is_nak = event_valid && (event_kind == KIND_NAK);
    wire is_close = event_valid && (event_kind == KIND_CLOSE);
    wire is_age = event_valid && (event_kind == KIND_AGE);

    // ENTRIES
    reg  [15:0]  entry_valid;
    wire [15:0]  allocate;
    wire [15:0]  update;
    wire [3:0]   count_next;
    wire [15:0]  match;
    wire [15:0]  reach;
    reg  [15:0]  hit;
    reg  [15:0]  aged;
    wire [175:0] entry_conn;
    wire [255:0] entry_start;
    wire [383:0] entry_psn;
    wire [63:0]  entry_count;

    genvar i;
    genvar j;

    generate
        for (i = 0; i < 16; i = i + 1) begin : gen_entry
            wire       allocate_clk;
            wire       update_clk;
            reg [10:0] conn;
            reg [15:0] start;
            reg [23:0] psn;
            reg [3:0]  count;

            rrt_clock_gate u_allocate_gate (
                .clk       (clk),
                .enable    (allocate[i]),
                .scan_en   (scan_en),
                .gated_clk (allocate_clk)
            );

            rrt_clock_gate u_update_gate (
                .clk       (clk),
                .enable    (allocate[i] || update[i]),
                .scan_en   (scan_en),
                .gated_clk (update_clk)
            );

            always @(posedge allocate_clk) begin
                conn <= event_conn;
                start <= tick;
            end

            always @(posedge update_clk) begin
                psn <= event_psn;
                count <= count_next;
            end

            assign match[i] = conn == lookup_conn;
            assign reach[i] = ({1'b0, count} + 5'd1) >= {1'b0, ack_count};
            assign entry_conn[11 * i +: 11] = conn;
            assign entry_start[16 * i +: 16] = start;
            assign entry_psn[24 * i +: 24] = psn;
            assign entry_count[4 * i +: 4] = count;
        end
    endgenerate

    // ALLOCATION ORDER
    // Bit 16*i+j of older is set when entry i was allocated before entry j.
    // Only pairs with i < j are stored, and an allocation makes its entry the
    // youngest.
    // The order is read only while every entry is valid, so it needs no reset.
    wire [255:0] older;
    wire [15:0]  oldest;

    generate
        for (i = 0; i < 16; i = i + 1) begin : gen_row
            assign older[17 * i] = 1'b1;
            for (j = i + 1; j < 16; j = j + 1) begin : gen_pair
                reg earlier;

                always @(posedge clk) begin
                    if (allocate[i]) begin
                        earlier <= 1'b0;
                    end else if (allocate[j]) begin
                        earlier <= 1'b1;
                    end
                end

                assign older[16 * i + j] = earlier;
                assign older[16 * j + i] = !earlier;
            end
            assign oldest[i] = &older[16 * i +: 16];
        end
    endgenerate

    // SELECTED ENTRY
    wire        hit_any = |hit;
    wire        table_full = &entry_valid;
    wire [15:0] first_free = ~entry_valid & (entry_valid + 16'd1);
    wire [15:0] select = hit_any ? hit : oldest;

    reg [10:0] select_conn;
    reg [23:0] select_psn;
    reg [3:0]  select_count;
    integer    k;

    always @(*) begin
        select_conn = 11'd0;
        select_psn = 24'd0;
        select_count = 4'd0;
        for (k = 0; k < 16; k = k + 1) begin
            select_conn = select_conn | (entry_conn[11 * k +: 11] & {11{select[k]}});
            select_psn = select_psn | (entry_psn[24 * k +: 24] & {24{select[k]}});
            select_count = select_count | (entry_count[4 * k +: 4] & {4{select[k]}});
        end
    end

    // FLUSH RULES
    // reach flags an entry whose next ACK meets ACK_COUNT. The new count is at
    // least 1, so comparing with ACK_COUNT directly also covers ACK_COUNT = 0.
    assign count_next = hit_any ? select_count + 4'd1 : 4'd1;

    wire count_reached = hit_any ? |(hit & reach) : (ack_count <= 4'd1);
    wire ack_merge = is_ack && hit_any && !count_reached;
    wire ack_flush = is_ack && count_reached;
    wire ack_allocate = is_ack && !hit_any && !count_reached;
    wire evict = ack_allocate && table_full;
    wire nak_send = is_nak && nak_pass;
    wire age_flush = is_age && |(hit & aged);
    wire remove = (hit_any && (ack_flush || is_immediate || nak_send || is_close)) || age_flush;

    assign update = {16{ack_merge}} & hit;
    assign allocate = {16{ack_allocate}} & (table_full ? oldest : first_free);

    wire [15:0] valid_next = (entry_valid & ~({16{remove}} & hit)) | allocate;

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 16'd0;
        end else begin
            entry_valid <= valid_next;
        end
    end

    // LOOKUP FOR STAGE B
    // The event in stage B is compared with the table as stage C leaves it,
    // so that stage C starts from a registered hit vector.
    wire same_conn = event_valid && (lookup_conn == event_conn);

    always @(posedge clk) begin
        hit <= valid_next & ((allocate & {16{same_conn}}) | (~allocate & match));
    end

    // DESCRIPTOR
    wire        from_entry = evict || is_age;
    wire [23:0] psn_out = from_entry ? select_psn : event_psn;
    wire [10:0] conn_out = evict ? select_conn : event_conn;
    wire [3:0]  merged = is_nak ? 4'd1 : (from_entry ? select_count : count_next);

    assign descriptor_valid = ack_flush || evict || is_immediate || nak_send || age_flush;
    assign descriptor = {4'b0000, merged, is_immediate, is_nak, conn_out, psn_out};

    // AGE SCAN
    // One entry is read per cycle and checked in the next. An expired entry
    // is marked aged until it is allocated again, and an age event in stage C
    // flushes only an aged entry. The request itself is only a hint, so an
    // entry that was flushed and allocated again meanwhile is left alone.
    // The entry read while a request waits may change before the grant, so
    // the grant drops that read and the scan reads the entry again.
    reg  [3:0]  scan_index;
    reg  [3:0]  scanned_index;
    reg         scanned_valid;
    reg  [15:0] scanned_start;
    reg  [10:0] scanned_conn;
    wire [15:0] scanned_age = tick - scanned_start;
    wire        scanned_expired = scanned_valid && (scanned_age >= ack_age);
    wire [15:0] scan_select = 16'd1 << scan_index;
    wire [15:0] scanned_select = 16'd1 << scanned_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            age_request <= 1'b0;
            scan_index <= 4'd0;
            scanned_valid <= 1'b0;
        end else if (!age_request) begin
            age_request <= scanned_expired;
            scan_index <= scan_index + 4'd1;
            scanned_valid <= |(scan_select & entry_valid & ~allocate);
        end else if (age_grant) begin
            age_request <= 1'b0;
            scan_index <= scanned_index;
            scanned_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!age_request) begin
            age_conn <= scanned_conn;
            scanned_index <= scan_index;
            scanned_start <= entry_start[16 * scan_index +: 16];
            scanned_conn <= entry_conn[11 * scan_index +: 11];
        end
    end

    wire [15:0] set_aged = {16{scanned_expired && !age_request}} & scanned_select;

    always @(posedge clk) begin
        if (!rst_n) begin
            aged <= 16'd0;
        end else begin
            aged <= (aged | set_aged) & ~allocate;
        end
    end

endmodule
