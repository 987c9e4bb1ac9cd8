// ==============================================================
// xcheck_tb.sv
// Four-state check of control outputs after reset
// ==============================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real ClkHalf      = 0.4545;
  localparam real TckHalf      = 10.0;
  localparam real TckPhase     = 7.3;
  localparam real DriveSkew    = 0.1;
  localparam int  CoreReset    = 16;
  localparam int  LiteReset    = 8;
  localparam real TapReset     = 20.0;
  localparam int  SyncDepth    = 3;
  localparam int  WaitLimit    = 2000;

  localparam logic [31:0] KeyOne = 32'hBF80_0000;
  localparam logic [31:0] KeyTwo = 32'hC000_0000;

  // ------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         lite_clk;
  logic         lite_rst_n;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;

  logic         s_rows_tvalid;
  logic         s_rows_tready;
  logic [127:0] s_rows_tdata;
  logic [15:0]  s_rows_tkeep;
  logic         s_rows_tlast;
  logic         s_rows_tuser;

  logic         m_results_tvalid;
  logic         m_results_tready;
  logic [63:0]  m_results_tdata;
  logic [23:0]  m_results_tuser;
  logic         m_results_tlast;

  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  logic         scan_enable;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  aggregator dut (.*);

  // ------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------
  // lite_clk is toggled in the same step as clk so that both domains
  // see their edges together, as on silicon.
  initial begin
    clk      = 1'b0;
    lite_clk = 1'b0;
    forever begin
      #(ClkHalf);
      clk      = 1'b1;
      lite_clk = !lite_clk;
      #(ClkHalf);
      clk = 1'b0;
    end
  end

  initial begin
    tck = 1'b0;
    #(TckPhase);
    forever begin
      tck = 1'b1;
      #(TckHalf);
      tck = 1'b0;
      #(TckHalf);
    end
  end

  // ------------------------------------------------------------
  // Checker
  // ------------------------------------------------------------
  // Each domain is checked once its reset has been released and its
  // port enable has had time to rise. The check then stays on through
  // every later reset, because the port enable holds the outputs low.
  int  core_edges = -1;
  int  lite_edges = -1;
  bit  tap_armed;
  int  checked_edges;
  int  unknown_count;

  always @(posedge clk) begin
    if (rst_n && core_edges >= 0) begin
      core_edges++;
    end
  end

  always @(posedge lite_clk) begin
    if (lite_rst_n && lite_edges >= 0) begin
      lite_edges++;
    end
  end

  // Each output is reported at its first unknown edge only
  bit reported [string];

  task automatic expect_known(logic [63:0] value, string name);
    if ($isunknown(value)) begin
      unknown_count++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $error("%t: %s is unknown", $realtime, name);
      end
    end
  endtask

  always @(posedge clk) begin
    if (core_edges > SyncDepth) begin
      expect_known(s_rows_tready, "s_rows_tready");
      expect_known(m_results_tvalid, "m_results_tvalid");
      expect_known(m_results_tlast, "m_results_tlast");
      if (m_results_tvalid === 1'b1) begin
        expect_known(m_results_tuser, "m_results_tuser with tvalid");
      end
    end
    if (lite_edges > SyncDepth) begin
      expect_known(s_axil_awready, "s_axil_awready");
      expect_known(s_axil_wready, "s_axil_wready");
      expect_known(s_axil_bvalid, "s_axil_bvalid");
      expect_known(s_axil_arready, "s_axil_arready");
      expect_known(s_axil_rvalid, "s_axil_rvalid");
      if (s_axil_bvalid === 1'b1) begin
        expect_known(s_axil_bresp, "s_axil_bresp with bvalid");
      end
      if (s_axil_rvalid === 1'b1) begin
        expect_known(s_axil_rresp, "s_axil_rresp with rvalid");
        expect_known(s_axil_rdata, "s_axil_rdata with rvalid");
      end
    end
    if (tap_armed) begin
      expect_known(tdo, "tdo");
    end
    if (core_edges > SyncDepth && lite_edges > SyncDepth && tap_armed) begin
      expect_known(scan_out, "scan_out");
      checked_edges++;
    end
  end

  // ------------------------------------------------------------
  // Waits
  // ------------------------------------------------------------
  task automatic fail(string message);
    $error("%t: %s (%0d clk edges checked, %0d unknown)", $realtime, message, checked_edges, unknown_count);
    $finish;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
    #(DriveSkew);
  endtask

  task automatic lite_cycles(int count);
    repeat (count) @(posedge lite_clk);
    #(DriveSkew);
  endtask

  // ------------------------------------------------------------
  // Row and result streams
  // ------------------------------------------------------------
  task automatic send_beat(bit pass, string what);
    int waited;
    s_rows_tvalid = 1'b1;
    s_rows_tdata  = {15'b0, 1'b0, 16'h0007, KeyTwo, 15'b0, 1'b0, 16'h0007, KeyOne};
    s_rows_tkeep  = 16'h0101;
    s_rows_tlast  = 1'b1;
    s_rows_tuser  = pass;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > WaitLimit) begin
        fail($sformatf("%s beat not accepted", what));
      end
    end while (s_rows_tready !== 1'b1);
    #(DriveSkew);
    s_rows_tvalid = 1'b0;
    s_rows_tlast  = 1'b0;
  endtask

  task automatic receive_group();
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > WaitLimit) begin
        fail("no result beat with tlast");
      end
    end while (!(m_results_tvalid === 1'b1 && m_results_tlast === 1'b1));
    $display("%t: result group with tuser %h, %0d cycles after pass two", $realtime, m_results_tuser, waited);
  endtask

  // ------------------------------------------------------------
  // Register interface
  // ------------------------------------------------------------
  task automatic register_write(logic [7:0] address, logic [31:0] data);
    int waited;
    @(posedge lite_clk);
    #(DriveSkew);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = address;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    waited = 0;
    while (s_axil_awvalid || s_axil_wvalid) begin
      @(posedge lite_clk);
      if (s_axil_awready === 1'b1) begin
        s_axil_awvalid <= 1'b0;
      end
      if (s_axil_wready === 1'b1) begin
        s_axil_wvalid <= 1'b0;
      end
      waited++;
      if (waited > WaitLimit) begin
        fail("register write not accepted");
      end
      #(DriveSkew);
    end
    waited = 0;
    while (s_axil_bvalid !== 1'b1) begin
      lite_cycles(1);
      waited++;
      if (waited > WaitLimit) begin
        fail("no write response");
      end
    end
    lite_cycles(1);
  endtask

  task automatic register_read(logic [7:0] address, output logic [31:0] data);
    int waited;
    @(posedge lite_clk);
    #(DriveSkew);
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    waited = 0;
    do begin
      @(posedge lite_clk);
      waited++;
      if (waited > WaitLimit) begin
        fail("register read not accepted");
      end
    end while (s_axil_arready !== 1'b1);
    #(DriveSkew);
    s_axil_arvalid = 1'b0;
    waited = 0;
    while (s_axil_rvalid !== 1'b1) begin
      @(posedge lite_clk);
      waited++;
      if (waited > WaitLimit) begin
        fail("no read data");
      end
    end
    data = s_axil_rdata;
    lite_cycles(1);
  endtask

  // ------------------------------------------------------------
  // TAP
  // ------------------------------------------------------------
  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    #(DriveSkew);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // From Test-Logic-Reset, where IDCODE is selected, to Shift-DR and
  // back to Run-Test/Idle through Update-DR.
  task automatic read_idcode(output logic [31:0] idcode);
    bit unused;
    bit bit_out;
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < 32; index++) begin
      tap_step(index == 31, 1'b0, bit_out);
      idcode[index] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_to_reset();
    bit unused;
    for (int step = 0; step < 5; step++) begin
      tap_step(1'b1, 1'b0, unused);
    end
  endtask

  // ------------------------------------------------------------
  // Traffic on every interface
  // ------------------------------------------------------------
  // The first round leaves a batch open after pass one, so that the
  // core reset that follows lands in mid-batch. The second round runs a
  // whole batch to its result beat.
  task automatic traffic(bit whole_batch, string when);
    logic [31:0] value;

    fork
      begin
        send_beat(1'b0, "pass-one");
        if (whole_batch) begin
          send_beat(1'b1, "pass-two");
          receive_group();
        end
      end
      begin
        register_write(8'h04, 32'h0000_0001);
        register_read(8'h00, value);
        if (value !== 32'h0A66_0100) begin
          fail($sformatf("%s: ID read %08h", when, value));
        end
      end
      begin
        tap_to_reset();
        read_idcode(value);
        if (value !== 32'h0A66_A001) begin
          fail($sformatf("%s: IDCODE read %08h", when, value));
        end
      end
    join
    $display("%t: %s: transfers done", $realtime, when);
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  initial begin
    rst_n            = 1'b0;
    lite_rst_n       = 1'b0;
    trst_n           = 1'b0;
    tms              = 1'b1;
    tdi              = 1'b0;
    scan_enable      = 1'b0;
    scan_in          = '0;
    s_rows_tvalid    = 1'b0;
    s_rows_tdata     = '0;
    s_rows_tkeep     = '0;
    s_rows_tlast     = 1'b0;
    s_rows_tuser     = 1'b0;
    m_results_tready = 1'b1;
    s_axil_awvalid   = 1'b0;
    s_axil_awaddr    = '0;
    s_axil_wvalid    = 1'b0;
    s_axil_wdata     = '0;
    s_axil_wstrb     = '0;
    s_axil_bready    = 1'b1;
    s_axil_arvalid   = 1'b0;
    s_axil_araddr    = '0;
    s_axil_rready    = 1'b1;

    // The units' assertions are disabled by the synchronous reset, which
    // is unknown until the reset synchronizer has filled, so they are
    // held off for those first edges.
    $assertoff;
    fork
      begin
        core_cycles(SyncDepth);
        $asserton;
      end
    join_none

    // All three resets at their minimum lengths
    fork
      begin
        core_cycles(CoreReset);
        rst_n      = 1'b1;
        core_edges = 0;
      end
      begin
        lite_cycles(LiteReset);
        lite_rst_n = 1'b1;
        lite_edges = 0;
      end
      begin
        #(TapReset);
        trst_n    = 1'b1;
        tap_armed = 1'b1;
      end
    join
    core_cycles(SyncDepth + 1);
    traffic(1'b0, "after the common reset");

    // Each reset alone
    core_cycles(5);
    rst_n = 1'b0;
    core_cycles(CoreReset);
    rst_n = 1'b1;
    core_cycles(SyncDepth + 1);

    lite_cycles(2);
    lite_rst_n = 1'b0;
    lite_cycles(LiteReset);
    lite_rst_n = 1'b1;
    lite_cycles(SyncDepth + 1);

    @(negedge tck);
    trst_n = 1'b0;
    #(TapReset);
    trst_n = 1'b1;

    traffic(1'b1, "after each reset alone");
    core_cycles(20);

    if (checked_edges < 200) begin
      fail($sformatf("only %0d clk edges checked", checked_edges));
    end
    if (unknown_count != 0) begin
      fail("unknown control outputs");
    end
    $display("xcheck: %0d clk edges checked, no unknown control output", checked_edges);
    $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #(50_000.0);
    fail("time-out");
  end

endmodule
