module rrt_tb;

  // verilator lint_off INITIALDLY
  // verilator lint_off ZERODLY

  // REGISTER MAP

  localparam bit [7:0] REG_CTRL            = 8'h00;
  localparam bit [7:0] REG_STATUS          = 8'h04;
  localparam bit [7:0] REG_CMD             = 8'h08;
  localparam bit [7:0] REG_CMD_PSN         = 8'h0C;
  localparam bit [7:0] REG_REORDER_INIT    = 8'h10;
  localparam bit [7:0] REG_REORDER_MIN     = 8'h14;
  localparam bit [7:0] REG_REORDER_MAX     = 8'h18;
  localparam bit [7:0] REG_NAK_RETRY       = 8'h1C;
  localparam bit [7:0] REG_NAK_PACE        = 8'h20;
  localparam bit [7:0] REG_ACK_COUNT       = 8'h24;
  localparam bit [7:0] REG_ACK_AGE         = 8'h28;
  localparam bit [7:0] REG_CNT_HEADERS     = 8'h40;
  localparam bit [7:0] REG_CNT_INORDER     = 8'h44;
  localparam bit [7:0] REG_CNT_OUTOFORDER  = 8'h48;
  localparam bit [7:0] REG_CNT_DUPLICATE   = 8'h4C;
  localparam bit [7:0] REG_CNT_DROP        = 8'h50;
  localparam bit [7:0] REG_CNT_NAK         = 8'h54;
  localparam bit [7:0] REG_CNT_ACK         = 8'h58;
  localparam bit [7:0] REG_CNT_ACK_OWED    = 8'h5C;
  localparam bit [7:0] REG_CNT_MISS        = 8'h60;
  localparam bit [7:0] REG_QUERY_INTERVAL0 = 8'h80;
  localparam bit [7:0] REG_QUERY_TIMER     = 8'h90;

  // CONSTANTS

  localparam int OP_OPEN  = 1;
  localparam int OP_CLOSE = 2;
  localparam int OP_QUERY = 3;

  localparam bit [7:0] OPCODE_RC = 8'h04;
  localparam bit [7:0] OPCODE_UD = 8'h64;

  localparam bit [1:0] KIND_INORDER    = 2'd0;
  localparam bit [1:0] KIND_OUTOFORDER = 2'd1;
  localparam bit [1:0] KIND_DUPLICATE  = 2'd2;
  localparam bit [1:0] KIND_DROP       = 2'd3;

  localparam bit [1:0] MISS_HIT    = 2'd0;
  localparam bit [1:0] MISS_MISS   = 2'd1;
  localparam bit [1:0] MISS_ANY    = 2'd2;
  localparam bit [1:0] MISS_POLICY = 2'd3;

  localparam int POLICY_NONE     = 0;
  localparam int POLICY_RESIDENT = 1;
  localparam int POLICY_THRASH   = 2;

  localparam int GEN_RANDOM = 1;
  localparam int GEN_CYCLE  = 2;
  localparam int GEN_DUPLICATES   = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW    = 3;

  // Scanning raises a NAK within about 600 cycles of its expiry, and the margin covers the event and descriptor path
  localparam int NAK_WINDOW  = 800;
  localparam int ACK_WINDOW  = 300;
  // Bound on a timeout op or close waiting for an event slot under full header load, five times the scanning bound
  localparam int STARVE_WINDOW = 3000;
  localparam longint INIT_CYCLES = 256;
  localparam longint MAX_LATENCY = 12;
  localparam int CROWD_PER_SLICE = 48;
  localparam int RATE_WINDOW = 1000;
  localparam int RATE_WINDOWS = 3;
  // An owed-ACK op leaves Q 16 cycles after its find once a scanner holds another connection's expired
  // gap, and at most 8 cycles later with a slot free. It is found within 2 cycles of the op ahead leaving.
  localparam int HURRY_WINDOW = 26;

  typedef struct packed {
    bit [10:0] conn;
    bit [23:0] psn;
    bit [7:0]  opcode;
    bit        ack_req;
    bit [1:0]  miss;
    bit [15:0] early_ns;   // arrival time this far behind the time input
    bit        want_valid;
    bit [1:0]  want_kind;
    bit [2:0]  want_ranges;
    bit        want_gap;
  } header_t;

  typedef struct packed {
    bit [31:0] data;
    bit [31:0] mask;
    bit [10:0] conn;
    bit [63:0] accepted;
    bit        want_valid;
    bit [1:0]  want_kind;
    bit [2:0]  want_ranges;
    bit        want_gap;
  } expect_t;

  typedef struct packed {
    bit [63:0] data;
    bit [63:0] cycle;
  } descriptor_t;

  typedef struct packed {
    bit [10:0] conn;
    bit [23:0] psn;
  } retransmit_t;

  // CLOCKS AND RESETS

  real    period_ns = 1.1111;
  logic   clk_core = 1'b0;
  logic   clk_fabric = 1'b0;
  logic   rst_core_n = 1'b0;
  logic   rst_fabric_n = 1'b0;
  longint cycle = 0;
  real    last_fabric_edge = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.1111;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.37;
    forever #1.25 clk_fabric = ~clk_fabric;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  always @(posedge clk_fabric) last_fabric_edge = $realtime;

  // DEVICE UNDER TEST

  logic        rx_valid [2];
  logic [95:0] rx_hdr [2];
  logic        vd_ready [2];
  logic [31:0] rx_time = 32'd0;
  logic        tx_ready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [7:0]  ahb_haddr = 8'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [12:0] scan_in = 13'd0;
  wire         rx0_ready;
  wire         rx1_ready;
  wire         vd0_valid;
  wire         vd1_valid;
  wire  [31:0] vd0_data;
  wire  [31:0] vd1_data;
  wire         tx_valid;
  wire  [63:0] tx_desc;
  logic        ahb_hready = 1'b1;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire  [12:0] scan_out;

  // One slave on the bus, so its own ready is the bus ready. HREADYOUT
  // comes from a flop, so it is copied at the falling edge: Verilator
  // otherwise schedules the combinational loop back into the slave late,
  // and the slave takes an address phase one edge after the bus did.
  always @(negedge clk_fabric) ahb_hready <= ahb_hreadyout;

  // Pins driven at the falling edge. The bench's tasks change their
  // variables just after a rising edge, and Verilator does not always carry
  // such a change through the design's combinational logic before the next
  // rising edge (seen on a synthesized netlist of the top). Copying every
  // input at the falling edge from a module process keeps the cycle timing
  // and makes each change an ordinary event.
  logic        pin_rx_valid [2] = '{1'b0, 1'b0};
  logic [95:0] pin_rx_hdr [2] = '{96'd0, 96'd0};
  logic        pin_vd_ready [2] = '{1'b0, 1'b0};
  logic [31:0] pin_rx_time = 32'd0;
  logic        pin_tx_ready = 1'b1;
  logic        pin_ahb_hsel = 1'b0;
  logic [7:0]  pin_ahb_haddr = 8'd0;
  logic [1:0]  pin_ahb_htrans = 2'd0;
  logic        pin_ahb_hwrite = 1'b0;
  logic [2:0]  pin_ahb_hsize = 3'd2;
  logic [31:0] pin_ahb_hwdata = 32'd0;
  logic        pin_scan_en = 1'b0;
  logic        pin_test_mode = 1'b0;
  logic [12:0] pin_scan_in = 13'd0;

  always @(negedge clk_core) begin
    pin_rx_valid[0] <= rx_valid[0];
    pin_rx_valid[1] <= rx_valid[1];
    pin_rx_hdr[0]   <= rx_hdr[0];
    pin_rx_hdr[1]   <= rx_hdr[1];
    pin_vd_ready[0] <= vd_ready[0];
    pin_vd_ready[1] <= vd_ready[1];
    pin_rx_time     <= rx_time;
    pin_tx_ready    <= tx_ready;
    pin_scan_en     <= scan_en;
    pin_test_mode   <= test_mode;
    pin_scan_in     <= scan_in;
  end

  always @(negedge clk_fabric) begin
    pin_ahb_hsel   <= ahb_hsel;
    pin_ahb_haddr  <= ahb_haddr;
    pin_ahb_htrans <= ahb_htrans;
    pin_ahb_hwrite <= ahb_hwrite;
    pin_ahb_hsize  <= ahb_hsize;
    pin_ahb_hwdata <= ahb_hwdata;
  end

  rrt_top dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .rx0_valid     (pin_rx_valid[0]),
    .rx0_ready     (rx0_ready),
    .rx0_hdr       (pin_rx_hdr[0]),
    .rx1_valid     (pin_rx_valid[1]),
    .rx1_ready     (rx1_ready),
    .rx1_hdr       (pin_rx_hdr[1]),
    .rx_time       (pin_rx_time),
    .vd0_valid     (vd0_valid),
    .vd0_ready     (pin_vd_ready[0]),
    .vd0_data      (vd0_data),
    .vd1_valid     (vd1_valid),
    .vd1_ready     (pin_vd_ready[1]),
    .vd1_data      (vd1_data),
    .tx_valid      (tx_valid),
    .tx_ready      (pin_tx_ready),
    .tx_desc       (tx_desc),
    .ahb_hsel      (pin_ahb_hsel),
    .ahb_haddr     (pin_ahb_haddr),
    .ahb_htrans    (pin_ahb_htrans),
    .ahb_hwrite    (pin_ahb_hwrite),
    .ahb_hsize     (pin_ahb_hsize),
    .ahb_hwdata    (pin_ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (pin_scan_en),
    .test_mode     (pin_test_mode),
    .scan_in       (pin_scan_in),
    .scan_out      (scan_out)
  );

  // RUN CONTROL

  string  test_name = "";
  string  test_list = "";
  string  test_names [$];
  bit     chained = 1'b0;
  int     seed = 1;
  int     errors = 0;
  longint watchdog_cycles = 200000;
  longint test_start_cycle = 0;
  bit     monitor_on = 1'b0;

  // RANDOM NUMBERS

  longint unsigned rng = 64'h2545_F491_4F6C_DD1D;

  // CONFIGURATION MIRROR

  int cfg_rx_enable;
  int cfg_cmd_psn;
  int cfg_reorder_init;
  int cfg_reorder_min;
  int cfg_reorder_max;
  int cfg_nak_retry;
  int cfg_nak_pace;
  int cfg_ack_count;
  int cfg_ack_age;

  // CONNECTION MODEL

  bit        ctx_open      [2048];
  bit        ctx_closing   [2048];
  bit [23:0] ctx_epsn      [2048];
  int        ctx_count     [2048];
  int        ctx_start     [2048][4];
  int        ctx_end       [2048][4];
  bit        ctx_gap       [2048];
  bit        ctx_nak_sent  [2048];
  int        ctx_reorder   [2048];
  bit [15:0] ctx_gap_start [2048];
  bit        ctx_exact     [2048];   // timer word follows from bench-held time only
  int        ctx_generation       [2048];
  int        ctx_port      [2048];
  int        ctx_pending   [2048];   // verdicts still to come
  bit        ctx_touched   [2048];
  bit        ctx_listed    [2048];
  bit        pace_sent   [2048];
  bit [14:0] pace_last   [2048];
  bit [23:0] req_list    [2048][$];   // AckReq PSNs not yet covered by an ACK or NAK
  bit        ack_seen    [2048];
  bit [23:0] ack_last    [2048];
  bit [7:0]  history     [longint];
  int        open_list   [$];

  // SENDER

  int        gen_mode = GEN_RANDOM;
  bit        gen_on [2];
  bit        gen_new = 1'b1;
  int        gen_offer_percent = 100;
  int        gen_ack_percent = 0;
  int        gen_swap_percent = 0;
  int        gen_duplicate_percent = 0;
  int        gen_loss_percent = 0;
  int        gen_non_rc_percent = 0;
  int        gen_closed_percent = 0;
  int        gen_window = 64;
  int        gen_next_index [2];
  int        port_conns [2][$];
  int        closed_conns [2][$];
  bit        sender_paused [2048];
  bit [23:0] sender_next [2048];
  bit        sender_held [2048];
  bit [23:0] sender_held_psn [2048];
  int        sender_held_wait [2048];
  retransmit_t     retransmit_queue [2][$];
  bit        retransmit_pending [longint];

  // SCOREBOARD

  expect_t   vd_expect [2][$];
  longint    count_accepted [2];
  longint    count_verdicts [2];
  longint    window_port_mark [2];
  longint    window_port_taken [2];
  longint    count_kind [4];
  longint    count_miss = 0;
  longint    count_nak = 0;
  longint    count_ack = 0;
  longint    total_verdicts = 0;
  longint    total_descs = 0;
  longint    max_latency = 0;
  bit        measure_latency = 1'b0;
  int        miss_policy = POLICY_NONE;
  descriptor_t     descriptor_log [$];
  bit        stamp_valid = 1'b0;
  bit [15:0] stamp_last = 16'd0;
  longint    time_ns = 0;
  int        time_step_ns = 0;
  longint    time_jump_ns = 0;

  // DRIVERS AND MONITORS

  header_t      rx_queue [2][$];
  header_t      rx_cur [2];
  bit        rx_holding [2];
  bit [31:0] rx_arrival [2];
  int        vd_ready_mode = READY_ALWAYS;
  int        tx_ready_mode = READY_ALWAYS;
  bit        rst_core_prev = 1'b1;
  longint    rst_fall_cycle = -100;
  longint    rst_rise_cycle = -100;
  bit        in_core_reset = 1'b0;
  bit        reset_cleared = 1'b0;
  longint    ready_rise_cycle = 0;
  bit        vd_prev_valid [2];
  bit        vd_prev_ready [2];
  bit [31:0] vd_prev_data [2];
  bit        tx_prev_valid = 1'b0;
  bit        tx_prev_ready = 1'b0;
  bit [63:0] tx_prev_data = 64'd0;

  int        ahb_phase = 0;   // 0 idle, 1 address, 2 data
  real       ahb_address_time = 0.0;
  real       core_rise_time = 0.0;
  bit        file_used [2048];

  // BENCH ROUTINES

  // Kept in a class so that Verilator compiles each routine once instead of inlining it at every call
  class bench;

    // RUN CONTROL

    static function automatic void fail(string why);
      errors++;
      if (chained) $display("BENCH FAIL %s: %s (core cycle %0d)", test_name, why, cycle);
      else $display("BENCH FAIL %s (core cycle %0d)", why, cycle);
      if (errors >= 20) begin
        $display("BENCH FAIL stopping after %0d errors", errors);
        $finish;
      end
    endfunction

    static function automatic void note(string what);
      $display("CHECK %s", what);
    endfunction

    // RANDOM NUMBERS

    static function automatic int random_below(int n);
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 7);
      rng = rng ^ (rng << 17);
      if (n <= 0) return 0;
      return int'(rng[62:32]) % n;
    endfunction

    static function automatic bit roll(int percent);
      return random_below(100) < percent;
    endfunction

    // CONFIGURATION MIRROR

    static function automatic void cfg_defaults();
      cfg_rx_enable    = 1;
      cfg_cmd_psn      = 0;
      cfg_reorder_init = 78;
      cfg_reorder_min  = 8;
      cfg_reorder_max  = 800;
      cfg_nak_retry    = 156;
      cfg_nak_pace     = 39;
      cfg_ack_count    = 4;
      cfg_ack_age      = 16;
    endfunction

    static function automatic void cfg_note_write(bit [7:0] addr, bit [31:0] data);
      case (addr)
        REG_CTRL:         cfg_rx_enable    = int'(data[0]);
        REG_CMD_PSN:      cfg_cmd_psn      = int'(data[23:0]);
        REG_REORDER_INIT: cfg_reorder_init = int'(data[12:0]);
        REG_REORDER_MIN:  cfg_reorder_min  = int'(data[12:0]);
        REG_REORDER_MAX:  cfg_reorder_max  = int'(data[12:0]);
        REG_NAK_RETRY:    cfg_nak_retry    = int'(data[12:0]);
        REG_NAK_PACE:     cfg_nak_pace     = int'(data[15:0]);
        REG_ACK_COUNT:    cfg_ack_count    = int'(data[3:0]);
        REG_ACK_AGE:      cfg_ack_age      = int'(data[15:0]);
        default: ;
      endcase
    endfunction

    // CONNECTION MODEL

    static function automatic bit psn_after(bit [23:0] later, bit [23:0] earlier);
      bit [23:0] d;
      d = later - earlier;
      return d != 24'd0 && !d[23];
    endfunction

    static function automatic longint history_key(int conn, bit [23:0] psn);
      return (longint'(ctx_generation[conn]) << 35) | (longint'(conn) << 24) | longint'(psn);
    endfunction

    // Every expected PSN a connection has held, flagged when a gap was open at it
    static function automatic void history_note(int conn);
      longint   key;
      bit [7:0] flags;
      key = history_key(conn, ctx_epsn[conn]);
      flags = history.exists(key) ? history[key] : 8'd0;
      flags[0] = 1'b1;
      if (ctx_gap[conn]) flags[1] = 1'b1;
      history[key] = flags;
    endfunction

    static function automatic void model_clear(int conn);
      ctx_open[conn] = 1'b0;
      ctx_epsn[conn] = 24'd0;
      ctx_count[conn] = 0;
      for (int i = 0; i < 4; i++) begin
        ctx_start[conn][i] = 0;
        ctx_end[conn][i] = 0;
      end
      ctx_gap[conn] = 1'b0;
      ctx_nak_sent[conn] = 1'b0;
      ctx_reorder[conn] = 0;
      ctx_gap_start[conn] = 16'd0;
    endfunction

    static function automatic void model_open(int conn, bit [23:0] psn, int port);
      model_clear(conn);
      ctx_generation[conn]++;
      ctx_open[conn] = 1'b1;
      ctx_closing[conn] = 1'b0;
      ctx_epsn[conn] = psn;
      ctx_reorder[conn] = cfg_reorder_init;
      ctx_exact[conn] = 1'b1;
      ctx_port[conn] = port;
      pace_sent[conn] = 1'b0;
      req_list[conn].delete();
      ack_seen[conn] = 1'b0;
      history_note(conn);
      if (!ctx_listed[conn]) begin
        open_list.push_back(conn);
        ctx_listed[conn] = 1'b1;
      end
    endfunction

    static function automatic void model_close_start(int conn);
      model_clear(conn);
      ctx_closing[conn] = 1'b1;
      req_list[conn].delete();
    endfunction

    static function automatic void model_close_done(int conn);
      ctx_closing[conn] = 1'b0;
      ctx_generation[conn]++;
      pace_sent[conn] = 1'b0;
      ack_seen[conn] = 1'b0;
    endfunction

    static function automatic void model_fill(int conn, bit [15:0] arrival);
      bit [15:0] elapsed;
      int        fill;
      int        updated;
      elapsed = arrival - ctx_gap_start[conn];
      fill = int'(elapsed);
      if (fill > 8191) fill = 8191;

      // an arrival in a tick before the gap's start fills it at once
      if (elapsed[15]) fill = 0;
      updated = ctx_reorder[conn] + ((fill - ctx_reorder[conn]) >>> 3);
      if (updated < cfg_reorder_min) updated = cfg_reorder_min;
      if (updated > cfg_reorder_max) updated = cfg_reorder_max;
      ctx_reorder[conn] = updated;
    endfunction

    static function automatic void model_advance(int conn, bit [15:0] arrival);
      bit absorbed;
      bit had_nak;
      int step;
      absorbed = ctx_count[conn] > 0 && ctx_start[conn][0] == 1;
      had_nak = ctx_nak_sent[conn];
      step = absorbed ? ctx_end[conn][0] + 1 : 1;
      if (absorbed) begin
        for (int i = 0; i < 3; i++) begin
          ctx_start[conn][i] = ctx_start[conn][i + 1];
          ctx_end[conn][i] = ctx_end[conn][i + 1];
        end
        ctx_start[conn][3] = 0;
        ctx_end[conn][3] = 0;
        ctx_count[conn]--;
      end
      for (int i = 0; i < ctx_count[conn]; i++) begin
        ctx_start[conn][i] -= step;
        ctx_end[conn][i] -= step;
      end
      ctx_epsn[conn] = ctx_epsn[conn] + 24'(step);

      if (ctx_gap[conn]) begin
        if (ctx_count[conn] == 0) begin
          ctx_gap[conn] = 1'b0;
          ctx_nak_sent[conn] = 1'b0;
          if (!had_nak) model_fill(conn, arrival);
        end else if (absorbed) begin
          ctx_gap_start[conn] = arrival;
          ctx_nak_sent[conn] = 1'b0;
        end
      end
    endfunction

    static function automatic bit [1:0] model_insert(int conn, int offset, bit [15:0] arrival);
      int count;
      int slot;
      count = ctx_count[conn];
      for (int i = 0; i < count; i++) begin
        if (offset >= ctx_start[conn][i] && offset <= ctx_end[conn][i]) return KIND_DUPLICATE;
      end

      for (int i = 0; i < count; i++) begin
        if (offset == ctx_end[conn][i] + 1) begin
          if (i + 1 < count && offset == ctx_start[conn][i + 1] - 1) begin
            ctx_end[conn][i] = ctx_end[conn][i + 1];
            for (int j = i + 1; j < 3; j++) begin
              ctx_start[conn][j] = ctx_start[conn][j + 1];
              ctx_end[conn][j] = ctx_end[conn][j + 1];
            end
            ctx_start[conn][3] = 0;
            ctx_end[conn][3] = 0;
            ctx_count[conn] = count - 1;
          end else begin
            ctx_end[conn][i] = offset;
          end
          return KIND_OUTOFORDER;
        end
        if (offset == ctx_start[conn][i] - 1) begin
          ctx_start[conn][i] = offset;
          return KIND_OUTOFORDER;
        end
      end

      if (count == 4) return KIND_DROP;

      slot = 0;
      for (int i = 0; i < count; i++) begin
        if (ctx_end[conn][i] < offset) slot = i + 1;
      end
      for (int j = 3; j > slot; j--) begin
        ctx_start[conn][j] = ctx_start[conn][j - 1];
        ctx_end[conn][j] = ctx_end[conn][j - 1];
      end
      ctx_start[conn][slot] = offset;
      ctx_end[conn][slot] = offset;
      ctx_count[conn] = count + 1;
      if (count == 0 && !ctx_gap[conn]) begin
        ctx_gap[conn] = 1'b1;
        ctx_nak_sent[conn] = 1'b0;
        ctx_gap_start[conn] = arrival;
      end
      return KIND_OUTOFORDER;
    endfunction

    // Applies one header and returns the verdict without its miss bit
    static function automatic bit [31:0] model_header(int conn, bit [23:0] psn, bit rc, bit ack_req, bit [15:0] arrival);
      bit [23:0] offset;
      bit [1:0]  kind;
      offset = psn - ctx_epsn[conn];
      if (!ctx_open[conn] || !rc) begin
        kind = KIND_DROP;
      end else if (offset[23]) begin
        kind = KIND_DUPLICATE;
      end else if (offset == 24'd0) begin
        kind = KIND_INORDER;
        model_advance(conn, arrival);
      end else if (offset < 24'd4096) begin
        kind = model_insert(conn, int'(offset), arrival);
      end else begin
        kind = KIND_DROP;
        if (!ctx_gap[conn]) begin
          ctx_gap[conn] = 1'b1;
          ctx_nak_sent[conn] = 1'b0;
          ctx_gap_start[conn] = arrival;
        end
      end
      if (ctx_open[conn]) history_note(conn);
      return {1'b0, 3'(ctx_count[conn]), ack_req, ctx_gap[conn], kind, psn};
    endfunction

    static function automatic bit model_due(int conn, bit [15:0] now);
      bit [15:0] age;
      int        limit;
      age = now - ctx_gap_start[conn];
      limit = ctx_nak_sent[conn] ? cfg_nak_retry : ctx_reorder[conn];
      return ctx_open[conn] && ctx_gap[conn] && int'(age) >= limit;
    endfunction

    static function automatic void model_expire(int conn, bit [15:0] now);
      if (!ctx_nak_sent[conn]) begin
        ctx_reorder[conn] = ctx_reorder[conn] * 2;
        if (ctx_reorder[conn] > cfg_reorder_max) ctx_reorder[conn] = cfg_reorder_max;
      end
      ctx_nak_sent[conn] = 1'b1;
      ctx_gap_start[conn] = now;
    endfunction

    static function automatic bit pace_pass(int conn, bit [15:0] now);
      bit [14:0] since;
      since = now[14:0] - pace_last[conn];
      return !pace_sent[conn] || int'(since) >= cfg_nak_pace;
    endfunction

    static function automatic bit [127:0] model_interval(int conn);
      bit [127:0] word;
      word = '0;
      if (!ctx_open[conn]) return word;
      word[127] = 1'b1;
      word[126:103] = ctx_epsn[conn];
      word[102:100] = 3'(ctx_count[conn]);
      for (int i = 0; i < 4; i++) begin
        if (i < ctx_count[conn]) begin
          word[24 * i +: 12] = 12'(ctx_start[conn][i]);
          word[24 * i + 12 +: 12] = 12'(ctx_end[conn][i]);
        end
      end
      return word;
    endfunction

    static function automatic bit [31:0] model_timer(int conn);
      if (!ctx_open[conn]) return 32'd0;
      return {ctx_gap[conn], ctx_nak_sent[conn], 1'b0, 13'(ctx_reorder[conn]), ctx_gap_start[conn]};
    endfunction

    // SENDER

    static function automatic longint retransmit_key(int conn, bit [23:0] psn);
      return (longint'(conn) << 24) | longint'(psn);
    endfunction

    static function automatic void sender_reset(int conn, bit [23:0] psn);
      sender_next[conn] = psn;
      sender_held[conn] = 1'b0;
      sender_held_psn[conn] = 24'd0;
      sender_held_wait[conn] = 0;
    endfunction

    static function automatic bit psn_missing(int conn, bit [23:0] psn);
      bit [23:0] offset;
      offset = psn - ctx_epsn[conn];
      if (offset[23]) return 1'b0;
      for (int i = 0; i < ctx_count[conn]; i++) begin
        if (int'(offset) >= ctx_start[conn][i] && int'(offset) <= ctx_end[conn][i]) return 1'b0;
      end
      return 1'b1;
    endfunction

    static function automatic void purge_retransmits(int conn);
      retransmit_t kept [$];
      for (int p = 0; p < 2; p++) begin
        kept.delete();
        foreach (retransmit_queue[p][i]) begin
          if (int'(retransmit_queue[p][i].conn) == conn) retransmit_pending.delete(retransmit_key(conn, retransmit_queue[p][i].psn));
          else kept.push_back(retransmit_queue[p][i]);
        end
        retransmit_queue[p] = kept;
      end
    endfunction

    static function automatic bit gen_header(int port, output header_t h);
      int    conn;
      int    count;
      retransmit_t entry;
      h = '0;
      h.opcode = OPCODE_RC;
      h.miss = MISS_POLICY;
      if (gen_offer_percent < 100 && !roll(gen_offer_percent)) return 1'b0;

      while (retransmit_queue[port].size() > 0) begin
        entry = retransmit_queue[port].pop_front();
        if (sender_paused[entry.conn] || !ctx_open[entry.conn] || !psn_missing(int'(entry.conn), entry.psn)) begin
          retransmit_pending.delete(retransmit_key(int'(entry.conn), entry.psn));
          continue;
        end
        if (roll(gen_loss_percent)) begin
          retransmit_pending.delete(retransmit_key(int'(entry.conn), entry.psn));
          return 1'b0;
        end
        h.conn = entry.conn;
        h.psn = entry.psn;
        h.ack_req = roll(gen_ack_percent);
        return 1'b1;
      end

      if (gen_new && gen_closed_percent > 0 && closed_conns[port].size() > 0 && roll(gen_closed_percent)) begin
        h.conn = 11'(closed_conns[port][random_below(closed_conns[port].size())]);
        h.psn = 24'(random_below(1 << 24));
        h.ack_req = roll(50);
        return 1'b1;
      end

      count = port_conns[port].size();
      if (count == 0) return 1'b0;
      if (gen_mode == GEN_CYCLE) begin
        conn = port_conns[port][gen_next_index[port]];
        gen_next_index[port] = (gen_next_index[port] + 1) % count;
      end else begin
        conn = port_conns[port][random_below(count)];
      end
      if (sender_paused[conn]) return 1'b0;
      h.conn = 11'(conn);
      h.ack_req = roll(gen_ack_percent);

      if (gen_mode == GEN_DUPLICATES) begin
        h.psn = ctx_epsn[conn] - 24'd1 - 24'(random_below(8));
        return 1'b1;
      end

      if (gen_new && gen_non_rc_percent > 0 && roll(gen_non_rc_percent)) begin
        h.opcode = 8'h20 + 8'(random_below(224));
        h.psn = sender_next[conn];
        return 1'b1;
      end

      if (sender_held[conn] && (sender_held_wait[conn] <= 0 || !gen_new)) begin
        h.psn = sender_held_psn[conn];
        sender_held[conn] = 1'b0;
        return 1'b1;
      end
      if (sender_held[conn]) sender_held_wait[conn]--;
      if (!gen_new) return 1'b0;

      if (gen_duplicate_percent > 0 && roll(gen_duplicate_percent)) begin
        h.psn = sender_next[conn] - 24'd1 - 24'(random_below(4));
        return 1'b1;
      end

      if (int'(24'(sender_next[conn] - ctx_epsn[conn])) >= gen_window) return 1'b0;

      if (!sender_held[conn] && roll(gen_swap_percent)) begin
        sender_held[conn] = 1'b1;
        sender_held_psn[conn] = sender_next[conn];
        sender_held_wait[conn] = random_below(3);
        h.psn = sender_next[conn] + 24'd1;
        sender_next[conn] = sender_next[conn] + 24'd2;
        return 1'b1;
      end

      if (roll(gen_loss_percent)) sender_next[conn] = sender_next[conn] + 24'd1;
      h.psn = sender_next[conn];
      sender_next[conn] = sender_next[conn] + 24'd1;
      return 1'b1;
    endfunction

    // SCOREBOARD

    static function automatic void zero_counts();
      count_accepted[0] = 0;
      count_accepted[1] = 0;
      count_verdicts[0] = 0;
      count_verdicts[1] = 0;
      for (int k = 0; k < 4; k++) count_kind[k] = 0;
      count_miss = 0;
      count_nak = 0;
      count_ack = 0;
    endfunction

    static function automatic void model_core_reset();
      for (int c = 0; c < 2048; c++) begin
        model_clear(c);
        ctx_closing[c] = 1'b0;
        ctx_generation[c]++;
        ctx_pending[c] = 0;
        ctx_touched[c] = 1'b0;
        ctx_listed[c] = 1'b0;
        pace_sent[c] = 1'b0;
        req_list[c].delete();
        ack_seen[c] = 1'b0;
        sender_paused[c] = 1'b0;
        sender_reset(c, 24'd0);
      end
      open_list.delete();
      for (int p = 0; p < 2; p++) begin
        vd_expect[p].delete();
        retransmit_queue[p].delete();
      end
      retransmit_pending.delete();
      stamp_valid = 1'b0;
      cfg_defaults();
      zero_counts();
    endfunction

    static function automatic void accept_header(int port, header_t h, bit [31:0] arrival_ns);
      expect_t   e;
      bit [31:0] verdict;
      int        conn;
      bit        rc;
      conn = int'(h.conn);
      rc = h.opcode[7:5] == 3'b000;
      if (time_step_ns != 0) ctx_exact[conn] = 1'b0;
      verdict = model_header(conn, h.psn, rc, h.ack_req, arrival_ns[22:7]);

      if (h.want_valid && (verdict[25:24] != h.want_kind || verdict[30:28] != h.want_ranges ||
                           verdict[26] != h.want_gap))
        fail($sformatf("bench model gives kind %0d ranges %0d gap %0d for conn %0d psn %06h, expectation is %0d %0d %0d",
                       verdict[25:24], verdict[30:28], verdict[26], conn, h.psn,
                       h.want_kind, h.want_ranges, h.want_gap));

      e = '0;
      e.data = verdict;
      e.mask = 32'h7FFF_FFFF;
      e.conn = h.conn;
      e.accepted = 64'(cycle);
      e.want_valid = h.want_valid;
      e.want_kind = h.want_kind;
      e.want_ranges = h.want_ranges;
      e.want_gap = h.want_gap;
      case (h.miss)
        MISS_HIT: e.mask[31] = 1'b1;
        MISS_MISS: begin
          e.mask[31] = 1'b1;
          e.data[31] = 1'b1;
        end
        MISS_POLICY: begin
          if (ctx_touched[conn] && ctx_open[conn] && miss_policy == POLICY_RESIDENT) e.mask[31] = 1'b1;
          if (ctx_touched[conn] && ctx_open[conn] && miss_policy == POLICY_THRASH) begin
            e.mask[31] = 1'b1;
            e.data[31] = 1'b1;
          end
        end
        default: ;
      endcase
      ctx_touched[conn] = 1'b1;
      vd_expect[port].push_back(e);
      ctx_pending[conn]++;
      count_accepted[port]++;

      if (h.ack_req && ctx_open[conn] && verdict[25:24] != KIND_DROP) req_list[conn].push_back(h.psn);
      retransmit_pending.delete(retransmit_key(conn, h.psn));
    endfunction

    static function automatic void take_verdict(int port, bit [31:0] got);
      expect_t   e;
      bit [31:0] diff;
      if (vd_expect[port].size() == 0) begin
        fail($sformatf("verdict %08h on port %0d with no header outstanding", got, port));
        return;
      end
      e = vd_expect[port].pop_front();
      diff = (got ^ e.data) & e.mask;
      if (diff != 32'd0)
        fail($sformatf("port %0d conn %0d psn %06h: verdict %08h, expected %08h under mask %08h",
                       port, e.conn, e.data[23:0], got, e.data, e.mask));
      if (e.want_valid && (got[25:24] != e.want_kind || got[30:28] != e.want_ranges || got[26] != e.want_gap))
        fail($sformatf("port %0d conn %0d psn %06h: kind %0d ranges %0d gap %0d, vector gives %0d %0d %0d",
                       port, e.conn, got[23:0], got[25:24], got[30:28], got[26],
                       e.want_kind, e.want_ranges, e.want_gap));
      ctx_pending[e.conn]--;
      count_verdicts[port]++;
      total_verdicts++;
      count_kind[got[25:24]]++;
      if (got[31]) count_miss++;
      if (measure_latency && cycle - longint'(e.accepted) > max_latency) max_latency = cycle - longint'(e.accepted);
    endfunction

    static function automatic void nak_retransmit(int conn, bit [23:0] psn);
      bit [23:0] next;
      int        port;
      if (gen_loss_percent == 0 || !ctx_open[conn] || sender_paused[conn]) return;
      port = ctx_port[conn];
      next = psn;
      for (int i = 0; i < 64 && next != sender_next[conn]; i++) begin
        if (psn_missing(conn, next) && !(sender_held[conn] && sender_held_psn[conn] == next) &&
            !retransmit_pending.exists(retransmit_key(conn, next))) begin
          retransmit_queue[port].push_back({11'(conn), next});
          retransmit_pending[retransmit_key(conn, next)] = 1'b1;
        end
        next = next + 24'd1;
      end
    endfunction

    static function automatic void take_descriptor(bit [63:0] d);
      bit [23:0] psn;
      int        conn;
      bit        nak;
      bit        immediate;
      bit [7:0]  merged;
      bit [15:0] stamp;
      bit [15:0] since;
      bit [23:0] point;
      longint    key;
      descriptor_t     entry;
      bit [23:0] kept [$];
      psn = d[23:0];
      conn = int'(d[34:24]);
      nak = d[35];
      immediate = d[36];
      merged = d[44:37];
      stamp = d[60:45];
      point = nak ? psn : psn + 24'd1;

      if (d[63:61] != 3'd0) fail($sformatf("descriptor %016h has reserved bits set", d));
      if (nak && (merged != 8'd1 || immediate)) fail($sformatf("NAK descriptor %016h: merged %0d immediate %0d", d, merged, immediate));
      if (!nak && merged == 8'd0) fail($sformatf("ACK descriptor %016h merges no event", d));

      since = 16'(time_ns[22:7]) - stamp;
      if (since[15]) fail($sformatf("descriptor %016h stamp %0d is ahead of the time input", d, stamp));
      if (stamp_valid && ((stamp - stamp_last) & 16'h8000) != 16'd0)
        fail($sformatf("descriptor %016h stamp %0d is older than the one before it (%0d)", d, stamp, stamp_last));
      stamp_valid = 1'b1;
      stamp_last = stamp;

      if (!ctx_open[conn] && !ctx_closing[conn]) begin
        fail($sformatf("descriptor %016h for closed connection %0d", d, conn));
      end else begin
        key = history_key(conn, point);
        if (!history.exists(key) || (nak && !history[key][1]))
          fail($sformatf("%s descriptor %016h: conn %0d never had expected PSN %06h%s", nak ? "NAK" : "ACK", d,
                         conn, point, nak ? " with a gap open" : ""));
        if (!nak) begin
          if (ack_seen[conn] && psn_after(ack_last[conn], psn))
            fail($sformatf("ACK descriptor %016h for conn %0d goes back from %06h", d, conn, ack_last[conn]));
          ack_seen[conn] = 1'b1;
          ack_last[conn] = psn;
        end
        if (req_list[conn].size() > 0) begin
          kept.delete();
          foreach (req_list[conn][i]) if (!psn_after(point, req_list[conn][i])) kept.push_back(req_list[conn][i]);
          req_list[conn] = kept;
        end
      end

      if (nak) count_nak++;
      else count_ack++;
      total_descs++;
      entry.data = d;
      entry.cycle = 64'(cycle);
      descriptor_log.push_back(entry);
      if (nak) nak_retransmit(conn, psn);
    endfunction

    // READY PATTERNS

    static function automatic bit ready_pattern(int mode, int phase);
      case (mode)
        READY_ALWAYS: return 1'b1;
        READY_TOGGLE: return cycle[0] ^ phase[0];
        READY_RANDOM: return random_below(2) == 1;
        default:      return 1'b0;
      endcase
    endfunction

    // AHB MASTER

    // Starts in the cycle after the fabric edge that the caller has just passed
    static task automatic ahb_now(input bit write, input bit [7:0] addr, input bit [31:0] wdata, input bit [2:0] size,
                                  output bit [31:0] rdata, output bit error, output int waits, output bit aborted);
      bit first_error;
      aborted = 1'b0;
      error = 1'b0;
      rdata = 32'd0;
      waits = 0;
      first_error = 1'b0;
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= addr;
      ahb_hwrite <= write;
      ahb_hsize <= size;
      ahb_phase = 1;
      forever begin
        @(posedge clk_fabric);
        if (!rst_fabric_n) begin
          aborted = 1'b1;
          break;
        end
        if (ahb_hreadyout) break;
        waits++;
        if (waits > 4000) begin
          fail($sformatf("AHB address phase at %02h never accepted", addr));
          aborted = 1'b1;
          break;
        end
      end
      ahb_address_time = $realtime;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 1'b0;
      ahb_hwdata <= wdata;
      if (aborted) begin
        ahb_phase = 0;
        return;
      end

      ahb_phase = 2;
      forever begin
        @(posedge clk_fabric);
        if (!rst_fabric_n) begin
          aborted = 1'b1;
          break;
        end
        if (ahb_hreadyout) break;
        if (ahb_hresp) first_error = 1'b1;
        waits++;
        if (waits > 4000) begin
          fail($sformatf("AHB access at %02h never completed", addr));
          aborted = 1'b1;
          break;
        end
      end
      ahb_phase = 0;
      if (aborted) return;
      rdata = ahb_hrdata;
      error = ahb_hresp;
      if (error && !first_error) fail($sformatf("AHB ERROR at %02h without its first cycle", addr));
      if (!error && first_error) fail($sformatf("AHB access at %02h showed ERROR in a wait state and then OKAY", addr));
    endtask

    static task automatic ahb_access(input bit write, input bit [7:0] addr, input bit [31:0] wdata, input bit [2:0] size,
                                     output bit [31:0] rdata, output bit error);
      int waits;
      bit aborted;
      @(posedge clk_fabric);
      ahb_now(write, addr, wdata, size, rdata, error, waits, aborted);
      if (aborted) fail($sformatf("AHB access at %02h aborted", addr));
    endtask

    static task automatic reg_read(input bit [7:0] addr, output bit [31:0] data);
      bit error;
      ahb_access(1'b0, addr, 32'd0, 3'b010, data, error);
      if (error) fail($sformatf("read of %02h got ERROR", addr));
    endtask

    static task automatic reg_write(input bit [7:0] addr, input bit [31:0] data);
      bit [31:0] unused;
      bit        error;
      ahb_access(1'b1, addr, data, 3'b010, unused, error);
      if (error) fail($sformatf("write of %08h to %02h got ERROR", data, addr));
      else cfg_note_write(addr, data);
    endtask

    static task automatic reg_expect(input bit [7:0] addr, input bit [31:0] want, input string what);
      bit [31:0] data;
      reg_read(addr, data);
      if (data != want) fail($sformatf("%s: register %02h reads %08h, expected %08h", what, addr, data, want));
    endtask

    // COMMANDS

    static task automatic wait_cmd_idle();
      bit [31:0] status;
      for (int i = 0; i < 400; i++) begin
        reg_read(REG_STATUS, status);
        if (!status[1]) return;
      end
      fail("STATUS.cmd_busy stays set");
    endtask

    // CMD written while busy gets ERROR with no effect, so a refused write is repeated
    static task automatic cmd_start(int op, int conn);
      bit [31:0] unused;
      bit        error;
      for (int i = 0; i < 400; i++) begin
        ahb_access(1'b1, REG_CMD, {14'd0, 2'(op), 5'd0, 11'(conn)}, 3'b010, unused, error);
        if (!error) return;
      end
      fail($sformatf("CMD op %0d for conn %0d refused 400 times", op, conn));
    endtask

    static task automatic open_conn(int conn, bit [23:0] psn, int port);
      if (int'(psn) != cfg_cmd_psn) begin
        wait_cmd_idle();
        reg_write(REG_CMD_PSN, {8'd0, psn});
      end
      cmd_start(OP_OPEN, conn);
      model_open(conn, psn, port);
      sender_reset(conn, psn);
    endtask

    static task automatic close_conn(int conn);
      cmd_start(OP_CLOSE, conn);
      model_close_start(conn);
      wait_cmd_idle();
      model_close_done(conn);
      sender_reset(conn, 24'd0);
    endtask

    static task automatic query_conn(int conn, output bit [127:0] interval, output bit [31:0] timer);
      bit [31:0] word;
      wait_cmd_idle();
      cmd_start(OP_QUERY, conn);
      wait_cmd_idle();
      for (int i = 0; i < 4; i++) begin
        reg_read(REG_QUERY_INTERVAL0 + 8'(4 * i), word);
        interval[32 * i +: 32] = word;
      end
      reg_read(REG_QUERY_TIMER, timer);
    endtask

    // Compares the live context with the model, and the full timer word only where the model holds it exactly
    static task automatic query_check(int conn, bit full_timer);
      bit [127:0] interval;
      bit [31:0]  timer;
      bit [31:0]  mask;
      query_conn(conn, interval, timer);
      if (interval != model_interval(conn))
        fail($sformatf("query conn %0d: interval word %032h, expected %032h", conn, interval, model_interval(conn)));
      mask = (full_timer && ctx_exact[conn]) ? 32'hFFFF_FFFF : 32'h8000_0000;
      if (((timer ^ model_timer(conn)) & mask) != 32'd0)
        fail($sformatf("query conn %0d: timer word %08h, expected %08h under mask %08h", conn, timer, model_timer(conn), mask));
    endtask

    static task automatic reorder_check(int conn, int value);
      bit [127:0] interval;
      bit [31:0]  timer;
      if (ctx_reorder[conn] != value) fail($sformatf("bench model holds reorder %0d for conn %0d, expected %0d", ctx_reorder[conn], conn, value));
      query_conn(conn, interval, timer);
      if (int'(timer[28:16]) != value) fail($sformatf("conn %0d: QUERY_TIMER reorder %0d, expected %0d", conn, timer[28:16], value));
      if (((timer ^ model_timer(conn)) & 32'hC000_FFFF) != 32'd0)
        fail($sformatf("conn %0d: QUERY_TIMER %08h, expected %08h", conn, timer, model_timer(conn)));
    endtask

    // TIME

    static function automatic int cur_tick();
      return int'(time_ns[22:7]);
    endfunction

    static task automatic goto_tick(int tick);
      int delta;
      @(negedge clk_core);
      delta = (tick - cur_tick()) & 32'hFFFF;
      time_jump_ns = longint'(delta) * 128;
      repeat (6) @(posedge clk_core);
    endtask

    // Holds the time at one tick, then checks the NAKs of that window against the model's expiries
    static task automatic tick_window(int tick, int cycles);
      int        mark;
      bit [15:0] now;
      int        want [int];
      int        seen [int];
      int        conn;
      descriptor_t     entry;
      mark = descriptor_log.size();
      goto_tick(tick);
      now = 16'(tick);
      repeat (cycles) @(posedge clk_core);

      foreach (open_list[i]) begin
        conn = open_list[i];
        if (!ctx_open[conn] || !ctx_exact[conn]) continue;
        want[conn] = 0;
        seen[conn] = 0;
        if (model_due(conn, now)) begin
          if (pace_pass(conn, now)) begin
            want[conn] = 1;
            pace_sent[conn] = 1'b1;
            pace_last[conn] = now[14:0];
          end
          model_expire(conn, now);
        end
      end

      for (int i = mark; i < descriptor_log.size(); i++) begin
        entry = descriptor_log[i];
        conn = int'(entry.data[34:24]);
        if (!entry.data[35] || !want.exists(conn)) continue;
        if (entry.data[23:0] != ctx_epsn[conn])
          fail($sformatf("NAK for conn %0d carries %06h, expected PSN is %06h", conn, entry.data[23:0], ctx_epsn[conn]));
        seen[conn]++;
      end
      foreach (want[c]) begin
        if (seen[c] != want[c])
          fail($sformatf("conn %0d: %0d NAK descriptors in the window at tick %0d, expected %0d", c, seen[c], tick, want[c]));
      end
    endtask

    // TRAFFIC ROUTINES

    static function automatic header_t make_header(int conn, bit [23:0] psn, bit ack_req);
      header_t h;
      h = '0;
      h.conn = 11'(conn);
      h.psn = psn;
      h.opcode = OPCODE_RC;
      h.ack_req = ack_req;
      h.miss = MISS_POLICY;
      return h;
    endfunction

    static function automatic header_t with_want(header_t h, bit [1:0] kind, int ranges, bit gap);
      h.want_valid = 1'b1;
      h.want_kind = kind;
      h.want_ranges = 3'(ranges);
      h.want_gap = gap;
      return h;
    endfunction

    // Directed header with the verdict worked out by hand
    static function automatic void expect_header(int conn, bit [23:0] psn, bit ack_req, bit [1:0] kind, int ranges, bit gap);
      rx_queue[ctx_port[conn]].push_back(with_want(make_header(conn, psn, ack_req), kind, ranges, gap));
    endfunction

    static function automatic void push_header(int conn, bit [23:0] psn, bit ack_req);
      rx_queue[ctx_port[conn]].push_back(make_header(conn, psn, ack_req));
    endfunction

    static function automatic bit traffic_busy();
      return rx_queue[0].size() > 0 || rx_queue[1].size() > 0 || rx_holding[0] || rx_holding[1] ||
             vd_expect[0].size() > 0 || vd_expect[1].size() > 0;
    endfunction

    static task automatic wait_drain(int limit);
      int waited;
      waited = 0;
      while (traffic_busy() && waited < limit) begin
        @(posedge clk_core);
        waited++;
      end
      if (traffic_busy()) fail($sformatf("headers or verdicts still outstanding after %0d cycles", limit));
      repeat (2) @(posedge clk_core);
    endtask

    static task automatic wait_conn_idle(int conn, int limit);
      int waited;
      int port;
      port = ctx_port[conn];
      waited = 0;
      while ((ctx_pending[conn] != 0 || rx_queue[port].size() > 0 || (rx_holding[port] && int'(rx_cur[port].conn) == conn)) &&
             waited < limit) begin
        @(posedge clk_core);
        waited++;
      end
      if (ctx_pending[conn] != 0) fail($sformatf("conn %0d: verdicts still missing after %0d cycles", conn, limit));
    endtask

    static task automatic send_wait(int conn, bit [23:0] psn, bit ack_req);
      push_header(conn, psn, ack_req);
      wait_drain(2000);
    endtask

    static task automatic wait_tx_idle();
      int quiet;
      quiet = 0;
      for (int i = 0; i < 40000 && quiet < 64; i++) begin
        @(posedge clk_core);
        quiet = tx_valid ? 0 : quiet + 1;
      end
      if (quiet < 64) fail("descriptor port never went idle");
    endtask

    static task automatic wait_ready(int limit);
      int waited;
      waited = 0;
      while (!(rx0_ready && rx1_ready) && waited < limit) begin
        @(posedge clk_core);
        waited++;
      end
      if (!(rx0_ready && rx1_ready)) fail($sformatf("rx ready still low %0d cycles on", limit));
    endtask

    static task automatic clear_counters();
      reg_write(REG_CTRL, {30'd0, 1'b1, 1'(cfg_rx_enable)});
      zero_counts();
    endtask

    static task automatic check_counters(bit miss_exact, bit owed_zero);
      bit [31:0] value;
      wait_tx_idle();
      reg_expect(REG_CNT_HEADERS, 32'(count_accepted[0] + count_accepted[1]), "CNT_HEADERS");
      reg_expect(REG_CNT_INORDER, 32'(count_kind[0]), "CNT_INORDER");
      reg_expect(REG_CNT_OUTOFORDER, 32'(count_kind[1]), "CNT_OUTOFORDER");
      reg_expect(REG_CNT_DUPLICATE, 32'(count_kind[2]), "CNT_DUPLICATE");
      reg_expect(REG_CNT_DROP, 32'(count_kind[3]), "CNT_DROP");
      reg_expect(REG_CNT_NAK, 32'(count_nak), "CNT_NAK");
      reg_expect(REG_CNT_ACK, 32'(count_ack), "CNT_ACK");
      reg_read(REG_CNT_MISS, value);
      if (miss_exact ? value != 32'(count_miss) : value < 32'(count_miss))
        fail($sformatf("CNT_MISS %0d against %0d verdicts with the miss bit", value, count_miss));
      if (owed_zero) reg_expect(REG_CNT_ACK_OWED, 32'd0, "CNT_ACK_OWED");
      note($sformatf("counters: %0d headers, %0d/%0d/%0d/%0d by kind, %0d NAK, %0d ACK, %0d misses",
                     count_accepted[0] + count_accepted[1], count_kind[0], count_kind[1], count_kind[2], count_kind[3],
                     count_nak, count_ack, value));
    endtask

    // Only PSNs already received in order can be acknowledged, so holes left open excuse the rest
    static task automatic check_ack_coverage();
      int conn;
      int missing;
      missing = 0;
      foreach (open_list[i]) begin
        conn = open_list[i];
        foreach (req_list[conn][j]) begin
          if (psn_after(ctx_epsn[conn], req_list[conn][j])) begin
            missing++;
            if (missing <= 5)
              fail($sformatf("conn %0d: AckReq PSN %06h never covered by an ACK or NAK (expected PSN %06h)",
                             conn, req_list[conn][j], ctx_epsn[conn]));
          end
        end
      end
      if (missing == 0) note("every AckReq PSN received in order is covered by a later ACK or NAK");
    endtask

    // Owed ACKs need a scanner pass, then the coalescing table needs ACK_AGE ticks
    static task automatic flush_acks();
      repeat (NAK_WINDOW) @(posedge clk_core);
      tick_window(cur_tick() + cfg_ack_age + 1, ACK_WINDOW);
      check_ack_coverage();
    endtask

    static task automatic finish_traffic(bit flush);
      gen_on[0] = 1'b0;
      gen_on[1] = 1'b0;
      wait_drain(20000);
      vd_ready_mode = READY_ALWAYS;
      tx_ready_mode = READY_ALWAYS;
      if (flush) flush_acks();
    endtask

    static function automatic bit sender_settled();
      int conn;
      if (retransmit_queue[0].size() > 0 || retransmit_queue[1].size() > 0) return 1'b0;
      for (int p = 0; p < 2; p++) begin
        foreach (port_conns[p][i]) begin
          conn = port_conns[p][i];
          if (ctx_open[conn] && (ctx_epsn[conn] != sender_next[conn] || sender_held[conn] || ctx_pending[conn] != 0)) return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Stops new PSNs and lets NAKs and retransmissions close every hole
    static task automatic drain_sender(int limit);
      int waited;
      int conn;
      gen_new = 1'b0;
      waited = 0;
      while (!sender_settled() && waited < limit) begin
        @(posedge clk_core);
        waited++;
      end
      if (!sender_settled()) begin
        for (int p = 0; p < 2; p++) begin
          foreach (port_conns[p][i]) begin
            conn = port_conns[p][i];
            if (ctx_open[conn] && (ctx_epsn[conn] != sender_next[conn] || sender_held[conn]))
              fail($sformatf("conn %0d not recovered: expected PSN %06h, sender at %06h, gap %0d",
                             conn, ctx_epsn[conn], sender_next[conn], ctx_gap[conn]));
          end
        end
      end else begin
        note($sformatf("every hole closed by NAK and retransmission %0d cycles after new PSNs stopped", waited));
      end
      gen_on[0] = 1'b0;
      gen_on[1] = 1'b0;
      gen_new = 1'b1;
      wait_drain(4000);
    endtask

    static function automatic void gen_quiet();
      gen_mode = GEN_RANDOM;
      gen_offer_percent = 100;
      gen_ack_percent = 0;
      gen_swap_percent = 0;
      gen_duplicate_percent = 0;
      gen_loss_percent = 0;
      gen_non_rc_percent = 0;
      gen_closed_percent = 0;
      gen_window = 64;
      gen_new = 1'b1;
    endfunction

    // Opens per_slice connections in every slice, alternating ports, with a few distinct initial PSNs
    static task automatic open_resident(int per_slice, int local_base, bit one_psn);
      bit [23:0] psns [4];
      int        conn;
      psns[0] = 24'h000100;
      psns[1] = 24'hFFFFF0;
      psns[2] = 24'h5A5A00;
      psns[3] = 24'h7FFFF8;
      port_conns[0].delete();
      port_conns[1].delete();
      for (int g = 0; g < 4; g++) begin
        for (int k = 0; k < per_slice; k++) begin
          for (int s = 0; s < 4; s++) begin
            if (one_psn ? g != 0 : (s + k) % 4 != g) continue;
            conn = s + 4 * (local_base + k);
            open_conn(conn, psns[g], k % 2);
            port_conns[k % 2].push_back(conn);
          end
        end
      end
      wait_cmd_idle();
    endtask

    static function automatic int count_descriptors(int conn, int kind, int mark);
      int n;
      n = 0;
      for (int i = mark; i < descriptor_log.size(); i++) begin
        if (int'(descriptor_log[i].data[34:24]) == conn && (kind < 0 || int'(descriptor_log[i].data[35]) == kind)) n++;
      end
      return n;
    endfunction

    static function automatic int last_descriptor(int conn, int mark);
      for (int i = descriptor_log.size() - 1; i >= mark; i--) begin
        if (int'(descriptor_log[i].data[34:24]) == conn) return i;
      end
      return -1;
    endfunction

    // Start a core reset pulse just before a fabric edge so that the fabric sees it
    static task automatic pulse_core_reset(int cycles);
      real until_fabric;
      for (int i = 0; i < 100; i++) begin
        @(posedge clk_core);
        until_fabric = last_fabric_edge + 2.5 - $realtime;
        if (until_fabric > 0.2 && until_fabric < period_ns - 0.2) break;
      end
      rst_core_n <= 1'b0;
      repeat (cycles) @(posedge clk_core);
      rst_core_n <= 1'b1;
      core_rise_time = $realtime;
    endtask

    // TEST WORKLOAD

    static task automatic run_workload();
      longint start_cycle;
      longint start_count;
      longint rate;
      watchdog_cycles = 60000;
      open_resident(8, 20, 1'b0);
      clear_counters();

      time_step_ns = 1;
      gen_quiet();
      gen_ack_percent = 6;
      gen_swap_percent = 6;
      gen_duplicate_percent = 1;
      miss_policy = POLICY_RESIDENT;
      gen_on[0] = 1'b1;
      gen_on[1] = 1'b1;
      repeat (200) @(posedge clk_core);
      start_cycle = cycle;
      start_count = count_accepted[0] + count_accepted[1];
      repeat (4000) @(posedge clk_core);
      rate = (count_accepted[0] + count_accepted[1] - start_count) * 1000 / (cycle - start_cycle);
      $display("FIGURE headers_per_kcycle %0d", rate);

      drain_sender(4000);
      finish_traffic(1'b1);
      check_counters(1'b1, 1'b0);
      for (int i = 0; i < 4; i++) query_check(port_conns[i % 2][i], 1'b0);
    endtask

    // TEST LATENCY

    static task automatic send_miss(int conn, bit [23:0] psn, bit ack_req, bit [1:0] miss);
      header_t h;
      h = make_header(conn, psn, ack_req);
      h.miss = miss;
      rx_queue[ctx_port[conn]].push_back(h);
      wait_drain(200);
    endtask

    static task automatic run_latency();
      int thrash [2][$];
      int conn;
      watchdog_cycles = 60000;
      time_step_ns = 0;

      // slice 0 on port 0 and slice 3 on port 1 get more connections than any cache size
      for (int k = 0; k < 28; k++) begin
        open_conn(4 * k, 24'h001000, 0);
        thrash[0].push_back(4 * k);
        open_conn(4 * k + 3, 24'h001000, 1);
        thrash[1].push_back(4 * k + 3);
      end
      for (int k = 0; k < 2; k++) begin
        open_conn(4 * k + 1, 24'h001000, k);
        open_conn(4 * k + 2, 24'h001000, 1 - k);
      end
      wait_cmd_idle();
      measure_latency = 1'b1;

      // hits, one header at a time
      for (int k = 0; k < 2; k++) begin
        for (int s = 1; s < 3; s++) begin
          conn = 4 * k + s;
          send_wait(conn, ctx_epsn[conn], 1'b0);
          for (int i = 0; i < 3; i++) send_miss(conn, ctx_epsn[conn], 1'b1, MISS_HIT);
          send_miss(conn, ctx_epsn[conn] + 24'd2, 1'b0, MISS_HIT);
          send_miss(conn, ctx_epsn[conn] - 24'd1, 1'b0, MISS_HIT);
        end
      end

      // misses: the second round over 28 connections of one slice misses under LRU
      for (int round = 0; round < 2; round++) begin
        for (int p = 0; p < 2; p++) begin
          foreach (thrash[p][i]) begin
            conn = thrash[p][i];
            send_miss(conn, ctx_epsn[conn], round == 1, (round == 1) ? MISS_MISS : MISS_ANY);
          end
        end
      end

      measure_latency = 1'b0;
      $display("FIGURE verdict_latency_cycles %0d", max_latency);
      if (max_latency > MAX_LATENCY) fail($sformatf("verdict latency %0d cycles against a limit of %0d", max_latency, MAX_LATENCY));
      else note($sformatf("largest uncontended latency %0d cycles", max_latency));
      finish_traffic(1'b1);
    endtask

    // TEST MISSES

    static task automatic run_misses();
      longint start_cycle;
      longint start_count;
      longint rate;
      int     conn;
      watchdog_cycles = 60000;

      // 26 connections for each port and slice, more than any accepted cache size
      port_conns[0].delete();
      port_conns[1].delete();
      for (int l = 0; l < 52; l++) begin
        for (int s = 0; s < 4; s++) begin
          conn = s + 4 * (l + 64);
          open_conn(conn, 24'h002000, l % 2);
          port_conns[l % 2].push_back(conn);
        end
      end
      wait_cmd_idle();
      clear_counters();

      time_step_ns = 1;
      gen_quiet();
      gen_mode = GEN_CYCLE;
      miss_policy = POLICY_THRASH;
      gen_on[0] = 1'b1;
      gen_on[1] = 1'b1;
      repeat (200) @(posedge clk_core);
      start_cycle = cycle;
      start_count = count_accepted[0] + count_accepted[1];
      repeat (3000) @(posedge clk_core);
      rate = (count_accepted[0] + count_accepted[1] - start_count) * 1000 / (cycle - start_cycle);
      $display("FIGURE miss_headers_per_kcycle %0d", rate);

      finish_traffic(1'b0);
      check_counters(1'b0, 1'b1);
      gen_mode = GEN_RANDOM;
    endtask

    // TEST REORDER

    static function automatic int free_conn(int slice, int from);
      for (int c = from * 4 + slice; c < 2048; c += 4) begin
        if (!file_used[c] && !ctx_listed[c]) return c;
      end
      return -1;
    endfunction

    static task automatic replay_vectors();
      bit [36:0] opens [0:2047];
      bit [64:0] vectors [0:16383];
      int        open_count;
      int        vector_count;
      int        conn;
      header_t      h;
      for (int i = 0; i < 2048; i++) opens[i] = {1'b1, 36'd0};
      for (int i = 0; i < 16384; i++) vectors[i] = {1'b1, 64'd0};
      $readmemh("tests/cases/merge_opens.hex", opens);
      $readmemh("tests/cases/merge_vectors.hex", vectors);
      open_count = 0;
      while (open_count < 2048 && !opens[open_count][36]) open_count++;
      vector_count = 0;
      while (vector_count < 16384 && !vectors[vector_count][64]) vector_count++;
      if (open_count == 0 || vector_count == 0) begin
        fail("tests/cases/merge_opens.hex or merge_vectors.hex is missing or empty");
        return;
      end

      reg_write(REG_REORDER_MAX, 32'd8191);
      reg_write(REG_REORDER_INIT, 32'd8000);
      for (int i = 0; i < open_count; i++) begin
        conn = int'(opens[i][34:24]);
        open_conn(conn, opens[i][23:0], 0);
        file_used[conn] = 1'b1;
      end
      wait_cmd_idle();

      for (int i = 0; i < vector_count; i++) begin
        h = make_header(int'(vectors[i][63:53]), vectors[i][52:29], vectors[i][28]);
        h = with_want(h, vectors[i][27:26], int'(vectors[i][25:23]), vectors[i][22]);
        h.miss = MISS_ANY;
        file_used[h.conn] = 1'b1;
        rx_queue[0].push_back(h);
      end
      wait_drain(4 * vector_count + 2000);
      note($sformatf("replayed %0d merge vectors on %0d opened connections", vector_count, open_count));

      reg_write(REG_REORDER_INIT, 32'd78);
      reg_write(REG_REORDER_MAX, 32'd800);
    endtask

    static task automatic run_reorder();
      int conn_a;
      int conn_b;
      int conn_c;
      int conn_d;
      int conn_e;
      int conn_f;
      int conn_g;
      int   mark;
      int   start;
      int   found;
      header_t h;
      watchdog_cycles = 80000;
      time_step_ns = 0;
      goto_tick(1000);
      replay_vectors();

      conn_a = free_conn(0, 300);
      conn_b = free_conn(1, 300);
      conn_c = free_conn(2, 300);
      conn_d = free_conn(3, 300);
      conn_e = free_conn(0, 400);
      conn_f = free_conn(1, 310);
      conn_g = free_conn(2, 310);
      open_conn(conn_a, 24'd1000, 0);
      open_conn(conn_b, 24'd0, 1);
      open_conn(conn_c, 24'd50000, 0);
      open_conn(conn_d, 24'd7, 1);
      open_conn(conn_f, 24'd300, 1);
      open_conn(conn_g, 24'hFFFFFE, 1);
      wait_cmd_idle();
      ctx_port[conn_e] = 0;
      mark = descriptor_log.size();
      start = cur_tick();

      // extend, insert, join, duplicates, advance and absorb
      expect_header(conn_a, 24'd1002, 1'b0, KIND_OUTOFORDER, 1, 1'b1);
      expect_header(conn_a, 24'd1003, 1'b0, KIND_OUTOFORDER, 1, 1'b1);
      expect_header(conn_a, 24'd1006, 1'b0, KIND_OUTOFORDER, 2, 1'b1);
      expect_header(conn_a, 24'd1005, 1'b0, KIND_OUTOFORDER, 2, 1'b1);
      expect_header(conn_a, 24'd1004, 1'b0, KIND_OUTOFORDER, 1, 1'b1);
      expect_header(conn_a, 24'd1004, 1'b0, KIND_DUPLICATE, 1, 1'b1);
      expect_header(conn_a, 24'd999, 1'b0, KIND_DUPLICATE, 1, 1'b1);
      expect_header(conn_a, 24'd1000, 1'b0, KIND_INORDER, 1, 1'b1);
      expect_header(conn_a, 24'd1001, 1'b0, KIND_INORDER, 0, 1'b0);
      expect_header(conn_a, 24'd1006, 1'b0, KIND_DUPLICATE, 0, 1'b0);

      // non-RC opcodes are dropped and change nothing
      h = with_want(make_header(conn_a, 24'd1007, 1'b0), KIND_DROP, 0, 1'b0);
      h.opcode = OPCODE_UD;
      rx_queue[0].push_back(h);
      h = with_want(make_header(conn_a, 24'd1007, 1'b1), KIND_DROP, 0, 1'b0);
      h.opcode = 8'h20;
      rx_queue[0].push_back(h);
      h = with_want(make_header(conn_a, 24'd1007, 1'b0), KIND_INORDER, 0, 1'b0);
      h.opcode = 8'h1F;
      rx_queue[0].push_back(h);

      // four ranges, then the fifth is dropped
      expect_header(conn_b, 24'd2, 1'b0, KIND_OUTOFORDER, 1, 1'b1);
      expect_header(conn_b, 24'd4, 1'b0, KIND_OUTOFORDER, 2, 1'b1);
      expect_header(conn_b, 24'd6, 1'b0, KIND_OUTOFORDER, 3, 1'b1);
      expect_header(conn_b, 24'd8, 1'b0, KIND_OUTOFORDER, 4, 1'b1);
      expect_header(conn_b, 24'd10, 1'b0, KIND_DROP, 4, 1'b1);
      expect_header(conn_b, 24'd12, 1'b1, KIND_DROP, 4, 1'b1);
      expect_header(conn_b, 24'd9, 1'b0, KIND_OUTOFORDER, 4, 1'b1);
      expect_header(conn_b, 24'd3, 1'b0, KIND_OUTOFORDER, 3, 1'b1);
      expect_header(conn_b, 24'd1, 1'b0, KIND_OUTOFORDER, 3, 1'b1);
      expect_header(conn_b, 24'd0, 1'b0, KIND_INORDER, 2, 1'b1);
      expect_header(conn_b, 24'd5, 1'b0, KIND_INORDER, 1, 1'b1);
      expect_header(conn_b, 24'd7, 1'b0, KIND_INORDER, 0, 1'b0);
      expect_header(conn_b, 24'd10, 1'b0, KIND_INORDER, 0, 1'b0);

      // window edge
      expect_header(conn_c, 24'd50000 + 24'd4095, 1'b0, KIND_OUTOFORDER, 1, 1'b1);
      expect_header(conn_c, 24'd50000 + 24'd4096, 1'b0, KIND_DROP, 1, 1'b1);
      expect_header(conn_c, 24'd50000 + 24'h7FFFFF, 1'b0, KIND_DROP, 1, 1'b1);
      expect_header(conn_c, 24'd50000 + 24'h800000, 1'b0, KIND_DUPLICATE, 1, 1'b1);

      // an arrival beyond the window opens a gap with no range
      expect_header(conn_d, 24'd7 + 24'd5000, 1'b0, KIND_DROP, 0, 1'b1);

      // closed connection
      expect_header(conn_e, 24'd5, 1'b1, KIND_DROP, 0, 1'b0);

      // AckReq out of order, absorbed later by a header without it
      expect_header(conn_f, 24'd301, 1'b1, KIND_OUTOFORDER, 1, 1'b1);
      expect_header(conn_f, 24'd300, 1'b0, KIND_INORDER, 0, 1'b0);

      // PSN wrap
      expect_header(conn_g, 24'h000001, 1'b0, KIND_OUTOFORDER, 1, 1'b1);
      expect_header(conn_g, 24'hFFFFFE, 1'b0, KIND_INORDER, 1, 1'b1);
      expect_header(conn_g, 24'hFFFFFF, 1'b0, KIND_INORDER, 1, 1'b1);
      expect_header(conn_g, 24'h000000, 1'b0, KIND_INORDER, 0, 1'b0);
      wait_drain(2000);
      note("extend, insert, join, fifth range, window edge, duplicates, closed and non-RC headers");

      // duplicates give immediate ACKs with the last in-order PSN
      repeat (ACK_WINDOW) @(posedge clk_core);
      found = 0;
      for (int i = mark; i < descriptor_log.size(); i++) begin
        if (int'(descriptor_log[i].data[34:24]) == conn_a && descriptor_log[i].data[36] && descriptor_log[i].data[23:0] == 24'd999) found++;
      end
      if (found != 2) fail($sformatf("conn %0d: %0d immediate ACKs for PSN 999, expected 2", conn_a, found));
      else note("duplicates raise immediate ACK descriptors");

      // gaps of conn C (range at 4095) and conn D (no range) expire together
      tick_window(start + 77, NAK_WINDOW);
      tick_window(start + 78, NAK_WINDOW);
      expect_header(conn_d, 24'd7, 1'b0, KIND_INORDER, 0, 1'b0);
      wait_drain(2000);
      query_check(conn_d, 1'b1);
      query_check(conn_c, 1'b1);
      query_check(conn_b, 1'b1);
      query_check(conn_a, 1'b1);
      query_check(conn_e, 1'b1);
      note("a loss of more than 4,096 packets raises a NAK");

      finish_traffic(1'b1);
      found = 0;
      for (int i = mark; i < descriptor_log.size(); i++) begin
        if (int'(descriptor_log[i].data[34:24]) == conn_f && !descriptor_log[i].data[35] && descriptor_log[i].data[23:0] == 24'd301) found++;
      end
      if (found == 0) fail($sformatf("conn %0d: no ACK descriptor for PSN 301 after the out-of-order AckReq was absorbed", conn_f));
      else note("an absorbed out-of-order AckReq is acknowledged");
      check_counters(1'b0, 1'b1);
    endtask

    // TEST TIMEOUT

    static task automatic run_timeout();
      int conns [7];
      int start;
      int a;
      int b;
      int c;
      int d;
      int d2;
      int d3;
      int e;
      watchdog_cycles = 90000;
      time_step_ns = 0;
      reg_write(REG_REORDER_INIT, 32'd40);
      reg_write(REG_NAK_PACE, 32'd1);
      for (int i = 0; i < 7; i++) begin
        conns[i] = 4 * (200 + i) + (i % 4);
        open_conn(conns[i], 24'(1000 * (i + 1)), i % 2);
      end
      wait_cmd_idle();
      a = conns[0];
      b = conns[1];
      c = conns[2];
      d = conns[3];
      d2 = conns[4];
      d3 = conns[5];
      e = conns[6];

      // start close to the tick wrap so the gaps span it
      goto_tick(65400);
      clear_counters();

      // fills without a NAK move the reorder time by 1/8
      start = cur_tick();
      send_wait(a, ctx_epsn[a] + 24'd1, 1'b0);
      tick_window(start + 10, NAK_WINDOW);
      send_wait(a, ctx_epsn[a], 1'b0);
      reorder_check(a, 36);
      send_wait(a, ctx_epsn[a] + 24'd1, 1'b0);
      send_wait(a, ctx_epsn[a], 1'b0);
      reorder_check(a, 31);
      reg_write(REG_REORDER_MIN, 32'd30);
      send_wait(a, ctx_epsn[a] + 24'd1, 1'b0);
      send_wait(a, ctx_epsn[a], 1'b0);
      reorder_check(a, 30);
      reg_write(REG_REORDER_MIN, 32'd8);
      note("fills without a NAK average the reorder time and clamp it at REORDER_MIN");

      // expiry doubles the reorder time, and a fill after the NAK leaves it alone
      start = cur_tick();
      send_wait(b, ctx_epsn[b] + 24'd1, 1'b0);
      tick_window(start + 39, NAK_WINDOW);
      tick_window(start + 40, NAK_WINDOW);
      query_check(b, 1'b1);
      send_wait(b, ctx_epsn[b], 1'b0);
      reorder_check(b, 80);
      reg_write(REG_REORDER_MAX, 32'd100);
      start = cur_tick();
      send_wait(b, ctx_epsn[b] + 24'd1, 1'b0);
      tick_window(start + 79, NAK_WINDOW);
      tick_window(start + 80, NAK_WINDOW);
      send_wait(b, ctx_epsn[b], 1'b0);
      reorder_check(b, 100);
      reg_write(REG_REORDER_MAX, 32'd800);
      note("an expired gap raises a NAK and doubles the reorder time up to REORDER_MAX");

      // a lost retransmission brings the NAK back after NAK_RETRY
      start = cur_tick();
      send_wait(c, ctx_epsn[c] + 24'd1, 1'b0);
      tick_window(start + 40, NAK_WINDOW);
      tick_window(start + 40 + 155, NAK_WINDOW);
      tick_window(start + 40 + 156, NAK_WINDOW);
      tick_window(start + 40 + 312, NAK_WINDOW);
      send_wait(c, ctx_epsn[c], 1'b0);
      reorder_check(c, 80);
      note("a NAK is raised again NAK_RETRY after a lost retransmission");

      // the expected PSN advancing inside a hole keeps the start time
      start = cur_tick();
      send_wait(d, ctx_epsn[d] + 24'd3, 1'b0);
      goto_tick(start + 10);
      send_wait(d, ctx_epsn[d], 1'b0);
      tick_window(start + 39, NAK_WINDOW);
      tick_window(start + 40, NAK_WINDOW);
      send_wait(d, ctx_epsn[d], 1'b0);
      send_wait(d, ctx_epsn[d], 1'b0);
      reorder_check(d, 80);

      start = cur_tick();
      send_wait(d2, ctx_epsn[d2] + 24'd3, 1'b0);
      goto_tick(start + 5);
      send_wait(d2, ctx_epsn[d2], 1'b0);
      goto_tick(start + 20);
      send_wait(d2, ctx_epsn[d2], 1'b0);
      goto_tick(start + 30);
      send_wait(d2, ctx_epsn[d2], 1'b0);
      reorder_check(d2, 38);
      note("a hole keeps its start time while the expected PSN advances inside it");

      // absorbing the first range restarts the timer for the next hole
      start = cur_tick();
      send_wait(d3, ctx_epsn[d3] + 24'd1, 1'b0);
      send_wait(d3, ctx_epsn[d3] + 24'd4, 1'b0);
      goto_tick(start + 10);
      send_wait(d3, ctx_epsn[d3], 1'b0);
      tick_window(start + 40, NAK_WINDOW);
      tick_window(start + 50, NAK_WINDOW);
      send_wait(d3, ctx_epsn[d3], 1'b0);
      send_wait(d3, ctx_epsn[d3], 1'b0);
      reorder_check(d3, 80);
      note("absorbing the first range restarts the gap timer");

      // pacing longer than the gap spacing: the rejected NAK returns with the retry
      reg_write(REG_NAK_PACE, 32'd100);
      reg_write(REG_NAK_RETRY, 32'd60);
      start = cur_tick();
      send_wait(e, ctx_epsn[e] + 24'd1, 1'b0);
      tick_window(start + 40, NAK_WINDOW);
      send_wait(e, ctx_epsn[e], 1'b0);
      goto_tick(start + 42);
      send_wait(e, ctx_epsn[e] + 24'd1, 1'b0);
      tick_window(start + 42 + 80, NAK_WINDOW);
      tick_window(start + 122 + 59, NAK_WINDOW);
      tick_window(start + 122 + 60, NAK_WINDOW);
      send_wait(e, ctx_epsn[e], 1'b0);
      reorder_check(e, 160);
      reg_write(REG_NAK_PACE, 32'd1);
      reg_write(REG_NAK_RETRY, 32'd156);
      note("a NAK rejected by pacing is raised again by the retry");

      finish_traffic(1'b1);
      check_counters(1'b1, 1'b1);

      timeout_clamps();
      timeout_pace_zero();
      timeout_pace_wrap();
      timeout_crowd();
      finish_traffic(1'b1);
      check_counters(1'b0, 1'b0);
    endtask

    // The first fill averages to 766, one below REORDER_MAX, and the second to 673, one above it
    static task automatic timeout_clamps();
      int conns [4];
      int start;
      reg_write(REG_REORDER_INIT, 32'd800);
      for (int s = 0; s < 4; s++) begin
        conns[s] = s + 4 * 220;
        open_conn(conns[s], 24'h000400, s % 2);
      end
      wait_cmd_idle();
      reg_write(REG_REORDER_INIT, 32'd40);

      reg_write(REG_REORDER_MAX, 32'd767);
      start = cur_tick();
      for (int s = 0; s < 4; s++) push_header(conns[s], ctx_epsn[conns[s]] + 24'd1, 1'b0);
      wait_drain(2000);
      goto_tick(start + 530);
      for (int s = 0; s < 4; s++) push_header(conns[s], ctx_epsn[conns[s]], 1'b0);
      wait_drain(2000);
      for (int s = 0; s < 4; s++) reorder_check(conns[s], 766);

      reg_write(REG_REORDER_MAX, 32'd672);
      start = cur_tick();
      for (int s = 0; s < 4; s++) push_header(conns[s], ctx_epsn[conns[s]] + 24'd1, 1'b0);
      wait_drain(2000);
      goto_tick(start + 25);
      for (int s = 0; s < 4; s++) push_header(conns[s], ctx_epsn[conns[s]], 1'b0);
      wait_drain(2000);
      for (int s = 0; s < 4; s++) reorder_check(conns[s], 672);
      reg_write(REG_REORDER_MAX, 32'd800);
      note("a fill average above REORDER_MAX is clamped to it");

      // a fill of 7,000 ticks is below the 8,191 cap and counts in full
      reg_write(REG_REORDER_MAX, 32'd8191);
      reg_write(REG_REORDER_INIT, 32'd8000);
      for (int s = 0; s < 4; s++) begin
        conns[s] = s + 4 * 222;
        open_conn(conns[s], 24'h000480, s % 2);
      end
      wait_cmd_idle();
      reg_write(REG_REORDER_INIT, 32'd40);
      goto_tick(16640 - 7000);
      for (int s = 0; s < 4; s++) push_header(conns[s], ctx_epsn[conns[s]] + 24'd1, 1'b0);
      wait_drain(2000);
      goto_tick(16640);
      for (int s = 0; s < 4; s++) push_header(conns[s], ctx_epsn[conns[s]], 1'b0);
      wait_drain(2000);
      for (int s = 0; s < 4; s++) reorder_check(conns[s], 7875);
      reg_write(REG_REORDER_MAX, 32'd800);
      note("a long fill without a NAK enters the average unclipped");
    endtask

    // The retry NAK falls on tick 32767, where the 15-bit pacing time wraps
    static task automatic timeout_pace_zero();
      int conn;
      int start;
      conn = 1 + 4 * 221;
      open_conn(conn, 24'h000500, 1);
      wait_cmd_idle();
      reg_write(REG_NAK_PACE, 32'd0);
      start = 32767 - 156 - 40;
      goto_tick(start);
      send_wait(conn, ctx_epsn[conn] + 24'd1, 1'b0);
      tick_window(start + 40, NAK_WINDOW);
      tick_window(32766, NAK_WINDOW);
      tick_window(32767, NAK_WINDOW);
      send_wait(conn, ctx_epsn[conn], 1'b0);
      reorder_check(conn, 80);
      reg_write(REG_NAK_PACE, 32'd1);
      note("NAK_PACE 0 paces nothing, also at the pacing time wrap");
    endtask

    // The retry comes 3,000 ticks after the first NAK, across a multiple of
    // 32,768 ticks, so the lane's 15-bit time is above the current one
    static task automatic timeout_pace_wrap();
      int conn;
      conn = 2 + 4 * 223;
      open_conn(conn, 24'h000580, 0);
      wait_cmd_idle();
      reg_write(REG_NAK_RETRY, 32'd3000);
      goto_tick(62960);
      send_wait(conn, ctx_epsn[conn] + 24'd1, 1'b0);
      tick_window(63000, NAK_WINDOW);
      tick_window(463, NAK_WINDOW);
      tick_window(464, NAK_WINDOW);
      send_wait(conn, ctx_epsn[conn], 1'b0);
      reg_write(REG_NAK_RETRY, 32'd156);
      note("pacing compares the 15-bit lane time modulo 32,768");
    endtask

    // An idle slice lets each timeout op leave Q at once, so a crowd of expiries still fits the NAK window
    static task automatic timeout_crowd();
      int conns [$];
      int start;
      int mark;
      longint begin_cycle;
      longint last_cycle;
      for (int k = 0; k < CROWD_PER_SLICE; k++) begin
        for (int s = 0; s < 4; s++) begin
          conns.push_back(s + 4 * (230 + k));
          open_conn(s + 4 * (230 + k), 24'h000600, s % 2);
        end
      end
      wait_cmd_idle();

      start = cur_tick();
      foreach (conns[i]) push_header(conns[i], ctx_epsn[conns[i]] + 24'd1, 1'b0);
      wait_drain(4000);
      mark = descriptor_log.size();
      begin_cycle = cycle;
      tick_window(start + 40, NAK_WINDOW);
      last_cycle = begin_cycle;
      for (int i = mark; i < descriptor_log.size(); i++) begin
        if (descriptor_log[i].data[35]) last_cycle = longint'(descriptor_log[i].cycle);
      end
      foreach (conns[i]) push_header(conns[i], ctx_epsn[conns[i]], 1'b0);
      wait_drain(4000);
      note($sformatf("%0d gaps expiring in one tick: last NAK %0d cycles after the jump", conns.size(), last_cycle - begin_cycle));
    endtask

    // TEST ACKS

    static task automatic run_acks();
      int        fresh [$];
      int        x;
      int        y;
      int        z;
      int        w;
      int        table_conns [$];
      int        gap_conns [$];
      int        duplicate_conns [$];
      int        mark;
      int        start;
      int        index;
      int        n;
      bit [23:0] first_psn;
      bit [31:0] owed;
      descriptor_t     entry;
      watchdog_cycles = 120000;

      // AckReq on every header at full rate
      open_resident(8, 40, 1'b0);
      clear_counters();
      time_step_ns = 8;
      gen_quiet();
      gen_ack_percent = 100;
      gen_swap_percent = 5;
      gen_duplicate_percent = 5;
      gen_on[0] = 1'b1;
      gen_on[1] = 1'b1;
      repeat (3000) @(posedge clk_core);
      drain_sender(4000);
      finish_traffic(1'b1);
      check_counters(1'b0, 1'b0);
      reg_read(REG_CNT_ACK_OWED, owed);
      if (owed == 32'd0) fail("no ACK event was owed with AckReq on every header at full rate");
      else note($sformatf("%0d ACK events owed at full rate and all delivered", owed));
      time_step_ns = 0;

      // connections for the directed parts
      for (int i = 0; i < 37; i++) begin
        open_conn(4 * (100 + i / 4) + (i % 4), 24'(5000 + 100 * i), (i / 4) % 2);
        fresh.push_back(4 * (100 + i / 4) + (i % 4));
      end
      wait_cmd_idle();
      x = fresh[0];
      y = fresh[1];
      z = fresh[2];
      w = fresh[3];
      for (int i = 4; i < 21; i++) table_conns.push_back(fresh[i]);
      for (int i = 21; i < 29; i++) gap_conns.push_back(fresh[i]);
      for (int i = 29; i < 37; i++) duplicate_conns.push_back(fresh[i]);

      // coalescing by count
      mark = descriptor_log.size();
      for (int i = 1; i < cfg_ack_count; i++) send_wait(x, ctx_epsn[x], 1'b1);
      repeat (ACK_WINDOW) @(posedge clk_core);
      if (count_descriptors(x, -1, mark) != 0) fail("ACK descriptor before ACK_COUNT events");
      send_wait(x, ctx_epsn[x], 1'b1);
      repeat (ACK_WINDOW) @(posedge clk_core);
      index = last_descriptor(x, mark);
      if (count_descriptors(x, -1, mark) != 1 || index < 0) begin
        fail($sformatf("%0d descriptors after ACK_COUNT events, expected 1", count_descriptors(x, -1, mark)));
      end else begin
        entry = descriptor_log[index];
        if (entry.data[35] || entry.data[36] || entry.data[23:0] != ctx_epsn[x] - 24'd1 ||
            int'(entry.data[44:37]) != cfg_ack_count || entry.data[60:45] != 16'(cur_tick()))
          fail($sformatf("coalesced ACK %016h, expected PSN %06h merged 4 stamp %0d", entry.data, ctx_epsn[x] - 24'd1, cur_tick()));
      end
      reg_write(REG_ACK_COUNT, 32'd0);
      mark = descriptor_log.size();
      send_wait(x, ctx_epsn[x], 1'b1);
      send_wait(x, ctx_epsn[x], 1'b1);
      repeat (ACK_WINDOW) @(posedge clk_core);
      n = 0;
      for (int i = mark; i < descriptor_log.size(); i++) begin
        if (int'(descriptor_log[i].data[34:24]) == x && descriptor_log[i].data[44:37] == 8'd1) n++;
      end
      if (n != 2 || count_descriptors(x, -1, mark) != 2) fail("ACK_COUNT 0 does not flush every ACK event on its own");
      reg_write(REG_ACK_COUNT, 32'd4);
      note("ACK coalescing by count");

      // coalescing by age
      start = cur_tick();
      mark = descriptor_log.size();
      send_wait(y, ctx_epsn[y], 1'b1);
      repeat (ACK_WINDOW) @(posedge clk_core);
      goto_tick(start + cfg_ack_age - 1);
      repeat (ACK_WINDOW) @(posedge clk_core);
      if (count_descriptors(y, -1, mark) != 0) fail("ACK descriptor before ACK_AGE ticks");
      goto_tick(start + cfg_ack_age);
      repeat (ACK_WINDOW) @(posedge clk_core);
      index = last_descriptor(y, mark);
      if (count_descriptors(y, -1, mark) != 1 || index < 0) begin
        fail($sformatf("%0d descriptors once the ACK is ACK_AGE ticks old, expected 1", count_descriptors(y, -1, mark)));
      end else begin
        entry = descriptor_log[index];
        if (entry.data[35] || entry.data[23:0] != ctx_epsn[y] - 24'd1 || entry.data[44:37] != 8'd1)
          fail($sformatf("aged ACK %016h, expected PSN %06h merged 1", entry.data, ctx_epsn[y] - 24'd1));
      end
      note("ACK coalescing by age");

      // a duplicate flushes the entry as an immediate ACK
      mark = descriptor_log.size();
      send_wait(z, ctx_epsn[z], 1'b1);
      send_wait(z, ctx_epsn[z] - 24'd1, 1'b0);
      repeat (ACK_WINDOW) @(posedge clk_core);
      index = last_descriptor(z, mark);
      if (count_descriptors(z, -1, mark) != 1 || index < 0) begin
        fail($sformatf("%0d descriptors after a duplicate with an ACK pending, expected 1", count_descriptors(z, -1, mark)));
      end else begin
        entry = descriptor_log[index];
        if (entry.data[35] || !entry.data[36] || entry.data[23:0] != ctx_epsn[z] - 24'd1 ||
            entry.data[44:37] < 8'd1 || entry.data[44:37] > 8'd2)
          fail($sformatf("immediate ACK %016h, expected PSN %06h with the immediate bit", entry.data, ctx_epsn[z] - 24'd1));
      end
      mark = descriptor_log.size();
      send_wait(z, ctx_epsn[z] - 24'd3, 1'b0);
      repeat (ACK_WINDOW) @(posedge clk_core);
      index = last_descriptor(z, mark);
      if (count_descriptors(z, -1, mark) != 1 || index < 0) begin
        fail("a duplicate with no ACK pending gives no single immediate ACK");
      end else begin
        entry = descriptor_log[index];
        if (entry.data[35] || !entry.data[36] || entry.data[23:0] != ctx_epsn[z] - 24'd1 || entry.data[44:37] != 8'd1)
          fail($sformatf("immediate ACK %016h, expected PSN %06h merged 1", entry.data, ctx_epsn[z] - 24'd1));
      end
      note("duplicates give immediate ACKs");

      // a full table flushes its oldest entry
      reg_write(REG_ACK_AGE, 32'd1000);
      start = cur_tick();
      mark = descriptor_log.size();
      for (int i = 0; i < 17; i++) begin
        goto_tick(start + i);
        send_wait(table_conns[i], ctx_epsn[table_conns[i]], 1'b1);
        if (i == 15) begin
          repeat (ACK_WINDOW) @(posedge clk_core);
          if (descriptor_log.size() != mark) fail("ACK descriptor while the coalescing table still had room");
        end
      end
      repeat (ACK_WINDOW) @(posedge clk_core);
      if (descriptor_log.size() != mark + 1 || int'(descriptor_log[descriptor_log.size() - 1].data[34:24]) != table_conns[0])
        fail($sformatf("%0d descriptors when the seventeenth connection needed an entry, expected one for conn %0d",
                       descriptor_log.size() - mark, table_conns[0]));
      tick_window(start + 1017, ACK_WINDOW);
      for (int i = 0; i < 17; i++) begin
        if (count_descriptors(table_conns[i], 0, mark) != 1)
          fail($sformatf("conn %0d: %0d ACKs from the coalescing table, expected 1", table_conns[i], count_descriptors(table_conns[i], 0, mark)));
      end
      note("a full coalescing table flushes its oldest entry");

      // a passing NAK replaces the ACK entry, which is never sent
      start = cur_tick();
      mark = descriptor_log.size();
      first_psn = ctx_epsn[w];
      send_wait(w, first_psn, 1'b1);
      send_wait(w, first_psn + 24'd2, 1'b0);
      tick_window(start + ctx_reorder[w], NAK_WINDOW);
      send_wait(w, first_psn + 24'd1, 1'b0);
      tick_window(cur_tick() + 1001, ACK_WINDOW);
      for (int i = mark; i < descriptor_log.size(); i++) begin
        if (int'(descriptor_log[i].data[34:24]) == w && !descriptor_log[i].data[35] && descriptor_log[i].data[23:0] == first_psn)
          fail($sformatf("conn %0d: the ACK replaced by a NAK was still sent", w));
      end
      if (count_descriptors(w, 0, mark) != 1) fail($sformatf("conn %0d: %0d ACKs after the NAK, expected 1", w, count_descriptors(w, 0, mark)));
      reg_write(REG_ACK_AGE, 32'd16);
      note("a passing NAK deletes the pending ACK");

      // duplicates fill the event path while gaps expire
      start = cur_tick();
      foreach (gap_conns[i]) push_header(gap_conns[i], ctx_epsn[gap_conns[i]] + 24'd1, 1'b0);
      wait_drain(2000);
      port_conns[0].delete();
      port_conns[1].delete();
      foreach (duplicate_conns[i]) port_conns[ctx_port[duplicate_conns[i]]].push_back(duplicate_conns[i]);
      gen_quiet();
      gen_mode = GEN_DUPLICATES;
      gen_ack_percent = 50;
      gen_on[0] = 1'b1;
      gen_on[1] = 1'b1;
      repeat (200) @(posedge clk_core);
      tick_window(start + cfg_reorder_init, 2000);
      gen_on[0] = 1'b0;
      gen_on[1] = 1'b0;
      wait_drain(4000);
      foreach (gap_conns[i]) push_header(gap_conns[i], ctx_epsn[gap_conns[i]], 1'b1);
      wait_drain(2000);
      gen_mode = GEN_RANDOM;
      note("no NAK lost while duplicates fill the event queues");

      finish_traffic(1'b1);
      acks_age_zero();
      flush_acks();
      check_counters(1'b0, 1'b0);
    endtask

    // With ACK_AGE 0 every entry is old enough at once. The busy connection
    // takes the first table entry and is allocated again after each flush,
    // and the idle one in the second entry must still leave.
    static task automatic acks_age_zero();
      int        busy;
      int        idle;
      int        filler;
      int        mark;
      int        index;
      bit [23:0] busy_psn;
      bit [23:0] filler_psn;
      busy = 4 * 140 + 3;
      idle = 4 * 140 + 2;
      filler = 4 * 140 + 1;
      open_conn(busy, 24'h003000, 0);
      open_conn(idle, 24'h004000, 1);
      open_conn(filler, 24'h005000, 0);
      wait_cmd_idle();
      reg_write(REG_ACK_COUNT, 32'd15);
      reg_write(REG_ACK_AGE, 32'd1000);
      send_wait(busy, ctx_epsn[busy], 1'b1);
      send_wait(idle, ctx_epsn[idle], 1'b1);

      // an ACK event from the busy connection every third cycle
      busy_psn = ctx_epsn[busy];
      filler_psn = ctx_epsn[filler];
      for (int i = 0; i < 300; i++) begin
        push_header(busy, busy_psn, 1'b1);
        push_header(filler, filler_psn, 1'b0);
        push_header(filler, filler_psn + 24'd1, 1'b0);
        busy_psn = busy_psn + 24'd1;
        filler_psn = filler_psn + 24'd2;
      end
      repeat (20) @(posedge clk_core);
      mark = descriptor_log.size();
      reg_write(REG_ACK_AGE, 32'd0);
      repeat (ACK_WINDOW) @(posedge clk_core);
      if (rx_queue[0].size() == 0) fail("ACK_AGE 0: the busy connection's headers ran out before the check");

      index = last_descriptor(idle, mark);
      if (count_descriptors(idle, -1, mark) != 1 || index < 0) begin
        fail($sformatf("ACK_AGE 0: %0d descriptors for conn %0d while conn %0d kept allocating, expected 1",
                       count_descriptors(idle, -1, mark), idle, busy));
      end else if (descriptor_log[index].data[36:35] != 2'b00 || descriptor_log[index].data[23:0] != ctx_epsn[idle] - 24'd1 ||
                   descriptor_log[index].data[44:37] != 8'd1) begin
        fail($sformatf("ACK_AGE 0: ACK %016h, expected PSN %06h merged 1", descriptor_log[index].data, ctx_epsn[idle] - 24'd1));
      end
      wait_drain(4000);
      reg_write(REG_ACK_AGE, 32'd16);
      reg_write(REG_ACK_COUNT, 32'd4);
      note("ACK_AGE 0 flushes every entry while another connection keeps allocating");
    endtask

    // TEST BACKPRESSURE

    static task automatic run_backpressure();
      watchdog_cycles = 90000;
      reg_write(REG_REORDER_INIT, 32'd40);
      reg_write(REG_NAK_RETRY, 32'd60);
      reg_write(REG_NAK_PACE, 32'd10);
      open_resident(8, 60, 1'b0);
      clear_counters();

      time_step_ns = 16;
      gen_quiet();
      gen_ack_percent = 30;
      gen_swap_percent = 10;
      gen_duplicate_percent = 10;
      gen_loss_percent = 1;
      gen_window = 48;
      vd_ready_mode = READY_TOGGLE;
      tx_ready_mode = READY_TOGGLE;
      gen_on[0] = 1'b1;
      gen_on[1] = 1'b1;
      repeat (2500) @(posedge clk_core);
      note("ready toggling every cycle");
      vd_ready_mode = READY_RANDOM;
      tx_ready_mode = READY_RANDOM;
      repeat (2500) @(posedge clk_core);
      note("ready at random");

      drain_sender(20000);
      finish_traffic(1'b1);
      check_counters(1'b0, 1'b0);
      backpressure_full_queue();
      finish_traffic(1'b1);
      check_counters(1'b0, 1'b0);
    endtask

    // One descriptor transfer, with tx_ready high for a single edge
    static task automatic tx_pulse();
      @(negedge clk_core);
      tx_ready_mode = READY_ALWAYS;
      @(negedge clk_core);
      tx_ready_mode = READY_LOW;
    endtask

    // With tx_ready low, immediate ACKs fill the descriptor queue until the
    // partition stops taking events. Four NAKs for one word of pacing bank 1
    // and an aged ACK entry then wait together, and must leave NAKs first.
    // The retries fall inside NAK_PACE for every lane of the word.
    static task automatic backpressure_full_queue();
      int        naks [4];
      int        aged;
      int        filler;
      int        start;
      int        sent;
      int        mark;
      int        ack_index;
      int        nak_index;
      int        conn;
      bit [31:0] base;
      bit [31:0] written;
      time_step_ns = 0;
      reg_write(REG_ACK_COUNT, 32'd15);
      reg_write(REG_ACK_AGE, 32'd40);
      reg_write(REG_NAK_PACE, 32'd100);
      for (int s = 0; s < 4; s++) begin
        naks[s] = 1200 + s;
        open_conn(naks[s], 24'h006000, s % 2);
      end
      aged = 4 * 150;
      filler = 4 * 150 + 1;
      open_conn(aged, 24'h007000, 0);
      open_conn(filler, 24'h008000, 1);
      wait_cmd_idle();

      start = cur_tick();
      send_wait(aged, ctx_epsn[aged], 1'b1);
      for (int s = 0; s < 4; s++) push_header(naks[s], ctx_epsn[naks[s]] + 24'd1, 1'b0);
      wait_drain(2000);

      // fill one descriptor at a time until CNT_ACK stops following
      tx_ready_mode = READY_LOW;
      reg_read(REG_CNT_ACK, base);
      written = base;
      sent = 0;
      while (written - base == 32'(sent) && sent < 100) begin
        send_wait(filler, ctx_epsn[filler] - 24'd1, 1'b0);
        sent++;
        reg_read(REG_CNT_ACK, written);
      end
      if (written - base == 32'(sent)) fail($sformatf("descriptor queue still taking events after %0d descriptors with tx_ready low", sent));
      else if (written - base != 32'd62) fail($sformatf("with tx_ready low the partition stopped taking events after %0d descriptors, expected 62", written - base));
      else note("with tx_ready low the partition stopped taking events after 62 descriptors");

      // single transfers let the waiting immediate ACK in, so the queue stays full with no event left
      for (int i = 0; i < 8 && written - base != 32'(sent); i++) begin
        tx_pulse();
        repeat (20) @(posedge clk_core);
        reg_read(REG_CNT_ACK, written);
      end
      if (written - base != 32'(sent)) fail($sformatf("%0d immediate ACKs still waiting after single transfers", 32'(sent) - (written - base)));

      // the gaps expire and the ACK entry comes of age while the queue is full
      goto_tick(start + 40);
      repeat (NAK_WINDOW) @(posedge clk_core);
      mark = descriptor_log.size();
      tx_ready_mode = READY_ALWAYS;
      tick_window(start + 40, ACK_WINDOW);

      ack_index = last_descriptor(aged, mark);
      nak_index = -1;
      for (int i = mark; i < descriptor_log.size(); i++) begin
        conn = int'(descriptor_log[i].data[34:24]);
        if (descriptor_log[i].data[35] && conn >= naks[0] && conn <= naks[3]) nak_index = i;
      end
      if (ack_index < 0 || count_descriptors(aged, -1, mark) != 1) begin
        fail($sformatf("conn %0d: %0d descriptors once its ACK entry came of age, expected 1", aged, count_descriptors(aged, -1, mark)));
      end else begin
        if (descriptor_log[ack_index].data[36:35] != 2'b00 || descriptor_log[ack_index].data[23:0] != ctx_epsn[aged] - 24'd1 ||
            descriptor_log[ack_index].data[44:37] != 8'd1)
          fail($sformatf("aged ACK %016h, expected PSN %06h merged 1", descriptor_log[ack_index].data, ctx_epsn[aged] - 24'd1));
        if (ack_index < nak_index)
          fail("an aged ACK left ahead of a NAK that waited with it for the full descriptor queue");
      end
      note("NAKs leave ahead of an aged ACK that waited with them");

      tick_window(start + 99, NAK_WINDOW);
      tick_window(start + 100, NAK_WINDOW);
      tick_window(start + 160, NAK_WINDOW);
      for (int s = 0; s < 4; s++) push_header(naks[s], ctx_epsn[naks[s]], 1'b0);
      wait_drain(2000);
      for (int s = 0; s < 4; s++) query_check(naks[s], 1'b1);
      reg_write(REG_NAK_PACE, 32'd10);
      reg_write(REG_ACK_AGE, 32'd16);
      reg_write(REG_ACK_COUNT, 32'd4);
      note("back-to-back NAKs for one pacing word keep every lane's pacing");
    endtask

    // TEST REGISTERS

    static task automatic fill_gap(int conn);
      for (int i = 0; i < 8 && ctx_gap[conn]; i++) send_wait(conn, ctx_epsn[conn], 1'b0);
      if (ctx_gap[conn]) fail($sformatf("conn %0d: gap still open after eight in-order headers", conn));
    endtask

    static task automatic run_registers();
      bit [7:0]   rw_addr [8];
      bit [31:0]  rw_mask [8];
      bit [31:0]  rw_reset [8];
      bit [7:0]   unmapped [10];
      bit [31:0]  data;
      bit         error;
      int         waits;
      bit         aborted;
      int         conns [8];
      int         k;
      int         z;
      int         start;
      int         mark;
      bit [23:0]  psn;
      longint     accepted;
      watchdog_cycles = 90000;
      time_step_ns = 0;

      // reset values
      reg_expect(REG_CTRL, 32'h1, "CTRL reset");
      reg_expect(REG_STATUS, 32'h1, "STATUS after init");
      reg_expect(REG_CMD, 32'h0, "CMD reset");
      reg_expect(REG_CMD_PSN, 32'h0, "CMD_PSN reset");
      reg_expect(REG_REORDER_INIT, 32'd78, "REORDER_INIT reset");
      reg_expect(REG_REORDER_MIN, 32'd8, "REORDER_MIN reset");
      reg_expect(REG_REORDER_MAX, 32'd800, "REORDER_MAX reset");
      reg_expect(REG_NAK_RETRY, 32'd156, "NAK_RETRY reset");
      reg_expect(REG_NAK_PACE, 32'd39, "NAK_PACE reset");
      reg_expect(REG_ACK_COUNT, 32'd4, "ACK_COUNT reset");
      reg_expect(REG_ACK_AGE, 32'd16, "ACK_AGE reset");
      for (int a = 32'h40; a <= 32'h60; a += 4) reg_expect(8'(a), 32'h0, "counter reset");
      for (int a = 32'h80; a <= 32'h90; a += 4) reg_expect(8'(a), 32'h0, "query register reset");
      note("reset values");

      // read and write of every RW register
      rw_addr = '{REG_CMD_PSN, REG_REORDER_INIT, REG_REORDER_MIN, REG_REORDER_MAX,
                  REG_NAK_RETRY, REG_NAK_PACE, REG_ACK_COUNT, REG_ACK_AGE};
      rw_mask = '{32'hFFFFFF, 32'h1FFF, 32'h1FFF, 32'h1FFF, 32'h1FFF, 32'hFFFF, 32'hF, 32'hFFFF};
      rw_reset = '{32'd0, 32'd78, 32'd8, 32'd800, 32'd156, 32'd39, 32'd4, 32'd16};
      for (int i = 0; i < 8; i++) begin
        reg_write(rw_addr[i], 32'hFFFF_FFFF);
        reg_expect(rw_addr[i], rw_mask[i], "all ones");
        reg_write(rw_addr[i], 32'hA5A5_A5A5);
        reg_expect(rw_addr[i], 32'hA5A5_A5A5 & rw_mask[i], "pattern");
        reg_write(rw_addr[i], 32'h5A5A_5A5A);
        reg_expect(rw_addr[i], 32'h5A5A_5A5A & rw_mask[i], "pattern");
        reg_write(rw_addr[i], rw_reset[i]);
        reg_expect(rw_addr[i], rw_reset[i], "restored");
      end
      reg_write(REG_CMD, 32'hFFFC_FFFF);
      reg_expect(REG_CMD, 32'h0000_07FF, "CMD with op 0");
      reg_expect(REG_STATUS, 32'h1, "CMD with op 0 starts nothing");
      reg_write(REG_CMD, 32'h0);
      reg_write(REG_CTRL, 32'hFFFF_FFFF);
      reg_expect(REG_CTRL, 32'h1, "CTRL with clear_counters");
      reg_write(REG_CTRL, 32'h1);
      note("read and write of every RW register");

      // back to back, so the read waits for the write's handshake to finish
      @(posedge clk_fabric);
      ahb_now(1'b1, REG_ACK_AGE, 32'd777, 3'b010, data, error, waits, aborted);
      ahb_now(1'b0, REG_ACK_AGE, 32'd0, 3'b010, data, error, waits, aborted);
      if (aborted || error || data != 32'd777) fail($sformatf("back-to-back read after a write got %08h, error %0d", data, error));
      reg_write(REG_ACK_AGE, 32'd16);
      note($sformatf("back-to-back write and read, %0d wait states for the read", waits));

      // unmapped addresses read 0 and ignore writes
      unmapped = '{8'h2C, 8'h30, 8'h38, 8'h3C, 8'h64, 8'h70, 8'h7C, 8'h94, 8'hA0, 8'hFC};
      for (int i = 0; i < 10; i++) begin
        reg_expect(unmapped[i], 32'h0, "unmapped");
        reg_write(unmapped[i], 32'hFFFF_FFFF);
        reg_expect(unmapped[i], 32'h0, "unmapped after a write");
      end
      reg_expect(REG_REORDER_INIT, 32'd78, "REORDER_INIT after unmapped writes");
      reg_expect(REG_CTRL, 32'h1, "CTRL after unmapped writes");
      note("unmapped addresses");

      // only 32-bit accesses
      for (int size = 0; size < 4; size++) begin
        if (size == 2) continue;
        ahb_access(1'b1, REG_REORDER_INIT, 32'd5, 3'(size), data, error);
        if (!error) fail($sformatf("write with HSIZE %0d got OKAY", size));
        ahb_access(1'b0, REG_REORDER_INIT, 32'd0, 3'(size), data, error);
        if (!error) fail($sformatf("read with HSIZE %0d got OKAY", size));
      end
      ahb_access(1'b1, REG_CMD, {14'd0, 2'd1, 16'd9}, 3'b001, data, error);
      if (!error) fail("CMD write with HSIZE 1 got OKAY");
      reg_expect(REG_REORDER_INIT, 32'd78, "REORDER_INIT after refused writes");
      reg_expect(REG_STATUS, 32'h1, "STATUS after a refused CMD write");

      // IDLE and BUSY transfers
      for (int trans = 0; trans < 2; trans++) begin
        @(posedge clk_fabric);
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'(trans);
        ahb_haddr <= REG_CTRL;
        ahb_hwrite <= 1'b1;
        ahb_hsize <= 3'b010;
        @(posedge clk_fabric);
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwrite <= 1'b0;
        ahb_hwdata <= 32'h0;
        @(posedge clk_fabric);
        if (!ahb_hreadyout || ahb_hresp) fail($sformatf("HTRANS %0d did not get a zero-wait OKAY", trans));
      end
      reg_expect(REG_CTRL, 32'h1, "CTRL after IDLE and BUSY transfers");
      note("ERROR for other sizes, zero-wait OKAY for IDLE and BUSY");

      // commands, traffic and counters
      for (int i = 0; i < 8; i++) begin
        conns[i] = 4 * (500 + i) + (i % 4);
        open_conn(conns[i], 24'(777 * i), i % 2);
      end
      wait_cmd_idle();
      clear_counters();
      for (int a = 32'h40; a <= 32'h60; a += 4) reg_expect(8'(a), 32'h0, "counter after clear_counters");

      start = cur_tick();
      for (int i = 0; i < 8; i++) begin
        k = conns[i];
        psn = ctx_epsn[k];
        push_header(k, psn, 1'b1);
        push_header(k, psn + 24'd2, 1'b0);
        push_header(k, psn + 24'd1, 1'b1);
        push_header(k, psn - 24'd1, 1'b0);
        push_header(k, psn + 24'd9000, 1'b0);
        if (i < 2) push_header(k, psn + 24'd5, 1'b0);
      end
      push_header(4 * 508, 24'd1, 1'b0);
      wait_drain(2000);
      tick_window(start + 78, NAK_WINDOW);
      for (int i = 0; i < 8; i++) fill_gap(conns[i]);
      flush_acks();
      check_counters(1'b1, 1'b1);
      clear_counters();
      for (int a = 32'h40; a <= 32'h60; a += 4) reg_expect(8'(a), 32'h0, "counter after clear_counters");
      for (int i = 0; i < 8; i++) push_header(conns[i], ctx_epsn[conns[i]], 1'b0);
      wait_drain(2000);
      check_counters(1'b1, 1'b1);
      note("counters against the bench counts, and CTRL.clear_counters");

      // rx_enable
      reg_write(REG_CTRL, 32'h0);
      repeat (4) @(posedge clk_core);
      accepted = count_accepted[0] + count_accepted[1];
      push_header(conns[0], ctx_epsn[conns[0]], 1'b0);
      for (int i = 0; i < 200; i++) begin
        @(posedge clk_core);
        if (rx0_ready || rx1_ready) begin
          fail("rx ready high with CTRL.rx_enable clear");
          break;
        end
      end
      if (count_accepted[0] + count_accepted[1] != accepted) fail("header accepted with CTRL.rx_enable clear");
      reg_write(REG_CTRL, 32'h1);
      wait_drain(2000);
      note("CTRL.rx_enable holds rx ready low");

      // query
      k = conns[2];
      push_header(k, ctx_epsn[k] + 24'd2, 1'b0);
      push_header(k, ctx_epsn[k] + 24'd5, 1'b0);
      push_header(k, ctx_epsn[k] + 24'd6, 1'b0);
      wait_drain(2000);
      for (int i = 0; i < 8; i++) query_check(conns[i], 1'b1);
      query_check(4 * 508, 1'b1);
      push_header(k, ctx_epsn[k], 1'b0);
      push_header(k, ctx_epsn[k] + 24'd1, 1'b0);
      wait_drain(2000);
      query_check(k, 1'b1);
      fill_gap(k);
      note("open and query commands");

      // close with a NAK queued and an ACK coalescing, then reopen
      k = 4 * 510 + 2;
      z = 4 * 509 + 1;
      open_conn(k, 24'h000300, 0);
      wait_cmd_idle();
      reg_write(REG_ACK_COUNT, 32'd15);
      reg_write(REG_ACK_AGE, 32'd5000);
      reg_write(REG_NAK_PACE, 32'd20000);
      start = cur_tick();
      psn = ctx_epsn[k];
      send_wait(k, psn + 24'd2, 1'b0);
      tx_ready_mode = READY_LOW;
      mark = descriptor_log.size();
      goto_tick(start + ctx_reorder[k]);
      repeat (NAK_WINDOW) @(posedge clk_core);
      model_expire(k, 16'(start + ctx_reorder[k]));
      pace_sent[k] = 1'b1;
      pace_last[k] = 15'(start + ctx_reorder[k]);
      send_wait(k, psn, 1'b1);
      cmd_start(OP_CLOSE, k);
      model_close_start(k);
      repeat (40) @(posedge clk_core);
      reg_expect(REG_STATUS, 32'h3, "STATUS while a close waits for a queued descriptor");
      reg_write(REG_CMD_PSN, 32'h42);
      ahb_access(1'b1, REG_CMD, {14'd0, 2'(OP_OPEN), 5'd0, 11'(z)}, 3'b010, data, error);
      if (!error) fail("CMD write while cmd_busy got OKAY");
      reg_expect(REG_STATUS, 32'h3, "STATUS after a refused CMD write");
      tx_ready_mode = READY_ALWAYS;
      wait_cmd_idle();
      model_close_done(k);
      if (count_descriptors(k, 1, mark) != 1 || count_descriptors(k, 0, mark) != 0)
        fail($sformatf("conn %0d: %0d NAK and %0d ACK descriptors around the close, expected 1 and 0",
                       k, count_descriptors(k, 1, mark), count_descriptors(k, 0, mark)));

      // a second close also waits for a descriptor queued before it
      tx_ready_mode = READY_LOW;
      mark = descriptor_log.size();
      send_wait(conns[0], ctx_epsn[conns[0]] - 24'd1, 1'b0);
      cmd_start(OP_CLOSE, conns[0]);
      model_close_start(conns[0]);
      repeat (40) @(posedge clk_core);
      reg_expect(REG_STATUS, 32'h3, "STATUS while a second close waits for a queued descriptor");
      tx_ready_mode = READY_ALWAYS;
      wait_cmd_idle();
      model_close_done(conns[0]);
      if (count_descriptors(conns[0], 0, mark) != 1)
        fail($sformatf("conn %0d: %0d ACK descriptors around the second close, expected 1", conns[0], count_descriptors(conns[0], 0, mark)));
      tick_window(cur_tick() + 5001, NAK_WINDOW);
      query_check(k, 1'b1);
      query_check(z, 1'b1);
      open_conn(k, 24'h000ABC, 0);
      wait_cmd_idle();
      query_check(k, 1'b1);
      start = cur_tick();
      expect_header(k, 24'h000ABD, 1'b1, KIND_OUTOFORDER, 1, 1'b1);
      expect_header(k, 24'h000ABF, 1'b0, KIND_OUTOFORDER, 2, 1'b1);
      wait_drain(2000);
      tick_window(start + ctx_reorder[k], NAK_WINDOW);
      push_header(k, 24'h000ABC, 1'b0);
      push_header(k, 24'h000ABE, 1'b0);
      wait_drain(2000);
      query_check(k, 1'b1);
      reg_write(REG_NAK_PACE, 32'd39);
      reg_write(REG_ACK_AGE, 32'd16);
      reg_write(REG_ACK_COUNT, 32'd4);
      note("close drops the pending ACK and NAK, CMD while busy gets ERROR, reopen starts fresh");

      finish_traffic(1'b1);
      check_counters(1'b0, 1'b1);
    endtask

    // TEST CORE RESET

    static function automatic int edges_since_core_rise();
      return int'($ceil((ahb_address_time - core_rise_time) / 2.5 - 0.001));
    endfunction

    // The core's ready flag reaches the fabric 11 to 12 edges after rst_core_n rises, and the check allows one edge either way
    static task automatic core_reset_checks(bit first_access, string what);
      bit [31:0] data;
      bit        error;
      int        waits;
      bit        aborted;
      int        edges;
      int        okay_count;

      if (first_access) begin
        @(posedge clk_fabric);
        ahb_now(1'b0, REG_STATUS, 32'd0, 3'b010, data, error, waits, aborted);
        if (!error) fail($sformatf("%s: AHB access in the first fabric cycle after rst_core_n rose got OKAY", what));
      end

      okay_count = 0;
      edges = 0;
      while (okay_count < 2 && edges < 200) begin
        @(posedge clk_fabric);
        ahb_now(1'b0, REG_STATUS, 32'd0, 3'b010, data, error, waits, aborted);
        edges = edges_since_core_rise();
        if (!error && edges <= 10) fail($sformatf("%s: OKAY for an access %0d fabric edges after rst_core_n rose", what, edges));
        if (error && edges >= 13) fail($sformatf("%s: ERROR for an access %0d fabric edges after rst_core_n rose", what, edges));
        if (!error && okay_count == 0) note($sformatf("%s: first OKAY for an access %0d fabric edges after rst_core_n rose", what, edges));
        if (!error) okay_count++;
        if (!error && data[0] && cycle < rst_rise_cycle + INIT_CYCLES) fail($sformatf("%s: STATUS.init_done set before the stores can be clear", what));
      end
      if (okay_count == 0) fail($sformatf("%s: AHB accesses still get ERROR %0d fabric edges after the reset", what, edges));

      wait_ready(4000);
      @(posedge clk_core);
      if (ready_rise_cycle < rst_rise_cycle + INIT_CYCLES)
        fail($sformatf("%s: rx ready rose %0d cycles after the reset", what, ready_rise_cycle - rst_rise_cycle));
      else note($sformatf("%s: rx ready rose %0d cycles after rst_core_n", what, ready_rise_cycle - rst_rise_cycle));
      reg_expect(REG_STATUS, 32'h1, "STATUS once rx ready is high");

      // registers back at reset values
      reg_expect(REG_CTRL, 32'h1, "CTRL after core reset");
      reg_expect(REG_REORDER_INIT, 32'd78, "REORDER_INIT after core reset");
      reg_expect(REG_NAK_PACE, 32'd39, "NAK_PACE after core reset");
      reg_expect(REG_ACK_COUNT, 32'd4, "ACK_COUNT after core reset");
      reg_expect(REG_ACK_AGE, 32'd16, "ACK_AGE after core reset");
      reg_expect(REG_CMD_PSN, 32'd0, "CMD_PSN after core reset");
    endtask

    static task automatic core_reset_setup(int local_base, bit [23:0] psn, int gap_local);
      int start;
      reg_write(REG_REORDER_INIT, 32'd40);
      reg_write(REG_NAK_PACE, 32'd1);
      reg_write(REG_ACK_COUNT, 32'd15);
      reg_write(REG_ACK_AGE, 32'd1000);
      open_resident(8, local_base, 1'b1);
      for (int s = 0; s < 4; s++) open_conn(4 * gap_local + s, psn, s % 2);
      wait_cmd_idle();
      start = cur_tick();
      for (int s = 0; s < 4; s++) push_header(4 * gap_local + s, psn + 24'd3, 1'b1);
      wait_drain(2000);
      tick_window(start + 40, NAK_WINDOW);

      gen_quiet();
      gen_ack_percent = 50;
      gen_swap_percent = 5;
      gen_duplicate_percent = 5;
      gen_on[0] = 1'b1;
      gen_on[1] = 1'b1;
      repeat (300) @(posedge clk_core);
    endtask

    static task automatic core_reset_after(int local_base, int gap_local, string what);
      int conn;
      // every connection is closed
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 8; k++) begin
          conn = s + 4 * (local_base + k);
          ctx_port[conn] = k % 2;
          rx_queue[k % 2].push_back(with_want(make_header(conn, 24'h000100, 1'b1), KIND_DROP, 0, 1'b0));
        end
        conn = 4 * gap_local + s;
        ctx_port[conn] = s % 2;
        rx_queue[s % 2].push_back(with_want(make_header(conn, 24'h000100, 1'b1), KIND_DROP, 0, 1'b0));
      end
      wait_drain(2000);
      for (int s = 0; s < 4; s++) begin
        query_check(4 * gap_local + s, 1'b1);
        query_check(s + 4 * local_base, 1'b1);
      end
      tick_window(cur_tick() + 300, NAK_WINDOW);
      check_counters(1'b0, 1'b1);
      note($sformatf("%s: every connection closed, nothing left from before the reset", what));
    endtask

    static task automatic run_core_reset();
      bit [31:0] data;
      bit        error;
      int        waits;
      bit        aborted;
      watchdog_cycles = 120000;
      time_step_ns = 0;

      // one core cycle, mid-traffic, with cached connections and expired gaps
      core_reset_setup(10, 24'h100000, 90);
      pulse_core_reset(1);
      gen_on[0] = 1'b0;
      gen_on[1] = 1'b0;
      if (!rx_holding[1]) rx_queue[1].push_back(make_header(4 * 90 + 1, 24'h100003, 1'b0));
      core_reset_checks(1'b1, "one-cycle core reset");
      core_reset_after(10, 90, "one-cycle core reset");

      // many cycles, with AHB accesses during the reset
      core_reset_setup(30, 24'h200000, 91);
      @(posedge clk_fabric);
      @(posedge clk_core);
      rst_core_n <= 1'b0;
      gen_on[0] = 1'b0;
      gen_on[1] = 1'b0;
      if (!rx_holding[0]) rx_queue[0].push_back(make_header(4 * 91, 24'h200003, 1'b0));

      // The slave sees the fall through its two-flop synchronizer, so an
      // access at the third fabric edge gets the two-cycle ERROR at once.
      repeat (2) @(posedge clk_fabric);
      ahb_now(1'b1, REG_REORDER_INIT, 32'd55, 3'b010, data, error, waits, aborted);
      if (aborted || !error || waits != 1)
        fail($sformatf("write at the third fabric edge after rst_core_n fell: error %0d after %0d wait states, expected an ERROR at once", error, waits));
      repeat (40) @(posedge clk_core);
      ahb_access(1'b1, REG_REORDER_INIT, 32'd55, 3'b010, data, error);
      if (!error) fail("AHB write during the core reset got OKAY");
      ahb_access(1'b0, REG_CTRL, 32'd0, 3'b010, data, error);
      if (!error) fail("AHB read during the core reset got OKAY");
      repeat (100) @(posedge clk_core);
      @(posedge clk_fabric);
      rst_core_n <= 1'b1;
      core_rise_time = $realtime;
      ahb_now(1'b0, REG_CTRL, 32'd0, 3'b010, data, error, waits, aborted);
      if (!error) fail("AHB access in the first fabric cycle after rst_core_n rose got OKAY");
      core_reset_checks(1'b0, "long core reset");
      core_reset_after(30, 91, "long core reset");

      // an access at the second fabric edge after the fall is refused as well
      @(posedge clk_fabric);
      @(posedge clk_core);
      rst_core_n <= 1'b0;
      @(posedge clk_fabric);
      ahb_now(1'b0, REG_CTRL, 32'd0, 3'b010, data, error, waits, aborted);
      if (aborted || !error) fail("read at the second fabric edge after rst_core_n fell got OKAY");
      repeat (20) @(posedge clk_core);
      @(posedge clk_fabric);
      rst_core_n <= 1'b1;
      core_rise_time = $realtime;
      core_reset_checks(1'b0, "short core reset");

      core_reset_test_mode();

      // traffic resumes
      open_resident(4, 50, 1'b0);
      gen_quiet();
      gen_ack_percent = 20;
      gen_swap_percent = 5;
      gen_on[0] = 1'b1;
      gen_on[1] = 1'b1;
      repeat (1000) @(posedge clk_core);
      drain_sender(4000);
      finish_traffic(1'b1);
      check_counters(1'b0, 1'b0);
    endtask

    // With test_mode high the reset pins reach the internal resets with no synchronizer or stretch
    static task automatic core_reset_test_mode();
      bit [31:0] data;
      bit        error;
      int        waits;
      bit        aborted;
      test_mode = 1'b1;
      repeat (4) @(posedge clk_core);

      @(posedge clk_fabric);
      @(posedge clk_core);
      rst_core_n <= 1'b0;
      repeat (2) @(posedge clk_core);
      if (rx0_ready || rx1_ready) fail("test mode: rx ready still high after the first edge of the core reset");
      @(posedge clk_fabric);
      ahb_now(1'b0, REG_CTRL, 32'd0, 3'b010, data, error, waits, aborted);
      if (aborted || !error || waits != 1) fail($sformatf("test mode: read during the core reset got error %0d after %0d wait states", error, waits));
      repeat (20) @(posedge clk_core);
      @(posedge clk_fabric);
      rst_core_n <= 1'b1;
      core_rise_time = $realtime;
      @(posedge clk_fabric);
      ahb_now(1'b0, REG_CTRL, 32'd0, 3'b010, data, error, waits, aborted);
      if (aborted || error || data != 32'h1) fail($sformatf("test mode: read at the second fabric edge after the core reset got %08h, error %0d", data, error));
      wait_ready(4000);
      @(posedge clk_core);
      if (ready_rise_cycle < rst_rise_cycle + INIT_CYCLES)
        fail($sformatf("test mode: rx ready rose %0d cycles after the reset", ready_rise_cycle - rst_rise_cycle));
      reg_expect(REG_STATUS, 32'h1, "STATUS after a core reset in test mode");

      @(posedge clk_fabric);
      rst_fabric_n <= 1'b0;
      repeat (2) begin
        @(posedge clk_fabric);
        if (!ahb_hreadyout || ahb_hresp) fail("test mode: HREADYOUT low or HRESP ERROR during the fabric reset");
      end
      @(posedge clk_fabric);
      rst_fabric_n <= 1'b1;
      ahb_now(1'b0, REG_NAK_PACE, 32'd0, 3'b010, data, error, waits, aborted);
      if (aborted || error || data != 32'd39) fail($sformatf("test mode: read at the first fabric edge after the fabric reset got %08h, error %0d", data, error));

      test_mode = 1'b0;
      repeat (4) @(posedge clk_core);
      reg_expect(REG_CTRL, 32'h1, "CTRL after leaving test mode");
      note("test mode: both reset pins act on the next edge");
    endtask

    // TEST FABRIC RESET

    static task automatic fabric_reset_during(bit write, bit [7:0] addr, bit [31:0] wdata);
      bit [31:0] data;
      bit        error;
      int        waits;
      bit        aborted;
      fork
        begin
          @(posedge clk_fabric);
          ahb_now(write, addr, wdata, 3'b010, data, error, waits, aborted);
          if (!aborted) fail("access did not see the fabric reset");
        end
        begin
          wait (ahb_phase == 2);
          repeat (3) @(posedge clk_fabric);
          rst_fabric_n <= 1'b0;
        end
      join
      repeat (3) @(posedge clk_fabric);
    endtask

    // The slave leaves reset at the second fabric edge after the pin rises and serves an access sampled at the next
    static task automatic fabric_reset_release(bit [7:0] addr, bit [31:0] want, string what);
      bit [31:0] data;
      bit        error;
      int        waits;
      bit        aborted;
      @(posedge clk_fabric);
      rst_fabric_n <= 1'b1;
      repeat (2) begin
        @(posedge clk_fabric);
        if (!ahb_hreadyout || ahb_hresp) fail("HREADYOUT low or HRESP ERROR while the slave leaves the fabric reset");
      end
      ahb_now(1'b0, addr, 32'd0, 3'b010, data, error, waits, aborted);
      if (aborted || error || data != want)
        fail($sformatf("%s: first access after the fabric reset read %08h (error %0d), expected %08h", what, data, error, want));
      else note($sformatf("%s: first access after the fabric reset completes with %0d wait states", what, waits));
    endtask

    static task automatic run_fabric_reset();
      int x;
      watchdog_cycles = 90000;
      reg_write(REG_NAK_PACE, 32'h1234);
      open_resident(8, 70, 1'b0);
      clear_counters();
      time_step_ns = 8;
      gen_quiet();
      gen_ack_percent = 25;
      gen_swap_percent = 5;
      gen_duplicate_percent = 5;
      gen_on[0] = 1'b1;
      gen_on[1] = 1'b1;
      repeat (300) @(posedge clk_core);

      // no access in flight
      @(posedge clk_fabric);
      rst_fabric_n <= 1'b0;
      repeat (6) begin
        @(posedge clk_fabric);
        if (!ahb_hreadyout || ahb_hresp) fail("HREADYOUT low or HRESP ERROR during the fabric reset");
      end

      // the slave in reset ignores a write, so NAK_PACE keeps its value
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= REG_NAK_PACE;
      ahb_hwrite <= 1'b1;
      ahb_hsize <= 3'b010;
      @(posedge clk_fabric);
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 1'b0;
      ahb_hwdata <= 32'h4321;
      repeat (30) begin
        @(posedge clk_fabric);
        if (!ahb_hreadyout || ahb_hresp) fail("HREADYOUT low or HRESP ERROR for a write during the fabric reset");
      end
      fabric_reset_release(REG_NAK_PACE, 32'h1234, "idle bus");

      // a register write waiting for the core
      fabric_reset_during(1'b1, REG_CMD_PSN, 32'h000ABCDE);
      fabric_reset_release(REG_NAK_PACE, 32'h1234, "write in flight");
      reg_expect(REG_CMD_PSN, 32'h000ABCDE, "write cut by the fabric reset");
      cfg_cmd_psn = 32'h000ABCDE;

      // a command write waiting for the core takes effect once
      x = 4 * 300 + 2;
      fabric_reset_during(1'b1, REG_CMD, {14'd0, 2'(OP_OPEN), 5'd0, 11'(x)});
      fabric_reset_release(REG_ACK_AGE, 32'd16, "command in flight");
      wait_cmd_idle();
      model_open(x, 24'hABCDE, 0);
      sender_reset(x, 24'hABCDE);
      for (int i = 0; i < 5; i++) push_header(x, 24'hABCDE + 24'(i), 1'b0);
      wait_conn_idle(x, 2000);
      query_check(x, 1'b0);

      // a read waiting for the core
      fabric_reset_during(1'b0, REG_CNT_HEADERS, 32'd0);
      fabric_reset_release(REG_REORDER_MAX, 32'd800, "read in flight");

      repeat (500) @(posedge clk_core);
      drain_sender(4000);
      finish_traffic(1'b1);
      check_counters(1'b0, 1'b0);
    endtask

    // TEST STRESS

    static task automatic stress_check_conn(int conn, bit reopen);
      int port;
      port = ctx_port[conn];
      sender_paused[conn] = 1'b1;
      wait_conn_idle(conn, 4000);
      purge_retransmits(conn);
      query_check(conn, 1'b0);
      if (reopen) begin
        close_conn(conn);
        open_conn(conn, 24'(random_below(1 << 24)), port);
        wait_cmd_idle();
      end
      sender_paused[conn] = 1'b0;
    endtask

    static task automatic run_stress();
      int conn;
      watchdog_cycles = 150000;
      reg_write(REG_REORDER_INIT, 32'd40);
      reg_write(REG_REORDER_MAX, 32'd120);
      reg_write(REG_NAK_RETRY, 32'd60);
      reg_write(REG_NAK_PACE, 32'd20);
      open_resident(20, 100, 1'b0);
      for (int i = 0; i < 8; i++) closed_conns[i % 2].push_back(4 * (400 + i) + (i % 4));
      clear_counters();

      time_step_ns = 16;
      gen_quiet();
      gen_ack_percent = 20;
      gen_swap_percent = 10;
      gen_duplicate_percent = 5;
      gen_loss_percent = 2;
      gen_non_rc_percent = 1;
      gen_closed_percent = 1;
      gen_window = 48;
      gen_on[0] = 1'b1;
      gen_on[1] = 1'b1;
      for (int phase = 0; phase < 6; phase++) begin
        vd_ready_mode = random_below(3);
        tx_ready_mode = random_below(3);
        repeat (1200) @(posedge clk_core);
        conn = port_conns[phase % 2][random_below(port_conns[phase % 2].size())];
        stress_check_conn(conn, phase % 2 == 1);
      end
      vd_ready_mode = READY_ALWAYS;
      tx_ready_mode = READY_ALWAYS;
      note("random traffic with losses, back-pressure, queries and reopened connections");

      drain_sender(30000);
      finish_traffic(1'b1);
      for (int i = 0; i < 4; i++) query_check(port_conns[i % 2][i], 1'b0);
      check_counters(1'b0, 1'b0);
    endtask

    // TEST SLOT STARVATION

    // Slice 1 takes an AckReq header in almost every cycle, each raising an
    // ACK event, while a timeout op and then a close wait for an event slot
    static task automatic run_slot_starvation();
      int        x;
      int        y;
      int        z;
      int        idle;
      int        start;
      int        mark;
      int        late;
      longint    load_cycle;
      longint    load_count;
      longint    expiry_cycle;
      longint    nak_cycle;
      longint    close_cycle;
      longint    rate;
      bit [23:0] before_y;
      bit [23:0] before_z;
      bit [31:0] status;
      bit [31:0] owed;
      watchdog_cycles = 40000;
      time_step_ns = 0;
      reg_write(REG_REORDER_INIT, 32'd6);
      reg_write(REG_REORDER_MIN, 32'd1);
      reg_write(REG_REORDER_MAX, 32'd8000);
      reg_write(REG_NAK_RETRY, 32'd8000);
      reg_write(REG_NAK_PACE, 32'd0);
      reg_write(REG_ACK_COUNT, 32'd1);
      reg_write(REG_ACK_AGE, 32'd2);
      x = 1 + 4 * 320;
      y = 1 + 4 * 321;
      z = 1 + 4 * 322;
      idle = 1 + 4 * 323;
      open_conn(x, 24'd100, 0);
      open_conn(y, 24'd0, 0);
      open_conn(z, 24'd0, 1);
      open_conn(idle, 24'd0, 0);
      wait_cmd_idle();
      clear_counters();

      // the gap opens, then 1.2 headers per cycle are offered to slice 1
      goto_tick(2000);
      start = cur_tick();
      expect_header(x, 24'd101, 1'b0, KIND_OUTOFORDER, 1, 1'b1);
      wait_drain(2000);
      port_conns[0].push_back(y);
      port_conns[1].push_back(z);
      gen_quiet();
      gen_offer_percent = 60;
      gen_ack_percent = 100;
      gen_on[0] = 1'b1;
      gen_on[1] = 1'b1;
      repeat (200) @(posedge clk_core);
      load_cycle = cycle;
      load_count = count_accepted[0] + count_accepted[1];

      // expiry under load
      mark = descriptor_log.size();
      goto_tick(start + cfg_reorder_init);
      expiry_cycle = cycle;
      nak_cycle = -1;
      while (nak_cycle < 0 && cycle - expiry_cycle < STARVE_WINDOW) begin
        @(posedge clk_core);
        for (; mark < descriptor_log.size(); mark++) begin
          if (int'(descriptor_log[mark].data[34:24]) == x && descriptor_log[mark].data[35]) nak_cycle = longint'(descriptor_log[mark].cycle);
        end
      end
      if (nak_cycle < 0)
        fail($sformatf("no NAK for conn %0d within %0d cycles of its gap's expiry while slice 1 takes a header in almost every cycle",
                       x, STARVE_WINDOW));
      else note($sformatf("NAK for conn %0d %0d cycles after its gap expired, under full load", x, nak_cycle - expiry_cycle));
      model_expire(x, 16'(start + cfg_reorder_init));
      pace_sent[x] = 1'b1;
      pace_last[x] = 15'(start + cfg_reorder_init);

      // close of an idle connection of the slice under the same load
      before_y = ctx_epsn[y];
      before_z = ctx_epsn[z];
      cmd_start(OP_CLOSE, idle);
      model_close_start(idle);
      close_cycle = cycle;
      status = 32'h2;
      while (status[1] && cycle - close_cycle < STARVE_WINDOW) reg_read(REG_STATUS, status);
      if (status[1]) fail($sformatf("close of conn %0d: STATUS.cmd_busy still set %0d cycles after the CMD write, under full load", idle, cycle - close_cycle));
      else note($sformatf("close of conn %0d done %0d cycles after the CMD write, under full load", idle, cycle - close_cycle));

      // AckReq headers taken before the close are acknowledged while the load lasts
      repeat (STARVE_WINDOW) @(posedge clk_core);
      late = 0;
      foreach (req_list[y][i]) if (psn_after(before_y, req_list[y][i])) late++;
      foreach (req_list[z][i]) if (psn_after(before_z, req_list[z][i])) late++;
      if (late != 0)
        fail($sformatf("%0d AckReq PSNs of conns %0d and %0d taken before the close still unacknowledged %0d cycles on, under full load",
                       late, y, z, cycle - close_cycle));
      rate = (count_accepted[0] + count_accepted[1] - load_count) * 1000 / (cycle - load_cycle);
      if (rate < 900) fail($sformatf("slice 1 took only %0d headers per 1,000 cycles, too few to load its event slots", rate));
      else note($sformatf("slice 1 took %0d headers per 1,000 cycles", rate));

      gen_on[0] = 1'b0;
      gen_on[1] = 1'b0;
      wait_drain(4000);
      reg_read(REG_CNT_ACK_OWED, owed);
      note($sformatf("%0d ACK events owed under load", owed));
      if (status[1]) wait_cmd_idle();
      model_close_done(idle);
      repeat (NAK_WINDOW) @(posedge clk_core);
      send_wait(x, 24'd100, 1'b0);
      flush_acks();
      check_counters(1'b0, 1'b0);
    endtask

    // TEST PACED OWED ACK

    // An AckReq header finds no event slot, so its ACK is owed, and the next
    // NAK of its connection, which would acknowledge it, is held back by pacing
    static task automatic run_paced_owed_ack();
      int        x;
      int        other;
      int        start;
      int        mark;
      bit        owed_psn_left;
      bit [23:0] e;
      bit [31:0] owed_before;
      bit [31:0] owed_after;
      watchdog_cycles = 40000;
      time_step_ns = 0;
      reg_write(REG_NAK_PACE, 32'd400);
      reg_write(REG_REORDER_INIT, 32'd3);
      reg_write(REG_REORDER_MIN, 32'd3);
      reg_write(REG_REORDER_MAX, 32'd3);
      reg_write(REG_NAK_RETRY, 32'd4000);
      reg_write(REG_ACK_COUNT, 32'd15);
      reg_write(REG_ACK_AGE, 32'd3);
      x = 3 + 4 * 330;
      other = 3 + 4 * 331;
      e = 24'h001000;
      open_conn(x, e, 1);
      open_conn(other, 24'h002000, 0);
      wait_cmd_idle();
      clear_counters();
      goto_tick(3000);

      // a drop beyond the window opens a gap whose NAK passes pacing, and an in-order header closes it
      start = cur_tick();
      mark = descriptor_log.size();
      expect_header(x, e + 24'd5000, 1'b0, KIND_DROP, 0, 1'b1);
      wait_drain(2000);
      goto_tick(start + 3);
      repeat (NAK_WINDOW) @(posedge clk_core);
      if (count_descriptors(x, 1, mark) != 1) fail($sformatf("conn %0d: %0d NAKs for the first gap, expected 1", x, count_descriptors(x, 1, mark)));
      model_expire(x, 16'(start + 3));
      pace_sent[x] = 1'b1;
      pace_last[x] = 15'(start + 3);
      expect_header(x, e, 1'b0, KIND_INORDER, 0, 1'b0);
      wait_drain(2000);

      // with tx_ready low, duplicates fill the descriptor queue and the slice's event slots
      tx_ready_mode = READY_LOW;
      for (int i = 0; i < 80; i++) push_header(other, ctx_epsn[other] - 24'd1, 1'b0);
      wait_drain(4000);
      reg_read(REG_CNT_ACK_OWED, owed_before);
      expect_header(x, e + 24'd1, 1'b1, KIND_INORDER, 0, 1'b0);
      wait_drain(2000);
      reg_read(REG_CNT_ACK_OWED, owed_after);
      if (owed_after != owed_before + 32'd1)
        fail($sformatf("conn %0d: CNT_ACK_OWED went from %0d to %0d for an AckReq header with no event slot free, expected one more",
                       x, owed_before, owed_after));

      // a second gap expires before tx_ready rises, well inside NAK_PACE of the first NAK
      start = cur_tick();
      expect_header(x, e + 24'd2 + 24'd5000, 1'b0, KIND_DROP, 0, 1'b1);
      wait_drain(2000);
      goto_tick(start + 3);
      repeat (NAK_WINDOW) @(posedge clk_core);
      model_expire(x, 16'(start + 3));
      tx_ready_mode = READY_ALWAYS;
      wait_tx_idle();
      expect_header(x, e + 24'd2, 1'b0, KIND_INORDER, 0, 1'b0);
      wait_drain(2000);

      // an owed ACK needs a scanner pass and then ACK_AGE ticks in the coalescing table
      repeat (NAK_WINDOW) @(posedge clk_core);
      tick_window(cur_tick() + cfg_ack_age + 1, ACK_WINDOW);
      owed_psn_left = 1'b1;
      foreach (req_list[x][i]) if (req_list[x][i] == e + 24'd1) owed_psn_left = 1'b0;
      if (!owed_psn_left)
        fail($sformatf("conn %0d: no ACK with PSN %06h or above and no NAK above it left after its owed ACK's NAK was held back by pacing",
                       x, e + 24'd1));
      else note("an owed ACK whose NAK is held back by pacing still leaves");
      check_ack_coverage();
      check_counters(1'b0, 1'b0);
    endtask

    // TEST EARLY FILL

    // The header that fills the gap comes on the other port with an arrival
    // time in an earlier tick than the header that opened it
    static task automatic run_early_fill();
      int         x;
      int         early [2];
      bit [127:0] interval;
      bit [31:0]  timer;
      header_t    h;
      watchdog_cycles = 20000;
      time_step_ns = 0;
      reg_write(REG_REORDER_INIT, 32'd400);
      reg_write(REG_REORDER_MIN, 32'd10);
      reg_write(REG_REORDER_MAX, 32'd8000);
      reg_write(REG_NAK_RETRY, 32'd8000);
      reg_write(REG_NAK_PACE, 32'd0);
      x = 2 + 4 * 340;
      open_conn(x, 24'h003000, 0);
      wait_cmd_idle();
      goto_tick(5000);

      // 400 + (0 - 400) / 8 = 350, then 350 + (0 - 350) / 8 = 306
      early = '{256, 128};
      for (int i = 0; i < 2; i++) begin
        rx_queue[0].push_back(with_want(make_header(x, ctx_epsn[x] + 24'd1, 1'b0), KIND_OUTOFORDER, 1, 1'b1));
        wait_drain(2000);
        h = with_want(make_header(x, ctx_epsn[x], 1'b0), KIND_INORDER, 0, 1'b0);
        h.early_ns = 16'(early[i]);
        rx_queue[1].push_back(h);
        wait_drain(2000);
        if (ctx_reorder[x] != (i == 0 ? 350 : 306)) fail($sformatf("bench model holds reorder %0d for conn %0d", ctx_reorder[x], x));
        query_conn(x, interval, timer);
        if (interval != model_interval(x)) fail($sformatf("query conn %0d: interval word %032h, expected %032h", x, interval, model_interval(x)));
        if (timer[31:30] != 2'b00 || int'(timer[28:16]) != ctx_reorder[x])
          fail($sformatf("conn %0d: QUERY_TIMER %08h (reorder %0d) after a fill by a header %0d ns older than the gap, expected reorder %0d",
                         x, timer, timer[28:16], early[i], ctx_reorder[x]));
        goto_tick(cur_tick() + 1);
      end
      if (errors == 0) note("a header that arrived before the gap opened fills it with a fill time of 0");
      finish_traffic(1'b1);
      check_counters(1'b0, 1'b1);
    endtask

    // TEST ACK AGE

    // Three entries come of age together. A duplicate's immediate ACK flushes
    // the last one, and the connection's next ACK allocates a new entry at
    // once. The pair is swept over its cycle in the tick and the cycle of the
    // tick change, across the age scan.
    static task automatic run_ack_age();
      int          x;
      int          others [2];
      int          tick;
      int          mark;
      int          immediate;
      int          fresh;
      int          early_count;
      int          delay;
      int          spacing;
      int          phase;
      bit [23:0]   first;
      string       early_example;
      descriptor_t entry;
      watchdog_cycles = 80000;
      time_step_ns = 0;
      reg_write(REG_ACK_AGE, 32'd1);
      reg_write(REG_ACK_COUNT, 32'd9);
      x = 4 * 350;
      others = '{4 * 351 + 1, 4 * 352 + 2};
      open_conn(x, 24'h004000, 0);
      open_conn(others[0], 24'h005000, 1);
      open_conn(others[1], 24'h006000, 0);
      wait_cmd_idle();
      clear_counters();
      goto_tick(7000);
      early_count = 0;
      early_example = "";

      for (int run = 0; run < 64; run++) begin
        delay = run % 4;
        spacing = (run / 4) % 2;
        phase = run / 8;
        tick = cur_tick();
        first = ctx_epsn[x];
        foreach (others[k]) send_wait(others[k], ctx_epsn[others[k]], 1'b1);
        send_wait(x, first, 1'b1);
        repeat (50) @(posedge clk_core);
        mark = descriptor_log.size();

        // next tick, then the duplicate and the in-order AckReq header
        while (cycle % 8 != longint'(phase)) @(posedge clk_core);
        @(negedge clk_core);
        time_jump_ns = 128;
        while (pin_rx_time[22:7] != 16'(tick + 1)) @(posedge clk_core);
        repeat (delay) @(posedge clk_core);
        push_header(x, first, 1'b0);
        repeat (spacing) @(posedge clk_core);
        push_header(x, first + 24'd1, 1'b1);
        wait_drain(2000);
        repeat (ACK_WINDOW) @(posedge clk_core);

        immediate = 0;
        fresh = 0;
        for (int i = mark; i < descriptor_log.size(); i++) begin
          entry = descriptor_log[i];
          if (int'(entry.data[34:24]) != x) continue;
          if (entry.data[23:0] == first && entry.data[36]) immediate++;
          if (entry.data[23:0] == first + 24'd1) begin
            fresh++;
            if (early_count == 0)
              early_example = $sformatf("first %016h (merged %0d, stamp %0d, entry allocated in tick %0d)",
                                     entry.data, entry.data[44:37], entry.data[60:45], tick + 1);
          end
        end
        if (immediate != 1) fail($sformatf("run %0d: %0d immediate ACKs for PSN %06h, expected 1", run, immediate, first));
        if (fresh != 0) early_count++;

        // the new entry comes of age one tick on
        goto_tick(tick + 2);
        repeat (ACK_WINDOW) @(posedge clk_core);
        if (fresh == 0) begin
          for (int i = mark; i < descriptor_log.size(); i++) begin
            entry = descriptor_log[i];
            if (int'(entry.data[34:24]) == x && entry.data[23:0] == first + 24'd1) begin
              fresh++;
              if (entry.data[36:35] != 2'b00 || entry.data[44:37] != 8'd1 || entry.data[60:45] != 16'(tick + 2))
                fail($sformatf("run %0d: aged ACK %016h, expected merged 1 and stamp %0d", run, entry.data, tick + 2));
            end
          end
          if (fresh != 1) fail($sformatf("run %0d: %0d ACKs for PSN %06h once its entry was ACK_AGE old, expected 1", run, fresh, first + 24'd1));
        end
      end
      if (early_count != 0)
        fail($sformatf("in %0d of 64 runs the entry allocated just after the immediate ACK left before it was ACK_AGE (1) tick old; %s",
                       early_count, early_example));
      else note("an entry allocated just after an immediate ACK's flush stays until it is ACK_AGE old");
      flush_acks();
      check_counters(1'b0, 1'b1);
    endtask

    // TEST OWED ACK RATE

    // Counts the headers accepted in the RATE_WINDOW cycles after the marks,
    // in all and for each port from window_port_mark, moves the marks to the
    // window's end, then reads CNT_ACK_OWED
    static task automatic rate_window(inout longint mark_cycle, inout longint mark_count, output longint taken,
                                      inout bit [31:0] owed, output bit [31:0] owed_rise);
      bit [31:0] owed_now;
      while (cycle < mark_cycle + RATE_WINDOW) @(negedge clk_core);
      taken = count_accepted[0] + count_accepted[1] - mark_count;
      mark_cycle = cycle;
      mark_count = count_accepted[0] + count_accepted[1];
      for (int p = 0; p < 2; p++) begin
        window_port_taken[p] = count_accepted[p] - window_port_mark[p];
        window_port_mark[p] = count_accepted[p];
      end
      reg_read(REG_CNT_ACK_OWED, owed_now);
      owed_rise = owed_now - owed;
      owed = owed_now;
    endtask

    // Both ports offer AckReq headers for the stream connections of one slice
    // in every cycle, all hits, while gaps of another connection of that
    // slice expire. Each round varies the pause before its gap.
    static task automatic owed_ack_rate_case(int slice, int streams, int rounds);
      int        x;
      int        conn;
      int        case_mark;
      int        scan;
      int        nak_index;
      bit        short_window;
      longint    mark_cycle;
      longint    mark_count;
      longint    taken;
      longint    expiry_cycle;
      longint    nak_delay;
      bit [15:0] age;
      bit [15:0] expiry_tick;
      bit [15:0] stamp;
      bit [63:0] nak;
      bit [31:0] owed;
      bit [31:0] owed_rise;
      string     label;
      string     counts;
      string     rises;
      x = slice + 4 * 360;
      label = $sformatf("slice %0d, %0d stream connections", slice, streams);
      port_conns[0].delete();
      port_conns[1].delete();
      for (int k = 0; k < streams; k++) begin
        conn = slice + 4 * (361 + k);
        port_conns[ctx_port[conn]].push_back(conn);
      end
      label = $sformatf("%s (%0d on port 0, %0d on port 1)", label, port_conns[0].size(), port_conns[1].size());
      gen_quiet();
      gen_mode = GEN_CYCLE;
      gen_ack_percent = 100;
      gen_next_index = '{0, 0};
      case_mark = descriptor_log.size();

      // full load before the gap
      gen_on[0] = 1'b1;
      gen_on[1] = 1'b1;
      repeat (200) @(posedge clk_core);
      reg_read(REG_CNT_ACK_OWED, owed);
      @(negedge clk_core);
      mark_cycle = cycle;
      mark_count = count_accepted[0] + count_accepted[1];
      rate_window(mark_cycle, mark_count, taken, owed, owed_rise);
      if (taken < RATE_WINDOW)
        fail($sformatf("%s: %0d headers in %0d cycles before any gap, below one per cycle on cache hits (CNT_ACK_OWED +%0d)",
                       label, taken, RATE_WINDOW, owed_rise));
      else note($sformatf("%s: %0d headers in %0d cycles before any gap, CNT_ACK_OWED +%0d", label, taken, RATE_WINDOW, owed_rise));

      for (int r = 1; r <= rounds; r++) begin

        // a pause, the gap, and the load again
        gen_on[0] = 1'b0;
        gen_on[1] = 1'b0;
        repeat (20 + 9 * (r - 1)) @(posedge clk_core);
        scan = descriptor_log.size();
        expect_header(x, ctx_epsn[x] + 24'd1, 1'b0, KIND_OUTOFORDER, 1, 1'b1);
        gen_on[0] = 1'b1;
        gen_on[1] = 1'b1;
        while (!ctx_gap[x]) @(posedge clk_core);

        // expiry under load, with CNT_ACK_OWED taken one tick before
        expiry_tick = ctx_gap_start[x] + 16'(ctx_reorder[x]);
        age = 16'(cur_tick()) - ctx_gap_start[x];
        while (int'(age) + 1 < ctx_reorder[x]) begin
          @(posedge clk_core);
          age = 16'(cur_tick()) - ctx_gap_start[x];
        end
        reg_read(REG_CNT_ACK_OWED, owed);
        while (int'(age) < ctx_reorder[x]) begin
          @(posedge clk_core);
          age = 16'(cur_tick()) - ctx_gap_start[x];
        end
        expiry_cycle = cycle;
        nak_index = -1;
        nak_delay = -1;
        while (nak_index < 0 && cycle - expiry_cycle < NAK_WINDOW) begin
          @(posedge clk_core);
          for (; scan < descriptor_log.size(); scan++) begin
            if (int'(descriptor_log[scan].data[34:24]) == x && descriptor_log[scan].data[35]) nak_index = scan;
          end
        end
        if (nak_index < 0) begin
          fail($sformatf("%s, round %0d: no NAK for conn %0d within %0d cycles of its gap's expiry", label, r, x, NAK_WINDOW));
        end else begin
          nak = descriptor_log[nak_index].data;
          nak_delay = longint'(descriptor_log[nak_index].cycle) - expiry_cycle;
          stamp = nak[60:45];
          if (nak[23:0] != ctx_epsn[x] || 16'(stamp - expiry_tick) > 16'(16'(cur_tick()) - expiry_tick))
            fail($sformatf("%s, round %0d: NAK %016h for conn %0d, expected PSN %06h and a stamp from tick %0d on",
                           label, r, nak, x, ctx_epsn[x], expiry_tick));
          model_expire(x, stamp);
          pace_sent[x] = 1'b1;
          pace_last[x] = stamp[14:0];
        end

        // windows from the NAK's departure
        @(negedge clk_core);
        mark_cycle = cycle;
        mark_count = count_accepted[0] + count_accepted[1];
        short_window = 1'b0;
        counts = "";
        rises = "";
        for (int w = 0; w < RATE_WINDOWS; w++) begin
          rate_window(mark_cycle, mark_count, taken, owed, owed_rise);
          if (taken < RATE_WINDOW) short_window = 1'b1;
          counts = {counts, (w == 0) ? "" : ", ", $sformatf("%0d", taken)};
          rises = {rises, (w == 0) ? "" : ", ", $sformatf("+%0d", owed_rise)};
        end
        if (short_window)
          fail($sformatf("%s, round %0d: NAK %0d cycles after the expiry, then %s headers in %0d-cycle windows, expected %0d in each (CNT_ACK_OWED %s)",
                         label, r, nak_delay, counts, RATE_WINDOW, RATE_WINDOW, rises));
        else note($sformatf("%s, round %0d: NAK %0d cycles after the expiry, then %s headers in %0d-cycle windows, CNT_ACK_OWED %s",
                            label, r, nak_delay, counts, RATE_WINDOW, rises));

        // the gap closes under load
        expect_header(x, ctx_epsn[x], 1'b0, KIND_INORDER, 0, 1'b0);
        while (ctx_gap[x]) @(posedge clk_core);
      end

      gen_on[0] = 1'b0;
      gen_on[1] = 1'b0;
      wait_drain(4000);
      if (count_descriptors(x, 1, case_mark) != rounds)
        fail($sformatf("%s: %0d NAKs for conn %0d, expected %0d", label, count_descriptors(x, 1, case_mark), x, rounds));

      // Let every coalesced ACK come of age now. Entries left in the table
      // would otherwise flush under the next case's load and take the merge
      // cycles that its events need.
      goto_tick(cur_tick() + cfg_ack_age + 1);
      wait_tx_idle();
    endtask

    // Slices 1 to 3 spread their streams evenly over both ports, and slice 0
    // puts all but one of its connections on port 0, so that each of those
    // comes round only every 28 cycles. Slices 3 and 0 hold 16 open
    // connections, as many as their cache entries, so every header and
    // timeout op stays a hit.
    static task automatic run_owed_ack_rate();
      int streams [4];
      int port1 [4];
      int rounds [4];
      watchdog_cycles = 120000;
      time_step_ns = 1;
      reg_write(REG_REORDER_INIT, 32'd40);
      reg_write(REG_REORDER_MIN, 32'd40);
      reg_write(REG_REORDER_MAX, 32'd40);
      reg_write(REG_NAK_RETRY, 32'd8000);
      reg_write(REG_NAK_PACE, 32'd0);
      reg_write(REG_ACK_COUNT, 32'd8);
      reg_write(REG_ACK_AGE, 32'd4);
      streams = '{15, 2, 8, 15};
      port1 = '{1, 1, 4, 7};
      rounds = '{4, 1, 1, 1};
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < streams[s]; k++) open_conn(s + 4 * (361 + k), 24'd0, int'(k >= streams[s] - port1[s]));
      end
      for (int s = 0; s < 4; s++) open_conn(s + 4 * 360, 24'd100, 0);
      wait_cmd_idle();
      clear_counters();
      miss_policy = POLICY_RESIDENT;

      for (int s = 1; s < 4; s++) owed_ack_rate_case(s, streams[s], rounds[s]);
      owed_ack_rate_case(0, streams[0], rounds[0]);
      flush_acks();
      check_counters(1'b1, 1'b0);
    endtask

    // TEST STALE STORE RATE

    // Store words are written only at write-back. Fourteen connections of
    // slice 1 are evicted with an owed ACK while TX is stalled, then filled
    // by timeout ops that send the ACK, so each store word keeps ack_owed
    // while the connection stays cached. Both ports then stream AckReq
    // headers to two other cached connections of the slice.
    static task automatic run_stale_store_rate();
      int        stream [2];
      int        probes [$];
      int        fillers [$];
      int        late;
      bit        short_window;
      longint    mark_cycle;
      longint    mark_count;
      longint    taken;
      bit [31:0] owed;
      bit [31:0] owed_before;
      bit [31:0] owed_rise;
      bit [31:0] miss_before;
      bit [31:0] miss_after;
      string     counts;
      string     rises;
      header_t   h;
      watchdog_cycles = 40000;
      time_step_ns = 1;
      stream = '{1 + 4 * 200, 1 + 4 * 201};
      for (int i = 0; i < 14; i++) probes.push_back(1 + 4 * (100 + i));
      for (int j = 0; j < 18; j++) fillers.push_back(1 + 4 * (300 + j));
      open_conn(stream[0], 24'd0, 0);
      open_conn(stream[1], 24'd0, 1);
      foreach (fillers[j]) open_conn(fillers[j], 24'h001000, j % 2);
      foreach (probes[i]) open_conn(probes[i], 24'h002000, i % 2);
      wait_cmd_idle();
      clear_counters();

      // duplicates fill the event slots while TX is stalled
      tx_ready_mode = READY_LOW;
      for (int i = 0; i < 100; i++) push_header(probes[0], ctx_epsn[probes[0]] - 24'd1, 1'b0);
      wait_drain(4000);

      // one owed ACK per probe connection
      reg_read(REG_CNT_ACK_OWED, owed_before);
      foreach (probes[i]) push_header(probes[i], ctx_epsn[probes[i]], 1'b1);
      wait_drain(4000);
      reg_read(REG_CNT_ACK_OWED, owed);
      if (owed - owed_before != 32'd14)
        fail($sformatf("CNT_ACK_OWED rose by %0d for 14 AckReq headers with no event slot free, expected 14", owed - owed_before));

      // 18 fillers evict every probe connection dirty
      foreach (fillers[j]) push_header(fillers[j], ctx_epsn[fillers[j]], 1'b0);
      wait_drain(4000);
      repeat (100) @(posedge clk_core);

      // timeout ops refill and send the ACKs
      reg_read(REG_CNT_MISS, miss_before);
      tx_ready_mode = READY_ALWAYS;
      repeat (NAK_WINDOW) @(posedge clk_core);
      goto_tick(cur_tick() + cfg_ack_age + 1);
      repeat (ACK_WINDOW) @(posedge clk_core);
      reg_read(REG_CNT_MISS, miss_after);
      late = 0;
      foreach (probes[i]) late += req_list[probes[i]].size();
      if (late != 0) fail($sformatf("%0d owed ACKs of the probe connections still unsent after TX resumed", late));
      if (miss_after - miss_before != 32'd14)
        fail($sformatf("CNT_MISS rose by %0d while timeout ops sent the owed ACKs, expected 14, one fill per evicted probe connection",
                       miss_after - miss_before));

      // each probe connection is cached again
      foreach (probes[i]) begin
        h = with_want(make_header(probes[i], ctx_epsn[probes[i]], 1'b0), KIND_INORDER, 0, 1'b0);
        h.miss = MISS_HIT;
        rx_queue[ctx_port[probes[i]]].push_back(h);
      end
      wait_drain(4000);

      // full-rate AckReq stream on two more connections
      port_conns[0].delete();
      port_conns[1].delete();
      port_conns[0].push_back(stream[0]);
      port_conns[1].push_back(stream[1]);
      gen_quiet();
      gen_mode = GEN_CYCLE;
      gen_ack_percent = 100;
      gen_next_index = '{0, 0};
      gen_on[0] = 1'b1;
      gen_on[1] = 1'b1;
      repeat (200) @(posedge clk_core);
      miss_policy = POLICY_RESIDENT;
      reg_read(REG_CNT_MISS, miss_before);
      reg_read(REG_CNT_ACK_OWED, owed);
      @(negedge clk_core);
      mark_cycle = cycle;
      mark_count = count_accepted[0] + count_accepted[1];
      short_window = 1'b0;
      counts = "";
      rises = "";
      for (int w = 0; w < RATE_WINDOWS; w++) begin
        rate_window(mark_cycle, mark_count, taken, owed, owed_rise);
        if (taken < RATE_WINDOW) short_window = 1'b1;
        counts = {counts, (w == 0) ? "" : ", ", $sformatf("%0d", taken)};
        rises = {rises, (w == 0) ? "" : ", ", $sformatf("+%0d", owed_rise)};
      end
      reg_read(REG_CNT_MISS, miss_after);
      if (short_window)
        fail($sformatf("slice 1 with 14 cached connections whose store words still hold a sent ACK as owed: %s headers in %0d-cycle windows of an all-hit AckReq stream on both ports, expected %0d in each, one header per cycle on cache hits (CNT_ACK_OWED %s, CNT_MISS +%0d)",
                       counts, RATE_WINDOW, RATE_WINDOW, rises, miss_after - miss_before));
      else note($sformatf("slice 1 with 14 cached connections whose store words still hold a sent ACK as owed: %s headers in %0d-cycle windows, CNT_ACK_OWED %s, CNT_MISS +%0d",
                          counts, RATE_WINDOW, rises, miss_after - miss_before));
      if (miss_after != miss_before) fail($sformatf("CNT_MISS rose by %0d during the stream, expected none", miss_after - miss_before));

      gen_on[0] = 1'b0;
      gen_on[1] = 1'b0;
      wait_drain(4000);
      flush_acks();
      check_counters(1'b0, 1'b0);
    endtask

    // TEST TWO SLICE RATE

    // Port 0 streams in-order AckReq headers over per_slice connections of
    // slice 0, and port 1 over as many of slice 2, all hits, so each slice
    // should take one header in every cycle. Once the stream stops, the ACK
    // descriptors must reach the last PSN of every stream connection.
    static task automatic two_slice_rate_case(int per_slice, int local_base);
      int        conn;
      int        mark;
      int        scan;
      int        naks;
      int        bound;
      int        late;
      bit        short_window;
      longint    mark_cycle;
      longint    mark_count;
      longint    taken;
      longint    stop_cycle;
      longint    slowest;
      bit [23:0] last_psn [int];
      longint    reached [int];
      bit [31:0] owed;
      bit [31:0] owed_rise;
      bit [31:0] miss_before;
      bit [31:0] miss_after;
      string     label;
      string     counts;
      string     rises;
      descriptor_t entry;
      label = $sformatf("%0d connections on each of slices 0 and 2", per_slice);
      port_conns[0].delete();
      port_conns[1].delete();
      for (int i = 0; i < per_slice; i++) begin
        open_conn(4 * (local_base + i), 24'd0, 0);
        open_conn(2 + 4 * (local_base + i), 24'd0, 1);
        port_conns[0].push_back(4 * (local_base + i));
        port_conns[1].push_back(2 + 4 * (local_base + i));
      end
      wait_cmd_idle();
      reg_read(REG_CNT_MISS, miss_before);
      mark = descriptor_log.size();

      // warm-up
      gen_quiet();
      gen_mode = GEN_CYCLE;
      gen_ack_percent = 100;
      gen_next_index = '{0, 0};
      gen_on[0] = 1'b1;
      gen_on[1] = 1'b1;
      repeat (RATE_WINDOW) @(posedge clk_core);
      reg_read(REG_CNT_ACK_OWED, owed);

      // consecutive windows
      @(negedge clk_core);
      mark_cycle = cycle;
      mark_count = count_accepted[0] + count_accepted[1];
      window_port_mark = count_accepted;
      short_window = 1'b0;
      counts = "";
      rises = "";
      for (int w = 0; w < RATE_WINDOWS; w++) begin
        rate_window(mark_cycle, mark_count, taken, owed, owed_rise);
        if (taken < 2 * RATE_WINDOW) short_window = 1'b1;
        counts = {counts, (w == 0) ? "" : ", ",
                  $sformatf("%0d (%0d + %0d)", taken, window_port_taken[0], window_port_taken[1])};
        rises = {rises, (w == 0) ? "" : ", ", $sformatf("+%0d", owed_rise)};
      end
      reg_read(REG_CNT_MISS, miss_after);
      if (short_window)
        fail($sformatf("%s: %s headers (slice 0 + slice 2) in %0d-cycle windows of an all-hit in-order AckReq stream on both ports, expected %0d in each, one per cycle on each slice (CNT_ACK_OWED %s)",
                       label, counts, RATE_WINDOW, 2 * RATE_WINDOW, rises));
      else note($sformatf("%s: %s headers (slice 0 + slice 2) in %0d-cycle windows, CNT_ACK_OWED %s",
                          label, counts, RATE_WINDOW, rises));
      if (miss_after != miss_before) fail($sformatf("%s: CNT_MISS rose by %0d during the stream, expected none", label, miss_after - miss_before));

      // stream stops
      gen_on[0] = 1'b0;
      gen_on[1] = 1'b0;
      while (rx_holding[0] || rx_holding[1]) @(posedge clk_core);
      stop_cycle = cycle;
      for (int p = 0; p < 2; p++) foreach (port_conns[p][i]) last_psn[port_conns[p][i]] = ctx_epsn[port_conns[p][i]] - 24'd1;

      // An ACK that is owed at the end needs a scanner pass and an event
      // slot (NAK_WINDOW), then its coalescing entry can wait up to
      // ACK_AGE + 1 ticks, and the queue ahead of it drains in
      // ACK_WINDOW.
      bound = NAK_WINDOW + (cfg_ack_age + 1) * 128 / time_step_ns + ACK_WINDOW;
      scan = mark;
      while (reached.size() < 2 * per_slice && cycle - stop_cycle < longint'(bound)) begin
        @(posedge clk_core);
        for (; scan < descriptor_log.size(); scan++) begin
          entry = descriptor_log[scan];
          conn = int'(entry.data[34:24]);
          if (entry.data[35] || !last_psn.exists(conn) || reached.exists(conn)) continue;
          if (!psn_after(last_psn[conn], entry.data[23:0])) reached[conn] = longint'(entry.cycle) - stop_cycle;
        end
      end
      late = 0;
      slowest = 0;
      foreach (last_psn[c]) begin
        if (reached.exists(c)) begin
          if (reached[c] > slowest) slowest = reached[c];
        end else begin
          late++;
          if (late <= 3)
            fail($sformatf("%s: conn %0d has no ACK descriptor for its last PSN %06h within %0d cycles of the stream's end (last ACK %s)",
                           label, c, last_psn[c], bound, ack_seen[c] ? $sformatf("%06h", ack_last[c]) : "none"));
        end
      end
      if (late == 0) note($sformatf("%s: every connection's last PSN acknowledged %0d cycles after the stream's end, bound %0d", label, slowest, bound));
      else fail($sformatf("%s: %0d of %0d connections without an ACK for their last PSN within %0d cycles", label, late, 2 * per_slice, bound));
      naks = 0;
      for (int i = mark; i < descriptor_log.size(); i++) if (descriptor_log[i].data[35]) naks++;
      if (naks != 0) fail($sformatf("%s: %0d NAK descriptors, expected none with no gap", label, naks));
      wait_drain(4000);
      wait_tx_idle();
    endtask

    static task automatic run_two_slice_rate();
      int sizes [8];
      int local_base;
      watchdog_cycles = 100000;
      time_step_ns = 1;
      reg_write(REG_REORDER_MAX, 32'd8000);
      reg_write(REG_REORDER_MIN, 32'd5000);
      reg_write(REG_REORDER_INIT, 32'd6000);
      reg_write(REG_NAK_RETRY, 32'd8000);
      reg_write(REG_NAK_PACE, 32'd0);
      reg_write(REG_ACK_COUNT, 32'd8);
      reg_write(REG_ACK_AGE, 32'd4);
      clear_counters();
      miss_policy = POLICY_RESIDENT;

      // fresh connections for each size
      sizes = '{1, 2, 3, 4, 6, 8, 12, 16};
      local_base = 400;
      foreach (sizes[i]) begin
        two_slice_rate_case(sizes[i], local_base);
        local_base += sizes[i];
      end
      flush_acks();
      check_counters(1'b0, 1'b0);
    endtask

    // TEST HURRY BEHIND OWED ACK

    // Owed ACKs sit in four consecutive store words of one bank of slice 0,
    // and the expired gap is either in the next word of that bank or in the
    // cache. Both ports stream hits to the slice, so an owed-ACK op leaves Q
    // only once it is urgent. Each op shows at the verdict ports as one
    // missing verdict, or two when it misses.
    static task automatic hurry_case(int bank, bit cached_gap, int word);
      int        other;
      int        gap_conn;
      int        duplicate_conn;
      int        stream [2];
      int        owed [$];
      int        fillers [$];
      int        start;
      int        mark;
      int        nak_index;
      int        first;
      int        waited;
      int        late;
      int        starts [$];
      int        lengths [$];
      longint    resume;
      longint    seen;
      longint    now_seen;
      bit [15:0] stamp;
      bit [63:0] nak;
      bit [31:0] owed_before;
      bit [31:0] owed_after;
      string     label;
      string     departures;
      other = 1 - bank;
      label = cached_gap ? $sformatf("slice 0, owed ACKs in bank %0d, expired gap in the cache", bank)
                         : $sformatf("slice 0, owed ACKs and expired gap in bank %0d", bank);
      for (int i = 0; i < 4; i++) owed.push_back(4 * (2 * (word + i) + bank));
      gap_conn = 4 * (2 * (word + 4) + (cached_gap ? other : bank));
      duplicate_conn = 4 * (2 * (word + 10) + other);
      stream = '{4 * (2 * (word + 11) + other), 4 * (2 * (word + 12) + other)};
      for (int j = 0; j < 16; j++) fillers.push_back(4 * (2 * (word + 14 + j) + other));
      foreach (owed[i]) open_conn(owed[i], 24'h000500, i % 2);
      foreach (fillers[j]) open_conn(fillers[j], 24'h000600, j % 2);
      open_conn(stream[0], 24'h000300, 0);
      open_conn(stream[1], 24'h000400, 1);
      open_conn(duplicate_conn, 24'h000200, 1);
      open_conn(gap_conn, 24'h000100, 0);
      wait_cmd_idle();

      // the gap opens
      goto_tick(cur_tick() + 100);
      start = cur_tick();
      expect_header(gap_conn, 24'h000101, 1'b0, KIND_OUTOFORDER, 1, 1'b1);
      wait_drain(2000);

      // with TX stalled, duplicates take every event slot, so the AckReq headers' ACKs are owed
      tx_ready_mode = READY_LOW;
      for (int i = 0; i < 100; i++) push_header(duplicate_conn, ctx_epsn[duplicate_conn] - 24'd1, 1'b0);
      wait_drain(4000);
      reg_read(REG_CNT_ACK_OWED, owed_before);
      foreach (owed[i]) push_header(owed[i], ctx_epsn[owed[i]], 1'b1);
      wait_drain(2000);
      reg_read(REG_CNT_ACK_OWED, owed_after);
      if (owed_after - owed_before != 32'(owed.size()))
        fail($sformatf("%s: CNT_ACK_OWED rose by %0d for %0d AckReq headers with no event slot free",
                       label, owed_after - owed_before, owed.size()));

      // fillers of the other bank evict the owed ACKs, while the duplicates' connection and a cached gap stay
      foreach (fillers[j]) begin
        push_header(fillers[j], ctx_epsn[fillers[j]], 1'b0);
        if (j % 4 == 3) begin
          push_header(duplicate_conn, ctx_epsn[duplicate_conn] - 24'd1, 1'b0);
          if (cached_gap) expect_header(gap_conn, 24'h000102 + 24'(j / 4), 1'b0, KIND_OUTOFORDER, 1, 1'b1);
        end
      end
      wait_drain(4000);

      // The bank's scanner must hold an owed word ahead of the gap before the
      // gap expires, and it reaches one within 512 cycles.
      repeat (600) @(posedge clk_core);

      // full load, then the gap expires
      port_conns[0].delete();
      port_conns[1].delete();
      port_conns[0].push_back(stream[0]);
      port_conns[1].push_back(stream[1]);
      gen_quiet();
      gen_mode = GEN_CYCLE;
      gen_next_index = '{0, 0};
      gen_on[0] = 1'b1;
      gen_on[1] = 1'b1;
      repeat (200) @(posedge clk_core);
      goto_tick(start + cfg_reorder_init);

      // TX resumes, and missing verdicts mark the ops until the NAK
      mark = descriptor_log.size();
      seen = count_verdicts[0] + count_verdicts[1];
      tx_ready_mode = READY_ALWAYS;
      resume = cycle;
      nak_index = -1;
      while (nak_index < 0 && cycle - resume < NAK_WINDOW) begin
        @(negedge clk_core);
        now_seen = count_verdicts[0] + count_verdicts[1];
        if (now_seen != seen) begin
          if (now_seen - seen > 1) fail($sformatf("%s: %0d verdicts in one cycle from one slice", label, now_seen - seen));
        end else if (lengths.size() > 0 && starts[$] + lengths[$] == int'(cycle - resume)) begin
          lengths[$]++;
        end else begin
          starts.push_back(int'(cycle - resume));
          lengths.push_back(1);
        end
        seen = now_seen;
        for (; mark < descriptor_log.size(); mark++) begin
          if (int'(descriptor_log[mark].data[34:24]) == gap_conn && descriptor_log[mark].data[35]) nak_index = mark;
        end
      end
      departures = "";
      foreach (starts[i]) departures = {departures, (i == 0) ? "" : ", ", $sformatf("+%0d", starts[i])};

      if (nak_index < 0) begin
        fail($sformatf("%s: no NAK for conn %0d within %0d cycles of TX resuming (ops at %s after it)", label, gap_conn, NAK_WINDOW, departures));
      end else begin
        nak = descriptor_log[nak_index].data;
        stamp = nak[60:45];
        if (nak[23:0] != ctx_epsn[gap_conn])
          fail($sformatf("%s: NAK %016h for conn %0d, expected PSN %06h", label, nak, gap_conn, ctx_epsn[gap_conn]));
        model_expire(gap_conn, stamp);
        pace_sent[gap_conn] = 1'b1;
        pace_last[gap_conn] = stamp[14:0];

        // A held word in the bank takes the slot only after the op ahead, so
        // only the op in the slot when the scanner reaches the gap is hurried.
        // In the cache, the gap is found while the first op after the stall
        // waits, so every op after it is hurried.
        foreach (lengths[i]) begin
          if (lengths[i] > 2) fail($sformatf("%s: no verdict for %0d cycles from +%0d, so the load was not full", label, lengths[i], starts[i]));
        end
        if (starts.size() < 3) begin
          fail($sformatf("%s: ops at %s after TX resumed, too few to hold the expired gap back", label, departures));
        end else begin
          late = 0;
          first = cached_gap ? 2 : starts.size() - 2;
          for (int i = first; i < starts.size(); i++) begin
            waited = starts[i] - starts[i - 1];
            if (waited > HURRY_WINDOW) begin
              late++;
              fail($sformatf("%s: ops at %s after TX resumed, and the op at +%0d left Q %0d cycles after the one ahead while an expired gap waited, more than %0d",
                             label, departures, starts[i], waited, HURRY_WINDOW));
            end
          end
          if (late == 0)
            note($sformatf("%s: ops at %s after TX resumed, at most %0d cycles apart from +%0d on, NAK at +%0d",
                           label, departures, HURRY_WINDOW, starts[first - 1], descriptor_log[nak_index].cycle - resume));
        end
      end

      // the load stops and the gap closes
      gen_on[0] = 1'b0;
      gen_on[1] = 1'b0;
      wait_drain(4000);
      expect_header(gap_conn, ctx_epsn[gap_conn], 1'b0, KIND_INORDER, 0, 1'b0);
      wait_drain(2000);
      repeat (NAK_WINDOW) @(posedge clk_core);
    endtask

    static task automatic run_hurry_behind_owed_ack();
      watchdog_cycles = 40000;
      time_step_ns = 0;
      reg_write(REG_REORDER_INIT, 32'd50);
      reg_write(REG_NAK_RETRY, 32'd8000);
      reg_write(REG_NAK_PACE, 32'd0);
      reg_write(REG_ACK_COUNT, 32'd1);
      clear_counters();
      hurry_case(0, 1'b0, 40);
      hurry_case(1, 1'b0, 100);
      hurry_case(0, 1'b1, 160);
      flush_acks();
      check_counters(1'b0, 1'b0);
    endtask

    // STARTUP

    static task automatic boot();
      repeat (6) @(posedge clk_core);
      monitor_on = 1'b1;
      repeat (14) @(posedge clk_core);
      @(posedge clk_fabric);
      rst_fabric_n <= 1'b1;
      @(posedge clk_core);
      rst_core_n <= 1'b1;
      wait_ready(2000);
    endtask

    static function automatic void split_tests(string list, output string names [$]);
      string name;
      names.delete();
      name = "";
      for (int i = 0; i < list.len(); i++) begin
        if (list[i] == ",") begin
          names.push_back(name);
          name = "";
        end else begin
          name = {name, string'(list[i])};
        end
      end
      names.push_back(name);
    endfunction

    // Traffic drains, then a core reset closes every connection and restores the registers
    static task automatic restart();
      gen_on[0] = 1'b0;
      gen_on[1] = 1'b0;
      vd_ready_mode = READY_ALWAYS;
      tx_ready_mode = READY_ALWAYS;
      wait_drain(20000);
      wait_tx_idle();
      pulse_core_reset(4);
      wait_ready(4000);
      gen_quiet();
      port_conns[0].delete();
      port_conns[1].delete();
      closed_conns[0].delete();
      closed_conns[1].delete();
      time_step_ns = 0;
      miss_policy = POLICY_NONE;
      measure_latency = 1'b0;
      test_start_cycle = cycle;
    endtask

    static task automatic run_test(string name);
      case (name)
        "workload":         run_workload();
        "latency":          run_latency();
        "misses":           run_misses();
        "reorder":          run_reorder();
        "timeout":          run_timeout();
        "acks":             run_acks();
        "backpressure":     run_backpressure();
        "registers":        run_registers();
        "core_reset":       run_core_reset();
        "fabric_reset":     run_fabric_reset();
        "stress":           run_stress();
        "slot_starvation":  run_slot_starvation();
        "paced_owed_ack":   run_paced_owed_ack();
        "early_fill":       run_early_fill();
        "ack_age":          run_ack_age();
        "owed_ack_rate":    run_owed_ack_rate();
        "stale_store_rate": run_stale_store_rate();
        "two_slice_rate":   run_two_slice_rate();
        "hurry_behind_owed_ack": run_hurry_behind_owed_ack();
        default:            fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

  // WATCHDOG

  always @(posedge clk_core) begin
    if (cycle - test_start_cycle > watchdog_cycles) begin
      bench::fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
      $finish;
    end
  end

  // DRIVERS AND MONITORS

  always @(posedge clk_core) begin
    bit        ready;
    bit        valid;
    bit [31:0] data;

    // core reset tracking
    if (!rst_core_n && rst_core_prev) begin
      rst_fall_cycle = cycle;
      in_core_reset = 1'b1;
      reset_cleared = 1'b0;
    end
    if (rst_core_n && !rst_core_prev) rst_rise_cycle = cycle;
    rst_core_prev = rst_core_n;
    if (monitor_on && in_core_reset && cycle >= rst_fall_cycle + 3) begin
      if ((rx0_ready || rx1_ready) && (!rst_core_n || rst_rise_cycle < rst_fall_cycle ||
                                       cycle < rst_rise_cycle + INIT_CYCLES))
        bench::fail("rx ready high during the core reset or the store clearing after it");
      if ((vd0_valid || vd1_valid) && (!rst_core_n || cycle == rst_fall_cycle + 3))
        bench::fail("verdict valid three cycles into the core reset");
      if (tx_valid && cycle >= rst_fall_cycle + 4 && (!rst_core_n || cycle == rst_fall_cycle + 4))
        bench::fail("descriptor valid four cycles into the core reset");
    end

    // The NACK partition sees the reset one cycle later, so the model is cleared once both sides are quiet
    if (in_core_reset && !reset_cleared && cycle >= rst_fall_cycle + 4) begin
      bench::model_core_reset();
      reset_cleared = 1'b1;
    end
    if (in_core_reset && reset_cleared && rst_core_n && rst_rise_cycle > rst_fall_cycle && (rx0_ready || rx1_ready)) begin
      in_core_reset = 1'b0;
      ready_rise_cycle = cycle;
    end

    // header drivers
    for (int p = 0; p < 2; p++) begin
      ready = (p == 0) ? rx0_ready : rx1_ready;
      if (rx_holding[p] && rx_valid[p] && ready) begin
        bench::accept_header(p, rx_cur[p], rx_arrival[p]);
        rx_holding[p] = 1'b0;
      end
      if (!rx_holding[p]) begin
        if (rx_queue[p].size() > 0) begin
          rx_cur[p] = rx_queue[p].pop_front();
          rx_holding[p] = 1'b1;
        end else if (gen_on[p]) begin
          rx_holding[p] = bench::gen_header(p, rx_cur[p]);
        end
        if (rx_holding[p]) begin
          rx_arrival[p] = time_ns[31:0] - 32'(rx_cur[p].early_ns);
          rx_hdr[p] <= {rx_arrival[p], 20'd0, rx_cur[p].ack_req, rx_cur[p].opcode, rx_cur[p].psn, rx_cur[p].conn};
        end
      end
      rx_valid[p] <= rx_holding[p];
    end

    // verdict ports
    for (int p = 0; p < 2; p++) begin
      valid = (p == 0) ? vd0_valid : vd1_valid;
      data = (p == 0) ? vd0_data : vd1_data;
      if (monitor_on && !in_core_reset && vd_prev_valid[p] && !vd_prev_ready[p] && (!valid || data != vd_prev_data[p]))
        bench::fail($sformatf("vd%0d valid or data changed while waiting for ready", p));
      if (monitor_on && valid && vd_ready[p]) bench::take_verdict(p, data);
      vd_prev_valid[p] = valid;
      vd_prev_ready[p] = vd_ready[p];
      vd_prev_data[p] = data;
      vd_ready[p] <= bench::ready_pattern(vd_ready_mode, p);
    end

    // descriptor port
    if (monitor_on && !in_core_reset && tx_prev_valid && !tx_prev_ready && (!tx_valid || tx_desc != tx_prev_data))
      bench::fail("tx valid or descriptor changed while waiting for ready");
    if (monitor_on && tx_valid && tx_ready) bench::take_descriptor(tx_desc);
    tx_prev_valid = tx_valid;
    tx_prev_ready = tx_ready;
    tx_prev_data = tx_desc;
    tx_ready <= bench::ready_pattern(tx_ready_mode, 0);

    // time input
    time_ns <= time_ns + longint'(time_step_ns) + time_jump_ns;
    time_jump_ns = 0;
    rx_time <= time_ns[31:0];
  end

  // MAIN

  initial begin
    for (int p = 0; p < 2; p++) begin
      rx_valid[p] = 1'b0;
      rx_hdr[p] = 96'd0;
      vd_ready[p] = 1'b1;
      rx_holding[p] = 1'b0;
      rx_cur[p] = '0;
      rx_arrival[p] = 32'd0;
      gen_on[p] = 1'b0;
      gen_next_index[p] = 0;
      vd_prev_valid[p] = 1'b0;
      vd_prev_ready[p] = 1'b0;
      vd_prev_data[p] = 32'd0;
    end
    for (int c = 0; c < 2048; c++) begin
      ctx_generation[c] = 0;
      ctx_port[c] = 0;
      ctx_exact[c] = 1'b0;
      pace_last[c] = 15'd0;
      ack_last[c] = 24'd0;
      file_used[c] = 1'b0;
    end
    bench::model_core_reset();

    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = rng ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (rng == 64'd0) rng = 64'd1;
    $display("test %s seed %0d core period %0.4f ns", test_list, seed, period_ns);

    // tests separated by commas run in turn, with a core reset between them
    bench::split_tests(test_list, test_names);
    chained = test_names.size() > 1;
    bench::boot();
    foreach (test_names[i]) begin
      if (i > 0) bench::restart();
      test_name = test_names[i];
      bench::run_test(test_name);
    end

    bench::note($sformatf("%0d verdicts and %0d descriptors checked", total_verdicts, total_descs));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
