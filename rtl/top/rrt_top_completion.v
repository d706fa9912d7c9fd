// Per-port completion buffer and verdict output buffer.
module rrt_top_completion (
    input  wire         clk_core,
    input  wire         core_reset,
    input  wire         scan_en,
    input  wire         tag_allocate,
    input  wire [24:0]  header_fields,  // {ack_req, psn} of the allocating header
    output wire         tag_free,
    output wire [4:0]   tag,
    input  wire [3:0]   write_valid,    // one per slice return
    input  wire [19:0]  write_tag,
    input  wire [27:0]  write_status,   // {miss, ranges, gap_open, kind} per slice
    output wire         vd_valid,
    input  wire         vd_ready,
    output wire [31:0]  vd_data,
    output reg          verdict_taken,
    output reg  [1:0]   verdict_kind
);

    // TAG POINTERS

    reg  [5:0] tail;
    reg  [5:0] head;
    wire       release_head;

    assign tag      = tail[4:0];
    assign tag_free = (tail ^ head) != 6'b100000;

    always @(posedge clk_core) begin
        if (core_reset) begin
            tail <= 6'd0;
            head <= 6'd0;
        end else begin
            tail <= tail + {5'd0, tag_allocate};
            head <= head + {5'd0, release_head};
        end
    end

    // ENTRY WRITE

    // The PSN and AckReq are stored when the tag is allocated, so the four
    // return ports only carry the seven status bits of each verdict.
    wire [31:0] allocate_select = {31'd0, tag_allocate} << tail[4:0];

    // The tag of an idle return slot is not reset, so it must not reach the
    // decode while the slot is invalid.
    wire [31:0] select0 = write_valid[0] ? (32'd1 << write_tag[4:0]) : 32'd0;
    wire [31:0] select1 = write_valid[1] ? (32'd1 << write_tag[9:5]) : 32'd0;
    wire [31:0] select2 = write_valid[2] ? (32'd1 << write_tag[14:10]) : 32'd0;
    wire [31:0] select3 = write_valid[3] ? (32'd1 << write_tag[19:15]) : 32'd0;

    wire [1023:0] entry_data;

    genvar e;
    generate
        for (e = 0; e < 32; e = e + 1) begin : g_entry
            wire        status_write = select0[e] | select1[e] | select2[e] | select3[e];
            wire        header_clk;
            wire        status_clk;
            reg  [24:0] header;
            reg  [6:0]  status;

            rrt_clock_gate u_header_gate (
                .clk       (clk_core),
                .enable    (allocate_select[e]),
                .scan_en   (scan_en),
                .gated_clk (header_clk)
            );

            rrt_clock_gate u_status_gate (
                .clk       (clk_core),
                .enable    (status_write),
                .scan_en   (scan_en),
                .gated_clk (status_clk)
            );

            always @(posedge header_clk) begin
                header <= header_fields;
            end

            always @(posedge status_clk) begin
                status <= ({7{select0[e]}} & write_status[6:0])
                        | ({7{select1[e]}} & write_status[13:7])
                        | ({7{select2[e]}} & write_status[20:14])
                        | ({7{select3[e]}} & write_status[27:21]);
            end

            // Verdict layout {miss, ranges, ack_req, gap_open, kind, psn}
            assign entry_data[32*e +: 32] = {status[6:3], header[24], status[2:0], header[23:0]};
        end
    endgenerate

    // Valid bits stay off the gated clocks so that reset clears them
    reg  [31:0] entry_valid;
    wire [31:0] release_select = {31'd0, release_head} << head[4:0];

    always @(posedge clk_core) begin
        if (core_reset) begin
            entry_valid <= 32'd0;
        end else begin
            entry_valid <= (entry_valid & ~release_select) | select0 | select1 | select2 | select3;
        end
    end

    // IN-ORDER RELEASE

    reg         out_valid;
    reg  [31:0] out_data;
    reg         spare_valid;
    reg  [31:0] spare_data;

    wire [31:0] head_data = entry_data[32*head[4:0] +: 32];

    assign release_head = entry_valid[head[4:0]] & !spare_valid;

    // OUTPUT BUFFER

    // vd_ready goes only to this load enable and the transfer flop, because
    // its input delay leaves time for one gate and setup.
    wire load_out = vd_ready | !out_valid;

    always @(posedge clk_core) begin
        if (core_reset) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (load_out) begin
                out_valid <= spare_valid | release_head;
            end
            spare_valid <= !load_out & (spare_valid | release_head);
        end
    end

    always @(posedge clk_core) begin
        if (load_out) begin
            out_data <= spare_valid ? spare_data : head_data;
        end
        if (release_head) begin
            spare_data <= head_data;
        end
    end

    assign vd_valid = out_valid;
    assign vd_data  = out_data;

    // Transfer record for the counters
    always @(posedge clk_core) begin
        if (core_reset) begin
            verdict_taken <= 1'b0;
        end else begin
            verdict_taken <= vd_ready & out_valid;
        end
        verdict_kind <= out_data[25:24];
    end

endmodule
