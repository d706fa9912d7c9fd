// Fully associative context cache with LRU replacement.
module rrt_slice_cache #(
    parameter ENTRIES = 16
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               scan_en,

    // LOOKUP IN STAGE L
    input  wire               lookup_valid,
    input  wire [8:0]         lookup_local,
    output wire               hit,
    output wire [ENTRIES-1:0] hit_onehot,
    output reg  [ENTRIES-1:0] victim_onehot,
    output reg                victim_dirty,
    output wire [8:0]         victim_local,
    input  wire               miss_touch,

    // ENTRY READ IN STAGE L, VICTIM READ IN STAGE F
    input  wire [ENTRIES-1:0] read_onehot,
    output reg  [159:0]       read_data,

    // FILL IN STAGE F
    input  wire [ENTRIES-1:0] fill_onehot,
    input  wire [8:0]         fill_local,
    input  wire               fill_dirty,

    // WRITE-BACK IN STAGE M
    input  wire [ENTRIES-1:0] write_onehot,
    input  wire [159:0]       write_data,
    input  wire               mark_dirty,
    input  wire [31:0]        current_timer,  // timer word in M before its write-back

    // CACHE SCANNER
    input  wire [ENTRIES-1:0] scan_onehot,
    output reg  [31:0]        scan_timer,
    output reg  [8:0]         scan_local,
    output wire               scan_valid,

    // TAG PROBE FOR THE TIMEOUT SLOT
    input  wire [8:0]         probe_local,
    output wire               probe_hit
);

    localparam PAIRS = ENTRIES * (ENTRIES - 1) / 2;

    wire [ENTRIES-1:0]   valid;
    wire [ENTRIES-1:0]   dirty;
    wire [9*ENTRIES-1:0] tags;
    reg  [PAIRS-1:0]     older;     // bit (j,k), j < k: entry j was used before entry k
    wire [PAIRS-1:0]     older_next;
    wire [160*ENTRIES-1:0] contexts;
    wire [ENTRIES-1:0]   gated_clk;
    wire [ENTRIES-1:0]   least_recent;

    genvar e;
    genvar k;

    // CONTEXT ENTRIES
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : gen_entry
            reg [159:0] context_q;

            rrt_clock_gate u_gate (
                .clk       (clk),
                .enable    (write_onehot[e]),
                .scan_en   (scan_en),
                .gated_clk (gated_clk[e])
            );

            always @(posedge gated_clk[e]) begin
                context_q <= write_data;
            end

            // Tags, valid and dirty stay on the free clock so reset clears them
            reg       entry_valid;
            reg       entry_dirty;
            reg [8:0] entry_tag;

            always @(posedge clk) begin
                if (reset) begin
                    entry_valid <= 1'b0;
                    entry_dirty <= 1'b0;
                    entry_tag <= 9'd0;
                end else if (fill_onehot[e]) begin
                    entry_valid <= 1'b1;
                    entry_dirty <= fill_dirty;
                    entry_tag <= fill_local;
                end else if (write_onehot[e] & mark_dirty) begin
                    entry_dirty <= 1'b1;
                end
            end

            assign valid[e] = entry_valid;
            assign dirty[e] = entry_dirty;
            assign tags[9*e +: 9] = entry_tag;

            assign contexts[160*e +: 160] = context_q;
            assign hit_onehot[e] = lookup_valid & valid[e] & (tags[9*e +: 9] == lookup_local);
        end
    endgenerate

    assign hit = |hit_onehot;

    wire [ENTRIES-1:0] probe_onehot;

    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : gen_probe
            assign probe_onehot[e] = valid[e] & (tags[9*e +: 9] == probe_local);
        end
    endgenerate

    assign probe_hit = |probe_onehot;

    // LRU ORDER
    // One bit per pair of entries. Reset leaves entry 0 the oldest, so the
    // order is total from the start.
    wire [ENTRIES-1:0] touch_onehot = hit_onehot | (victim_onehot & {ENTRIES{miss_touch}});

    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : gen_row
            wire [ENTRIES-1:0] older_than;
            for (k = 0; k < ENTRIES; k = k + 1) begin : gen_column
                if (k > e) begin : gen_upper
                    localparam integer PAIR = e * ENTRIES - (e * (e + 1)) / 2 + (k - e - 1);
                    assign older_next[PAIR] = touch_onehot[e] ? 1'b0 : touch_onehot[k] ? 1'b1 : older[PAIR];
                    assign older_than[k] = older_next[PAIR];
                end else if (k < e) begin : gen_lower
                    localparam integer PAIR = k * ENTRIES - (k * (k + 1)) / 2 + (e - k - 1);
                    assign older_than[k] = ~older_next[PAIR];
                end else begin : gen_self
                    assign older_than[k] = 1'b1;
                end
            end
            assign least_recent[e] = &older_than;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            older <= {PAIRS{1'b1}};
        end else begin
            older <= older_next;
        end
    end

    // VICTIM
    // The victim of a miss in the next cycle is chosen now from the order
    // after this cycle's touch, so a miss finds it in a register. A dirty
    // mark from stage M is left out because the entry in M was touched in
    // one of the two cycles before and cannot be the least recent.
    wire [ENTRIES-1:0] valid_next = valid | fill_onehot;
    wire [ENTRIES-1:0] dirty_next = (dirty & ~fill_onehot) | (fill_onehot & {ENTRIES{fill_dirty}});
    wire [ENTRIES-1:0] free       = ~valid_next;
    wire [ENTRIES-1:0] first_free = free & (~free + {{(ENTRIES-1){1'b0}}, 1'b1});
    wire [ENTRIES-1:0] victim_next = (|free) ? first_free : least_recent;

    always @(posedge clk) begin
        if (reset) begin
            victim_onehot <= {{(ENTRIES-1){1'b0}}, 1'b1};
            victim_dirty <= 1'b0;
        end else begin
            victim_onehot <= victim_next;
            victim_dirty <= |(victim_next & valid_next & dirty_next);
        end
    end

    reg [8:0] victim_tag;
    integer   victim_index;

    always @(*) begin
        victim_tag = 9'd0;
        for (victim_index = 0; victim_index < ENTRIES; victim_index = victim_index + 1) begin
            victim_tag = victim_tag | (tags[9*victim_index +: 9] & {9{victim_onehot[victim_index]}});
        end
    end

    assign victim_local = victim_tag;

    // READ MULTIPLEXERS
    integer read_index;
    integer scan_index;

    always @(*) begin
        read_data = 160'd0;
        for (read_index = 0; read_index < ENTRIES; read_index = read_index + 1) begin
            read_data = read_data | (contexts[160*read_index +: 160] & {160{read_onehot[read_index]}});
        end
    end

    // The entry in M still holds the victim's data in the cycle after a
    // fill, so the scanner takes that entry's timer from M instead.
    wire scan_in_m = |(scan_onehot & write_onehot);

    always @(*) begin
        scan_timer = 32'd0;
        scan_local = 9'd0;
        for (scan_index = 0; scan_index < ENTRIES; scan_index = scan_index + 1) begin
            scan_timer = scan_timer | (contexts[160*scan_index+128 +: 32] & {32{scan_onehot[scan_index] & ~scan_in_m}});
            scan_local = scan_local | (tags[9*scan_index +: 9] & {9{scan_onehot[scan_index]}});
        end
        if (scan_in_m) begin
            scan_timer = current_timer;
        end
    end

    assign scan_valid = |(scan_onehot & valid);

endmodule
