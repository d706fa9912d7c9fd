// Gharial-RRT top level: west block, spine and partitions.
module rrt_top (
    input  wire        clk_core,
    input  wire        clk_fabric,
    input  wire        rst_core_n,
    input  wire        rst_fabric_n,

    input  wire        rx0_valid,
    output wire        rx0_ready,
    input  wire [95:0] rx0_hdr,
    input  wire        rx1_valid,
    output wire        rx1_ready,
    input  wire [95:0] rx1_hdr,
    input  wire [31:0] rx_time,

    output wire        vd0_valid,
    input  wire        vd0_ready,
    output wire [31:0] vd0_data,
    output wire        vd1_valid,
    input  wire        vd1_ready,
    output wire [31:0] vd1_data,

    output wire        tx_valid,
    input  wire        tx_ready,
    output wire [63:0] tx_desc,

    input  wire        ahb_hsel,
    input  wire [7:0]  ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output wire [31:0] ahb_hrdata,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [12:0] scan_in,
    output wire [12:0] scan_out
);

    // RESETS

    wire core_reset;
    wire partition_reset_n;
    wire fabric_reset;
    wire core_down;

    rrt_top_reset u_reset (
        .clk_core          (clk_core),
        .clk_fabric        (clk_fabric),
        .rst_core_n        (rst_core_n),
        .rst_fabric_n      (rst_fabric_n),
        .test_mode         (test_mode),
        .core_reset        (core_reset),
        .partition_reset_n (partition_reset_n),
        .fabric_reset      (fabric_reset),
        .core_down         (core_down)
    );

    // RX PORTS

    wire         accept_enable;
    wire [7:0]   slice_hdr_credit;
    wire         tag_free0;
    wire         tag_free1;
    wire [4:0]   tag0;
    wire [4:0]   tag1;
    wire         tag_allocate0;
    wire         tag_allocate1;
    wire [24:0]  header_fields0;
    wire [24:0]  header_fields1;
    wire [3:0]   steer_valid0;
    wire [3:0]   steer_valid1;
    wire [55:0]  steer_data0;
    wire [55:0]  steer_data1;
    wire         accepted0;
    wire         accepted1;

    rrt_top_rx u_rx0 (
        .clk_core      (clk_core),
        .core_reset    (core_reset),
        .accept_enable (accept_enable),
        .rx_valid      (rx0_valid),
        .rx_ready      (rx0_ready),
        .rx_hdr        (rx0_hdr),
        .hdr_credit    ({slice_hdr_credit[6], slice_hdr_credit[4], slice_hdr_credit[2], slice_hdr_credit[0]}),
        .tag_free      (tag_free0),
        .tag           (tag0),
        .tag_allocate  (tag_allocate0),
        .header_fields (header_fields0),
        .steer_valid   (steer_valid0),
        .steer_data    (steer_data0),
        .accepted      (accepted0)
    );

    rrt_top_rx u_rx1 (
        .clk_core      (clk_core),
        .core_reset    (core_reset),
        .accept_enable (accept_enable),
        .rx_valid      (rx1_valid),
        .rx_ready      (rx1_ready),
        .rx_hdr        (rx1_hdr),
        .hdr_credit    ({slice_hdr_credit[7], slice_hdr_credit[5], slice_hdr_credit[3], slice_hdr_credit[1]}),
        .tag_free      (tag_free1),
        .tag           (tag1),
        .tag_allocate  (tag_allocate1),
        .header_fields (header_fields1),
        .steer_valid   (steer_valid1),
        .steer_data    (steer_data1),
        .accepted      (accepted1)
    );

    // SPINE

    wire [3:0]   hdr_valid0;
    wire [3:0]   hdr_valid1;
    wire [55:0]  hdr_data0;
    wire [55:0]  hdr_data1;
    wire [3:0]   slice_vd_valid;
    wire [3:0]   slice_vd_port;
    wire [19:0]  slice_vd_tag;
    wire [3:0]   return_valid;
    wire [3:0]   return_port;
    wire [19:0]  return_tag;
    wire [27:0]  slice_vd_status;
    wire [27:0]  return_status;
    wire [3:0]   slice_ev_valid;
    wire [139:0] slice_ev_data;
    wire [3:0]   nack_ev_valid;
    wire [139:0] nack_ev_data;
    wire [3:0]   nack_ev_credit;
    wire [3:0]   slice_ev_credit;
    wire [15:0]  time_now;

    rrt_top_spine u_spine (
        .clk_core        (clk_core),
        .core_reset      (core_reset),
        .steer_valid0    (steer_valid0),
        .steer_data0     (steer_data0),
        .steer_valid1    (steer_valid1),
        .steer_data1     (steer_data1),
        .hdr_valid0      (hdr_valid0),
        .hdr_data0       (hdr_data0),
        .hdr_valid1      (hdr_valid1),
        .hdr_data1       (hdr_data1),
        .slice_vd_valid  (slice_vd_valid),
        .slice_vd_port   (slice_vd_port),
        .slice_vd_tag    (slice_vd_tag),
        .slice_vd_status (slice_vd_status),
        .return_valid    (return_valid),
        .return_port     (return_port),
        .return_tag      (return_tag),
        .return_status   (return_status),
        .slice_ev_valid  (slice_ev_valid),
        .slice_ev_data   (slice_ev_data),
        .nack_ev_valid   (nack_ev_valid),
        .nack_ev_data    (nack_ev_data),
        .nack_ev_credit  (nack_ev_credit),
        .slice_ev_credit (slice_ev_credit),
        .rx_tick         (rx_time[22:7]),
        .time_now        (time_now)
    );

    // COMPLETION BUFFERS

    // Verdict status bits

    wire       verdict_taken0;
    wire       verdict_taken1;
    wire [1:0] verdict_kind0;
    wire [1:0] verdict_kind1;

    rrt_top_completion u_completion0 (
        .clk_core      (clk_core),
        .core_reset    (core_reset),
        .scan_en       (scan_en),
        .tag_allocate  (tag_allocate0),
        .header_fields (header_fields0),
        .tag_free      (tag_free0),
        .tag           (tag0),
        .write_valid   (return_valid & ~return_port),
        .write_tag     (return_tag),
        .write_status  (return_status),
        .vd_valid      (vd0_valid),
        .vd_ready      (vd0_ready),
        .vd_data       (vd0_data),
        .verdict_taken (verdict_taken0),
        .verdict_kind  (verdict_kind0)
    );

    rrt_top_completion u_completion1 (
        .clk_core      (clk_core),
        .core_reset    (core_reset),
        .scan_en       (scan_en),
        .tag_allocate  (tag_allocate1),
        .header_fields (header_fields1),
        .tag_free      (tag_free1),
        .tag           (tag1),
        .write_valid   (return_valid & return_port),
        .write_tag     (return_tag),
        .write_status  (return_status),
        .vd_valid      (vd1_valid),
        .vd_ready      (vd1_ready),
        .vd_data       (vd1_data),
        .verdict_taken (verdict_taken1),
        .verdict_kind  (verdict_kind1)
    );

    // REGISTERS

    wire         request;
    wire [5:0]   hold_address;
    wire         hold_write;
    wire [23:0]  hold_wdata;
    wire         acknowledge;
    wire [31:0]  core_rdata;
    wire         core_error;
    wire [3:0]   slice_cmd_done;
    wire [3:0]   slice_query_valid;
    wire [127:0] slice_query_data;
    wire [3:0]   slice_miss;
    wire [3:0]   slice_ack_owed;
    wire [3:0]   slice_init_done;
    wire         nack_init_done;
    wire         nack_nak;
    wire         nack_ack;
    wire         nack_close_done;
    wire [3:0]   cmd_valid;
    wire [1:0]   cmd_op;
    wire [8:0]   cmd_local;
    wire [23:0]  cmd_psn;
    wire [12:0]  cfg_reorder_init;
    wire [12:0]  cfg_reorder_min;
    wire [12:0]  cfg_reorder_max;
    wire [12:0]  cfg_nak_retry;
    wire [15:0]  cfg_nak_pace;
    wire [3:0]   cfg_ack_count;
    wire [15:0]  cfg_ack_age;

    rrt_top_regs u_regs (
        .clk_core          (clk_core),
        .core_reset        (core_reset),
        .scan_en           (scan_en),
        .request           (request),
        .hold_address      (hold_address),
        .hold_write        (hold_write),
        .hold_wdata        (hold_wdata),
        .acknowledge       (acknowledge),
        .core_rdata        (core_rdata),
        .core_error        (core_error),
        .accepted0         (accepted0),
        .accepted1         (accepted1),
        .verdict_taken0    (verdict_taken0),
        .verdict_kind0     (verdict_kind0),
        .verdict_taken1    (verdict_taken1),
        .verdict_kind1     (verdict_kind1),
        .slice_cmd_done    (slice_cmd_done),
        .slice_query_valid (slice_query_valid),
        .slice_query_data  (slice_query_data),
        .slice_miss        (slice_miss),
        .slice_ack_owed    (slice_ack_owed),
        .slice_init_done   (slice_init_done),
        .nack_init_done    (nack_init_done),
        .nack_nak          (nack_nak),
        .nack_ack          (nack_ack),
        .nack_close_done   (nack_close_done),
        .accept_enable     (accept_enable),
        .cmd_valid         (cmd_valid),
        .cmd_op            (cmd_op),
        .cmd_local         (cmd_local),
        .cmd_psn           (cmd_psn),
        .cfg_reorder_init  (cfg_reorder_init),
        .cfg_reorder_min   (cfg_reorder_min),
        .cfg_reorder_max   (cfg_reorder_max),
        .cfg_nak_retry     (cfg_nak_retry),
        .cfg_nak_pace      (cfg_nak_pace),
        .cfg_ack_count     (cfg_ack_count),
        .cfg_ack_age       (cfg_ack_age)
    );

    // AHB SLAVE

    rrt_top_ahb u_ahb (
        .clk_fabric    (clk_fabric),
        .fabric_reset  (fabric_reset),
        .core_down     (core_down),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .request       (request),
        .hold_address  (hold_address),
        .hold_write    (hold_write),
        .hold_wdata    (hold_wdata),
        .acknowledge   (acknowledge),
        .core_rdata    (core_rdata),
        .core_error    (core_error)
    );

    // SLICES

    rrt_slice u_slice_0 (
        .clk_core         (clk_core),
        .rst_core_n       (partition_reset_n),
        .hdr_valid        ({hdr_valid1[0], hdr_valid0[0]}),
        .hdr_data0        (hdr_data0),
        .hdr_data1        (hdr_data1),
        .hdr_credit       (slice_hdr_credit[1:0]),
        .vd_valid         (slice_vd_valid[0]),
        .vd_port          (slice_vd_port[0]),
        .vd_tag           (slice_vd_tag[4:0]),
        .vd_data          (slice_vd_status[6:0]),
        .ev_valid         (slice_ev_valid[0]),
        .ev_data          (slice_ev_data[34:0]),
        .ev_credit        (slice_ev_credit[0]),
        .cmd_valid        (cmd_valid[0]),
        .cmd_op           (cmd_op),
        .cmd_local        (cmd_local),
        .cmd_psn          (cmd_psn),
        .cfg_reorder_init (cfg_reorder_init),
        .cfg_reorder_min  (cfg_reorder_min),
        .cfg_reorder_max  (cfg_reorder_max),
        .cfg_nak_retry    (cfg_nak_retry),
        .time_now         (time_now),
        .stat_cmd_done    (slice_cmd_done[0]),
        .stat_query_valid (slice_query_valid[0]),
        .stat_query_data  (slice_query_data[31:0]),
        .stat_miss        (slice_miss[0]),
        .stat_ack_owed    (slice_ack_owed[0]),
        .stat_init_done   (slice_init_done[0]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[1:0]),
        .scan_out         (scan_out[1:0])
    );

    rrt_slice u_slice_1 (
        .clk_core         (clk_core),
        .rst_core_n       (partition_reset_n),
        .hdr_valid        ({hdr_valid1[1], hdr_valid0[1]}),
        .hdr_data0        (hdr_data0),
        .hdr_data1        (hdr_data1),
        .hdr_credit       (slice_hdr_credit[3:2]),
        .vd_valid         (slice_vd_valid[1]),
        .vd_port          (slice_vd_port[1]),
        .vd_tag           (slice_vd_tag[9:5]),
        .vd_data          (slice_vd_status[13:7]),
        .ev_valid         (slice_ev_valid[1]),
        .ev_data          (slice_ev_data[69:35]),
        .ev_credit        (slice_ev_credit[1]),
        .cmd_valid        (cmd_valid[1]),
        .cmd_op           (cmd_op),
        .cmd_local        (cmd_local),
        .cmd_psn          (cmd_psn),
        .cfg_reorder_init (cfg_reorder_init),
        .cfg_reorder_min  (cfg_reorder_min),
        .cfg_reorder_max  (cfg_reorder_max),
        .cfg_nak_retry    (cfg_nak_retry),
        .time_now         (time_now),
        .stat_cmd_done    (slice_cmd_done[1]),
        .stat_query_valid (slice_query_valid[1]),
        .stat_query_data  (slice_query_data[63:32]),
        .stat_miss        (slice_miss[1]),
        .stat_ack_owed    (slice_ack_owed[1]),
        .stat_init_done   (slice_init_done[1]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[3:2]),
        .scan_out         (scan_out[3:2])
    );

    rrt_slice u_slice_2 (
        .clk_core         (clk_core),
        .rst_core_n       (partition_reset_n),
        .hdr_valid        ({hdr_valid1[2], hdr_valid0[2]}),
        .hdr_data0        (hdr_data0),
        .hdr_data1        (hdr_data1),
        .hdr_credit       (slice_hdr_credit[5:4]),
        .vd_valid         (slice_vd_valid[2]),
        .vd_port          (slice_vd_port[2]),
        .vd_tag           (slice_vd_tag[14:10]),
        .vd_data          (slice_vd_status[20:14]),
        .ev_valid         (slice_ev_valid[2]),
        .ev_data          (slice_ev_data[104:70]),
        .ev_credit        (slice_ev_credit[2]),
        .cmd_valid        (cmd_valid[2]),
        .cmd_op           (cmd_op),
        .cmd_local        (cmd_local),
        .cmd_psn          (cmd_psn),
        .cfg_reorder_init (cfg_reorder_init),
        .cfg_reorder_min  (cfg_reorder_min),
        .cfg_reorder_max  (cfg_reorder_max),
        .cfg_nak_retry    (cfg_nak_retry),
        .time_now         (time_now),
        .stat_cmd_done    (slice_cmd_done[2]),
        .stat_query_valid (slice_query_valid[2]),
        .stat_query_data  (slice_query_data[95:64]),
        .stat_miss        (slice_miss[2]),
        .stat_ack_owed    (slice_ack_owed[2]),
        .stat_init_done   (slice_init_done[2]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[5:4]),
        .scan_out         (scan_out[5:4])
    );

    rrt_slice u_slice_3 (
        .clk_core         (clk_core),
        .rst_core_n       (partition_reset_n),
        .hdr_valid        ({hdr_valid1[3], hdr_valid0[3]}),
        .hdr_data0        (hdr_data0),
        .hdr_data1        (hdr_data1),
        .hdr_credit       (slice_hdr_credit[7:6]),
        .vd_valid         (slice_vd_valid[3]),
        .vd_port          (slice_vd_port[3]),
        .vd_tag           (slice_vd_tag[19:15]),
        .vd_data          (slice_vd_status[27:21]),
        .ev_valid         (slice_ev_valid[3]),
        .ev_data          (slice_ev_data[139:105]),
        .ev_credit        (slice_ev_credit[3]),
        .cmd_valid        (cmd_valid[3]),
        .cmd_op           (cmd_op),
        .cmd_local        (cmd_local),
        .cmd_psn          (cmd_psn),
        .cfg_reorder_init (cfg_reorder_init),
        .cfg_reorder_min  (cfg_reorder_min),
        .cfg_reorder_max  (cfg_reorder_max),
        .cfg_nak_retry    (cfg_nak_retry),
        .time_now         (time_now),
        .stat_cmd_done    (slice_cmd_done[3]),
        .stat_query_valid (slice_query_valid[3]),
        .stat_query_data  (slice_query_data[127:96]),
        .stat_miss        (slice_miss[3]),
        .stat_ack_owed    (slice_ack_owed[3]),
        .stat_init_done   (slice_init_done[3]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[7:6]),
        .scan_out         (scan_out[7:6])
    );

    // NACK PARTITION

    rrt_nack u_nack (
        .clk_core        (clk_core),
        .rst_core_n      (partition_reset_n),
        .ev_valid        (nack_ev_valid),
        .ev_data0        (nack_ev_data[34:0]),
        .ev_data1        (nack_ev_data[69:35]),
        .ev_data2        (nack_ev_data[104:70]),
        .ev_data3        (nack_ev_data[139:105]),
        .ev_credit       (nack_ev_credit),
        .tx_valid        (tx_valid),
        .tx_ready        (tx_ready),
        .tx_desc         (tx_desc),
        .cfg_nak_pace    (cfg_nak_pace),
        .cfg_ack_count   (cfg_ack_count),
        .cfg_ack_age     (cfg_ack_age),
        .time_now        (time_now),
        .stat_nak        (nack_nak),
        .stat_ack        (nack_ack),
        .stat_close_done (nack_close_done),
        .stat_init_done  (nack_init_done),
        .scan_en         (scan_en),
        .scan_in         (scan_in[9:8]),
        .scan_out        (scan_out[9:8])
    );

    // Own chains are stitched in the flow
    assign scan_out[12:10] = 3'b000;

endmodule
