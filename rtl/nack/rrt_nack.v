// Top of the NACK partition, which turns slice events into paced NAKs and coalesced ACKs.
module rrt_nack (
    input  wire         clk_core,
    input  wire         rst_core_n,

    input  wire [3:0]   ev_valid,
    input  wire [34:0]  ev_data0,
    input  wire [34:0]  ev_data1,
    input  wire [34:0]  ev_data2,
    input  wire [34:0]  ev_data3,
    output reg  [3:0]   ev_credit,

    output wire         tx_valid,
    input  wire         tx_ready,
    output wire [63:0]  tx_desc,

    input  wire [15:0]  cfg_nak_pace,
    input  wire [3:0]   cfg_ack_count,
    input  wire [15:0]  cfg_ack_age,
    input  wire [15:0]  time_now,

    output reg          stat_nak,
    output reg          stat_ack,
    output reg          stat_close_done,
    output wire         stat_init_done,

    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out
);

    localparam [2:0] KIND_NAK = 3'd2;
    localparam [2:0] KIND_CLOSE = 3'd3;
    localparam [2:0] KIND_AGE = 3'd4;

    // Scan chains are stitched into the netlist after placement.
    assign scan_out = 2'b00;

    // INPUT REGISTERS
    reg [3:0]   event_in_valid;
    reg [139:0] event_in_data;
    reg [15:0]  tick;
    reg [15:0]  nak_pace;
    reg [3:0]   ack_count;
    reg [15:0]  ack_age;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            event_in_valid <= 4'd0;
        end else begin
            event_in_valid <= ev_valid;
        end
    end

    always @(posedge clk_core) begin
        event_in_data <= {ev_data3, ev_data2, ev_data1, ev_data0};
        tick <= time_now;
        nak_pace <= cfg_nak_pace;
        ack_count <= cfg_ack_count;
        ack_age <= cfg_ack_age;
    end

    // EVENT QUEUES
    wire [3:0]   queue_request;
    wire [139:0] queue_head;
    wire [7:0]   queue_type;
    wire [3:0]   queue_grant;

    genvar s;

    generate
        for (s = 0; s < 4; s = s + 1) begin : gen_slice
            rrt_nack_event_queue u_event_queue (
                .clk       (clk_core),
                .rst_n     (rst_core_n),
                .push      (event_in_valid[s]),
                .push_data (event_in_data[35 * s +: 35]),
                .pop       (queue_grant[s]),
                .not_empty (queue_request[s]),
                .head      (queue_head[35 * s +: 35])
            );

            assign queue_type[2 * s +: 2] = queue_head[35 * s +: 2];
        end
    endgenerate

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            ev_credit <= 4'd0;
        end else begin
            ev_credit <= queue_grant;
        end
    end

    // MERGE
    wire        init_done;
    wire        a_hold;
    wire        age_request;
    wire        age_grant;
    wire [10:0] age_conn;
    wire [6:0]  queue_used;

    // QUEUE SPACE
    // Stages A to D hold at most four events, each writing at most one
    // descriptor, so taking an event while 59 or fewer entries are used can
    // never overflow the queue and the stages behind the merge never stall on it.
    wire merge_allow = init_done && (queue_used <= 7'd59) && !a_hold;

    wire [1:0] pick;
    wire       age_first;

    rrt_nack_merge u_merge (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .allow         (merge_allow),
        .queue_request (queue_request),
        .queue_type    (queue_type),
        .age_request   (age_request),
        .pick          (pick),
        .age_first     (age_first),
        .queue_grant   (queue_grant),
        .age_grant     (age_grant)
    );

    wire take = (|queue_grant) || age_grant;

    // Stage A data follows the pick alone and its valid bit follows the
    // grant, to keep the late grant off the 38 data flops.
    wire [34:0] picked_head = queue_head[35 * pick +: 35];
    wire [2:0]  take_kind = age_first ? KIND_AGE : {1'b0, picked_head[1:0]};
    wire [10:0] take_conn = age_first ? age_conn : {picked_head[10:2], pick};

    // EVENT PIPELINE
    // Every event passes stages A (pacing read), B (lane check and table
    // lookup), C (table update) and D (queue write) in order. Only stage A
    // can stall.
    reg        a_valid;
    reg [2:0]  a_kind;
    reg [10:0] a_conn;
    reg [23:0] a_psn;
    reg        b_valid;
    reg [2:0]  b_kind;
    reg [10:0] b_conn;
    reg [23:0] b_psn;
    reg        c_valid;
    reg [2:0]  c_kind;
    reg [10:0] c_conn;
    reg [23:0] c_psn;

    wire a_advance = a_valid && !a_hold;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
            c_valid <= 1'b0;
        end else begin
            if (!a_hold) begin
                a_valid <= take;
            end
            b_valid <= a_advance;
            c_valid <= b_valid;
        end
    end

    always @(posedge clk_core) begin
        if (!a_hold) begin
            a_kind <= take_kind;
            a_conn <= take_conn;
            a_psn <= picked_head[34:11];
        end
        if (a_advance) begin
            b_kind <= a_kind;
            b_conn <= a_conn;
            b_psn <= a_psn;
        end
        if (b_valid) begin
            c_kind <= b_kind;
            c_conn <= b_conn;
            c_psn <= b_psn;
        end
    end

    // NAK PACING
    wire        a_lookup = a_valid && ((a_kind == KIND_NAK) || (a_kind == KIND_CLOSE));
    wire        b_nak = b_valid && (b_kind == KIND_NAK);
    wire        b_close = b_valid && (b_kind == KIND_CLOSE);
    wire        c_pass;
    wire        bank0_enable;
    wire        bank0_write;
    wire [7:0]  bank0_address;
    wire [63:0] bank0_read_data;
    wire        bank1_enable;
    wire        bank1_write;
    wire [7:0]  bank1_address;
    wire [63:0] bank1_read_data;
    wire [63:0] bank_write_data;

    rrt_nack_pacing u_pacing (
        .clk             (clk_core),
        .rst_n           (rst_core_n),
        .tick            (tick[14:0]),
        .nak_pace        (nak_pace),
        .a_lookup        (a_lookup),
        .a_bank          (a_conn[10]),
        .a_word          (a_conn[9:2]),
        .a_hold          (a_hold),
        .b_nak           (b_nak),
        .b_close         (b_close),
        .b_conn          (b_conn),
        .c_pass          (c_pass),
        .init_done       (init_done),
        .bank0_enable    (bank0_enable),
        .bank0_write     (bank0_write),
        .bank0_address   (bank0_address),
        .bank0_read_data (bank0_read_data),
        .bank1_enable    (bank1_enable),
        .bank1_write     (bank1_write),
        .bank1_address   (bank1_address),
        .bank1_read_data (bank1_read_data),
        .bank_write_data (bank_write_data)
    );

    rrt_sram_256x64 u_pacing_bank0 (
        .clk        (clk_core),
        .enable     (bank0_enable),
        .write      (bank0_write),
        .address    (bank0_address),
        .write_data (bank_write_data),
        .read_data  (bank0_read_data)
    );

    rrt_sram_256x64 u_pacing_bank1 (
        .clk        (clk_core),
        .enable     (bank1_enable),
        .write      (bank1_write),
        .address    (bank1_address),
        .write_data (bank_write_data),
        .read_data  (bank1_read_data)
    );

    assign stat_init_done = init_done;

    // ACK COALESCING
    wire        descriptor_valid;
    wire [44:0] descriptor;

    rrt_nack_ack_table u_ack_table (
        .clk              (clk_core),
        .rst_n            (rst_core_n),
        .scan_en          (scan_en),
        .tick             (tick),
        .ack_count        (ack_count),
        .ack_age          (ack_age),
        .lookup_conn      (b_conn),
        .event_valid      (c_valid),
        .event_kind       (c_kind),
        .event_conn       (c_conn),
        .event_psn        (c_psn),
        .nak_pass         (c_pass),
        .descriptor_valid (descriptor_valid),
        .descriptor       (descriptor),
        .age_grant        (age_grant),
        .age_request      (age_request),
        .age_conn         (age_conn)
    );

    // DESCRIPTOR QUEUE
    reg         d_valid;
    reg  [44:0] d_descriptor;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            d_valid <= 1'b0;
        end else begin
            d_valid <= descriptor_valid;
        end
    end

    always @(posedge clk_core) begin
        if (descriptor_valid) begin
            d_descriptor <= descriptor;
        end
    end

    wire [5:0]  write_address;
    wire [6:0]  written;
    wire [6:0]  sent;
    wire        read_enable;
    wire [5:0]  read_address;
    wire [63:0] read_data;

    rrt_nack_tx_buffer u_tx_buffer (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .push          (d_valid),
        .write_address (write_address),
        .written       (written),
        .used          (queue_used),
        .sent          (sent),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .tx_ready      (tx_ready),
        .tx_valid      (tx_valid),
        .tx_desc       (tx_desc)
    );

    rrt_regfile_64x64 u_descriptor_queue (
        .clk           (clk_core),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (d_valid),
        .write_address (write_address),
        .write_data    ({3'b000, tick, d_descriptor})
    );

    // STATUS
    reg       close_pending;
    reg [6:0] close_target;

    wire c_close = c_valid && (c_kind == KIND_CLOSE);
    wire close_done = close_pending && (sent == close_target);

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            close_pending <= 1'b0;
            stat_close_done <= 1'b0;
            stat_nak <= 1'b0;
            stat_ack <= 1'b0;
        end else begin
            if (c_close) begin
                close_pending <= 1'b1;
            end else if (close_done) begin
                close_pending <= 1'b0;
            end
            stat_close_done <= close_done;
            stat_nak <= d_valid && d_descriptor[35];
            stat_ack <= d_valid && !d_descriptor[35];
        end
    end

    // The descriptor in stage D was raised before the marker.
    always @(posedge clk_core) begin
        if (c_close) begin
            close_target <= written + {6'd0, d_valid};
        end
    end

endmodule
