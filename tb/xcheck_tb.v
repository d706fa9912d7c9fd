`timescale 1ns/1ps

module xcheck_tb;

    // CLOCKS AND RESETS
    reg clk_core = 1'b0;
    reg clk_fabric = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_fabric_n = 1'b0;

    always #0.5555 clk_core = ~clk_core;
    always #1.25 clk_fabric = ~clk_fabric;

    // STIMULUS
    reg         rx0_valid = 1'b0;
    reg  [95:0] rx0_hdr = 96'd0;
    reg         rx1_valid = 1'b0;
    reg  [95:0] rx1_hdr = 96'd0;
    reg  [31:0] rx_time = 32'd0;
    reg         vd0_ready = 1'b1;
    reg         vd1_ready = 1'b1;
    reg         tx_ready = 1'b1;
    reg         ahb_hsel = 1'b0;
    reg  [7:0]  ahb_haddr = 8'd0;
    reg  [1:0]  ahb_htrans = 2'd0;
    reg         ahb_hwrite = 1'b0;
    reg  [2:0]  ahb_hsize = 3'd2;
    reg  [31:0] ahb_hwdata = 32'd0;

    // OUTPUTS
    wire        rx0_ready;
    wire        rx1_ready;
    wire        vd0_valid;
    wire [31:0] vd0_data;
    wire        vd1_valid;
    wire [31:0] vd1_data;
    wire        tx_valid;
    wire [63:0] tx_desc;
    wire        ahb_hready;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire [31:0] ahb_hrdata;
    wire [12:0] scan_out;

    assign ahb_hready = ahb_hreadyout;

    rrt_top dut (
        .clk_core      (clk_core),
        .clk_fabric    (clk_fabric),
        .rst_core_n    (rst_core_n),
        .rst_fabric_n  (rst_fabric_n),
        .rx0_valid     (rx0_valid),
        .rx0_ready     (rx0_ready),
        .rx0_hdr       (rx0_hdr),
        .rx1_valid     (rx1_valid),
        .rx1_ready     (rx1_ready),
        .rx1_hdr       (rx1_hdr),
        .rx_time       (rx_time),
        .vd0_valid     (vd0_valid),
        .vd0_ready     (vd0_ready),
        .vd0_data      (vd0_data),
        .vd1_valid     (vd1_valid),
        .vd1_ready     (vd1_ready),
        .vd1_data      (vd1_data),
        .tx_valid      (tx_valid),
        .tx_ready      (tx_ready),
        .tx_desc       (tx_desc),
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
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (13'd0),
        .scan_out      (scan_out)
    );

    always @(posedge clk_core) begin
        rx_time <= rx_time + 32'd1;
    end

    // CHECKS
    // Control outputs are checked at both edges of both clocks once the
    // resets have been released, and data only while its valid is high.
    reg     checking = 1'b0;
    integer errors = 0;
    integer verdicts0 = 0;
    integer verdicts1 = 0;
    integer descriptors = 0;

    task check_outputs;
        input [8*8-1:0] clock_name;
        begin
            if (((^{rx0_ready, rx1_ready, vd0_valid, vd1_valid, tx_valid}) === 1'bx)) begin
                errors = errors + 1;
                if (errors <= 20) begin
                    $display("XCHECK ERROR %0t %0s: rx_ready %b%b vd_valid %b%b tx_valid %b",
                             $realtime, clock_name, rx1_ready, rx0_ready, vd1_valid, vd0_valid, tx_valid);
                end
            end
            if (((^{ahb_hreadyout, ahb_hresp}) === 1'bx)) begin
                errors = errors + 1;
                if (errors <= 20) begin
                    $display("XCHECK ERROR %0t %0s: ahb_hreadyout %b ahb_hresp %b",
                             $realtime, clock_name, ahb_hreadyout, ahb_hresp);
                end
            end
            if ((vd0_valid === 1'b1 && ((^vd0_data) === 1'bx)) || (vd1_valid === 1'b1 && ((^vd1_data) === 1'bx))
                || (tx_valid === 1'b1 && ((^tx_desc) === 1'bx))) begin
                errors = errors + 1;
                if (errors <= 20) begin
                    $display("XCHECK ERROR %0t %0s: vd0_data %h vd1_data %h tx_desc %h",
                             $realtime, clock_name, vd0_data, vd1_data, tx_desc);
                end
            end
        end
    endtask

    always @(posedge clk_core or negedge clk_core) begin
        if (checking) begin
            check_outputs("clk_core");
        end
    end

    always @(posedge clk_fabric or negedge clk_fabric) begin
        if (checking) begin
            check_outputs("clk_fab");
        end
    end

    always @(posedge clk_core) begin
        if (checking) begin
            verdicts0 = verdicts0 + (vd0_valid === 1'b1 && vd0_ready);
            verdicts1 = verdicts1 + (vd1_valid === 1'b1 && vd1_ready);
            descriptors = descriptors + (tx_valid === 1'b1 && tx_ready);
        end
    end

    // AHB READ
    // The data phase ends at the first rising edge with ahb_hreadyout high,
    // so the response is taken at the falling edge before it.
    reg [31:0] read_data;
    reg        read_error;
    integer    waited;

    task ahb_read;
        input [7:0] address;
        begin
            @(posedge clk_fabric);
            ahb_hsel <= 1'b1;
            ahb_htrans <= 2'b10;
            ahb_haddr <= address;
            ahb_hwrite <= 1'b0;
            ahb_hsize <= 3'd2;
            @(posedge clk_fabric);
            ahb_hsel <= 1'b0;
            ahb_htrans <= 2'b00;
            waited = 0;
            @(negedge clk_fabric);
            while (ahb_hreadyout !== 1'b1 && waited < 100) begin
                @(negedge clk_fabric);
                waited = waited + 1;
            end
            read_data = ahb_hrdata;
            read_error = ahb_hresp;
            if (waited == 100) begin
                errors = errors + 1;
                $display("XCHECK ERROR %0t: read of 0x%h waits more than 100 fabric cycles", $realtime, address);
            end else if (read_error === 1'b0 && ((^read_data) === 1'bx)) begin
                errors = errors + 1;
                $display("XCHECK ERROR %0t: read of 0x%h ends OKAY with data %h", $realtime, address, read_data);
            end
            @(posedge clk_fabric);
        end
    endtask

    // HEADERS
    // Headers go to closed connections, so each one gets a drop verdict and
    // the verdict data are exercised without any register set-up.
    task send_header;
        input        port;
        input [10:0] connection;
        input [23:0] psn;
        begin
            if (port) begin
                rx1_hdr <= {rx_time, 20'd0, 1'b0, 8'd0, psn, connection};
                rx1_valid <= 1'b1;
                @(posedge clk_core);
                waited = 0;
                while (rx1_ready !== 1'b1 && waited < 1000) begin
                    @(posedge clk_core);
                    waited = waited + 1;
                end
                rx1_valid <= 1'b0;
            end else begin
                rx0_hdr <= {rx_time, 20'd0, 1'b0, 8'd0, psn, connection};
                rx0_valid <= 1'b1;
                @(posedge clk_core);
                waited = 0;
                while (rx0_ready !== 1'b1 && waited < 1000) begin
                    @(posedge clk_core);
                    waited = waited + 1;
                end
                rx0_valid <= 1'b0;
            end
            if (waited == 1000) begin
                errors = errors + 1;
                $display("XCHECK ERROR %0t: header on port %0d not accepted in 1000 core cycles", $realtime, port);
            end
        end
    endtask

    // SEQUENCE
    integer cycle;
    integer index;

    initial begin
        $timeformat(-9, 1, " ns", 12);

        // Both resets from power-up, then released
        repeat (16) @(posedge clk_fabric);
        rst_core_n = 1'b1;
        rst_fabric_n = 1'b1;
        checking = 1'b1;
        $display("XCHECK resets released at %0t", $realtime);

        // STATUS before and after store clearing
        ahb_read(8'h04);
        $display("XCHECK STATUS read 0x%h, hresp %b, at %0t", read_data, read_error, $realtime);

        cycle = 0;
        while ((rx0_ready !== 1'b1 || rx1_ready !== 1'b1) && cycle < 2000) begin
            @(posedge clk_core);
            cycle = cycle + 1;
        end
        if (cycle == 2000) begin
            errors = errors + 1;
            $display("XCHECK ERROR rx0_ready and rx1_ready still low 2000 core cycles after reset");
        end else begin
            $display("XCHECK rx_ready high %0d core cycles after the first STATUS read", cycle);
        end
        ahb_read(8'h04);
        ahb_read(8'h04);
        $display("XCHECK STATUS read 0x%h, hresp %b, at %0t", read_data, read_error, $realtime);

        for (index = 0; index < 4; index = index + 1) begin
            send_header(1'b0, 11'd5 + index, 24'd100 + index);
            send_header(1'b1, 11'd9 + index, 24'd200 + index);
        end
        repeat (200) @(posedge clk_core);

        if (verdicts0 == 0 || verdicts1 == 0) begin
            errors = errors + 1;
            $display("XCHECK ERROR verdicts seen: %0d on port 0, %0d on port 1", verdicts0, verdicts1);
        end
        $display("XCHECK %0d and %0d verdicts, %0d descriptors", verdicts0, verdicts1, descriptors);
        if (errors == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #20000;
        $display("XCHECK FAIL time-out, %0d errors", errors);
        $finish;
    end

endmodule
