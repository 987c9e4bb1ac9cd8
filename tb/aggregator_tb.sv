// ==============================================================
// aggregator_tb.sv
// Self-checking top-level testbench of the aggregator
// ==============================================================

`timescale 1ns / 1ps

// Delays follow the period plusarg, and reads and scans are wider
// than the fields that a check looks at.
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */

module aggregator_tb;

  // ------------------------------------------------------------
  // Sizes, limits and codes
  // ------------------------------------------------------------
  localparam int  MaxBeats     = 131072;
  localparam int  MaxResults   = 16384;
  localparam int  MaxBatches   = 48;
  localparam int  MaxInstances = 64;
  localparam int  MaxErrors    = 20;
  localparam int  BatchLimit   = 5400;
  localparam int  MbistLimit   = 20000;
  localparam int  LevelsLimit  = 2000;
  localparam int  MbistBits    = 227;
  localparam real DriveSkew    = 0.1;
  localparam real TckHalf      = 10.0;
  localparam real TckPhase     = 7.3;

  localparam logic [7:0] RegId         = 8'h00;
  localparam logic [7:0] RegControl    = 8'h04;
  localparam logic [7:0] RegFraction01 = 8'h08;
  localparam logic [7:0] RegFraction23 = 8'h0C;
  localparam logic [7:0] RegStatus     = 8'h10;
  localparam logic [7:0] RegState      = 8'h14;
  localparam logic [7:0] RegBatchCount = 8'h18;
  localparam logic [7:0] RegDropped    = 8'h1C;
  localparam logic [7:0] RegGroupCount = 8'h20;
  localparam logic [7:0] RegCarryCount = 8'h24;

  localparam logic [31:0] StatusCounterFull = 32'h0000_0001;
  localparam logic [31:0] StatusAll         = 32'h0000_001F;

  localparam logic [1:0] RespOkay   = 2'b00;
  localparam logic [1:0] RespSlverr = 2'b10;

  localparam logic [3:0] IrIdcode       = 4'h1;
  localparam logic [3:0] IrMbistControl = 4'h9;
  localparam logic [3:0] IrMbistResult  = 4'hA;
  localparam logic [3:0] IrBypass       = 4'hF;
  localparam logic [31:0] Idcode        = 32'h0A66_A001;

  localparam logic [1:0] WriteBefore   = 2'd0;
  localparam logic [1:0] WriteInPrevious = 2'd1;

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

  aggregator dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .lite_clk         (lite_clk),
    .lite_rst_n       (lite_rst_n),
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .s_rows_tvalid    (s_rows_tvalid),
    .s_rows_tready    (s_rows_tready),
    .s_rows_tdata     (s_rows_tdata),
    .s_rows_tkeep     (s_rows_tkeep),
    .s_rows_tlast     (s_rows_tlast),
    .s_rows_tuser     (s_rows_tuser),
    .m_results_tvalid (m_results_tvalid),
    .m_results_tready (m_results_tready),
    .m_results_tdata  (m_results_tdata),
    .m_results_tuser  (m_results_tuser),
    .m_results_tlast  (m_results_tlast),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ------------------------------------------------------------
  // Errors and the end of a run
  // ------------------------------------------------------------
  int error_count = 0;
  int error_limit = MaxErrors;

  function automatic void fail(string message);
    error_count++;
    $display("%0.3f ns ERROR %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // ------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------
  // lite_clk toggles on every clk rise, so it rises with every
  // second clk rise and both are in phase from the first edge.
  real period_ns = 0.909;
  real clk_high_ns;
  real clk_low_ns;
  bit  tck_run = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    clk      = 1'b0;
    lite_clk = 1'b0;
    forever begin
      #(clk_low_ns);
      clk      = 1'b1;
      lite_clk = !lite_clk;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    tck = 1'b0;
    #(TckPhase);
    forever begin
      if (!tck_run) begin
        wait (tck_run);
      end
      tck = 1'b1;
      #(TckHalf);
      tck = 1'b0;
      #(TckHalf);
    end
  end

  // Outputs are judged from the third edge on, once a reset held from
  // time zero has acted on a random start state.
  int clk_edges;
  int lite_edges;

  function automatic int cycles_between(realtime start, realtime stop);
    return $rtoi((stop - start) / period_ns + 0.5);
  endfunction

  // ------------------------------------------------------------
  // Case data from tests/cases
  // ------------------------------------------------------------
  logic [135:0] rows_memory     [MaxBeats];
  logic [88:0]  expected_memory [MaxResults];
  logic [31:0]  batches_memory  [1 + 6 * MaxBatches];
  logic [31:0]  final_memory    [5];

  int          batch_total;
  logic [1:0]  batch_write    [MaxBatches];
  logic [31:0] batch_control  [MaxBatches];
  logic [31:0] batch_fraction01 [MaxBatches];
  logic [31:0] batch_fraction23 [MaxBatches];
  int          batch_beats    [MaxBatches];
  int          batch_results  [MaxBatches];
  int          row_base       [MaxBatches];
  int          result_base    [MaxBatches];
  int          group_start    [int];

  task automatic load_case(string name);
    int beat_sum;
    int result_sum;
    for (int index = 0; index < 1 + 6 * MaxBatches; index++) begin
      batches_memory[index] = '0;
    end
    $readmemh({"tests/cases/", name, "/rows.hex"}, rows_memory);
    $readmemh({"tests/cases/", name, "/expected.hex"}, expected_memory);
    $readmemh({"tests/cases/", name, "/batches.hex"}, batches_memory);
    $readmemh({"tests/cases/", name, "/final.hex"}, final_memory);
    batch_total = int'(batches_memory[0]);
    if (batch_total < 1 || batch_total > MaxBatches) begin
      fail($sformatf("case %s has %0d batches", name, batch_total));
      finish_run();
    end
    beat_sum   = 0;
    result_sum = 0;
    group_start.delete();
    for (int batch = 0; batch < batch_total; batch++) begin
      batch_write[batch]      = batches_memory[1 + 6 * batch][1:0];
      batch_control[batch]    = batches_memory[2 + 6 * batch];
      batch_fraction01[batch] = batches_memory[3 + 6 * batch];
      batch_fraction23[batch] = batches_memory[4 + 6 * batch];
      batch_beats[batch]      = int'(batches_memory[5 + 6 * batch]);
      batch_results[batch]    = int'(batches_memory[6 + 6 * batch]);
      row_base[batch]         = beat_sum;
      result_base[batch]      = result_sum;
      for (int index = result_sum; index < result_sum + batch_results[batch]; index++) begin
        if (index == result_sum || expected_memory[index - 1][88]) begin
          group_start[batch * 65536 + int'(expected_memory[index][79:64])] = index;
        end
      end
      beat_sum   += batch_beats[batch];
      result_sum += batch_results[batch];
    end
    if (beat_sum > MaxBeats || result_sum > MaxResults) begin
      fail($sformatf("case %s is larger than the bench memories", name));
      finish_run();
    end
    $display("case %s: %0d batches, %0d beats, %0d result beats", name, batch_total, beat_sum, result_sum);
  endtask

  // ------------------------------------------------------------
  // Batch instances
  // ------------------------------------------------------------
  // Every batch sent is an instance. Result beats are matched to
  // the oldest armed instance that still expects their group.
  int      instance_count;
  int      instance_oldest;
  int      instance_batch      [MaxInstances];
  bit      instance_armed      [MaxInstances];
  bit      instance_dead       [MaxInstances];
  int      instance_left       [MaxInstances];
  realtime instance_first_ns   [MaxInstances];
  realtime instance_p1_last_ns [MaxInstances];
  realtime instance_p2_first_ns[MaxInstances];
  realtime instance_p2_last_ns [MaxInstances];
  realtime instance_done_ns    [MaxInstances];
  realtime lane_last_ns        [MaxInstances][4];
  int      group_taken         [int];

  function automatic int new_instance(int batch);
    int slot;
    if (instance_count >= MaxInstances) begin
      fail("too many batch instances");
      return 0;
    end
    slot = instance_count;
    instance_count++;
    instance_batch[slot]       = batch;
    instance_armed[slot]       = 1'b0;
    instance_dead[slot]        = 1'b0;
    instance_left[slot]        = batch_results[batch];
    instance_first_ns[slot]    = 0.0;
    instance_p1_last_ns[slot]  = 0.0;
    instance_p2_first_ns[slot] = 0.0;
    instance_p2_last_ns[slot]  = 0.0;
    instance_done_ns[slot]     = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_last_ns[slot][lane] = 0.0;
    end
    return slot;
  endfunction

  function automatic bit instance_pending(int slot);
    return !instance_dead[slot] && instance_left[slot] > 0;
  endfunction

  function automatic void kill_instances();
    for (int slot = 0; slot < instance_count; slot++) begin
      if (instance_left[slot] > 0) begin
        instance_dead[slot] = 1'b1;
      end
    end
  endfunction

  function automatic bit all_instances_done();
    for (int slot = 0; slot < instance_count; slot++) begin
      if (instance_pending(slot)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void report_missing();
    int shown = 0;
    for (int slot = 0; slot < instance_count && shown < 8; slot++) begin
      if (instance_pending(slot)) begin
        foreach (group_start[key]) begin
          if (key / 65536 == instance_batch[slot] && !group_taken.exists(slot * 65536 + key % 65536) && shown < 8) begin
            $display("  missing: batch %0d (instance %0d) group 0x%04h, %0d beats still expected",
                     instance_batch[slot], slot, key % 65536, instance_left[slot]);
            shown++;
          end
        end
      end
    end
  endfunction

  // ------------------------------------------------------------
  // Result sink
  // ------------------------------------------------------------
  int      ready_percent = 100;
  bit      sink_open;
  bit      sink_skip;
  int      sink_slot;
  int      sink_cursor;
  int      beats_received;
  bit      held_valid;
  logic [88:0] held_beat;
  int      watched_group = -1;
  logic [88:0] watched_beats [$];

  function automatic void take_result(logic [63:0] data, logic [23:0] user, logic last);
    int group_id;
    int key;
    logic [88:0] got;
    got = {last, user, data};
    group_id = int'(user[15:0]);
    beats_received++;
    if (!sink_open) begin
      sink_slot = -1;
      for (int slot = instance_oldest; slot < instance_count; slot++) begin
        key = instance_batch[slot] * 65536 + group_id;
        if (sink_slot < 0 && instance_armed[slot] && instance_pending(slot) && group_start.exists(key)
            && !group_taken.exists(slot * 65536 + group_id)) begin
          sink_slot = slot;
        end
      end
      sink_open = 1'b1;
      if (sink_slot < 0) begin
        sink_skip = 1'b1;
        fail($sformatf("result beat of group 0x%04h that no open batch expects: tdata %016h tuser %06h tlast %0b",
                       group_id, data, user, last));
      end else begin
        sink_skip = 1'b0;
        group_taken[sink_slot * 65536 + group_id] = 1;
        sink_cursor = group_start[instance_batch[sink_slot] * 65536 + group_id];
      end
    end
    if (group_id == watched_group) begin
      watched_beats.push_back(got);
    end
    if (!sink_skip) begin
      if (got !== expected_memory[sink_cursor]) begin
        fail($sformatf("batch %0d group 0x%04h beat %0d at cycle %0d: got tdata %016h tuser %06h tlast %0b, expected tdata %016h tuser %06h tlast %0b",
                       instance_batch[sink_slot], group_id, sink_cursor - result_base[instance_batch[sink_slot]],
                       cycles_between(0.0, $realtime), data, user, last, expected_memory[sink_cursor][63:0],
                       expected_memory[sink_cursor][87:64], expected_memory[sink_cursor][88]));
      end
      sink_cursor++;
      lane_last_ns[sink_slot][user[23:22]] = $realtime;
      if (instance_left[sink_slot] > 0) begin
        instance_left[sink_slot]--;
        if (instance_left[sink_slot] == 0) begin
          instance_done_ns[sink_slot] = $realtime;
        end
      end
    end
    if (last) begin
      sink_open = 1'b0;
    end
    while (instance_oldest < instance_count && !instance_pending(instance_oldest) && instance_armed[instance_oldest]) begin
      instance_oldest++;
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      check(m_results_tvalid === 1'b0 || clk_edges < 2, "m_results_tvalid high while rst_n is asserted");
      held_valid <= 1'b0;
      sink_open  <= 1'b0;
    end else begin
      if (held_valid) begin
        check(m_results_tvalid === 1'b1 && {m_results_tlast, m_results_tuser, m_results_tdata} === held_beat,
              "result beat changed before it was accepted");
      end
      if (m_results_tvalid === 1'b1 && m_results_tready === 1'b1) begin
        take_result(m_results_tdata, m_results_tuser, m_results_tlast);
      end
      held_valid <= m_results_tvalid === 1'b1 && m_results_tready !== 1'b1;
      held_beat  <= {m_results_tlast, m_results_tuser, m_results_tdata};
    end
    m_results_tready <= $urandom_range(99) < ready_percent;
  end

  // ------------------------------------------------------------
  // Reset monitors
  // ------------------------------------------------------------
  // A ready must be low while its reset is asserted and for two
  // edges after release, because the port enable is set three
  // cycles after the reset ends.
  int core_edges_since_release;
  int lite_edges_since_release;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
  end

  always @(posedge lite_clk) begin
    lite_edges <= lite_edges + 1;
  end

  always @(posedge clk) begin
    if (clk_edges < 2) begin
      core_edges_since_release <= 0;
    end else if (rst_n === 1'b0) begin
      check(s_rows_tready === 1'b0, "s_rows_tready high while rst_n is asserted");
      core_edges_since_release <= 0;
    end else begin
      if (core_edges_since_release < 2) begin
        check(s_rows_tready === 1'b0, "s_rows_tready high within two cycles of the rst_n release");
      end
      if (core_edges_since_release < 100) begin
        core_edges_since_release <= core_edges_since_release + 1;
      end
    end
  end

  always @(posedge lite_clk) begin
    if (lite_edges < 2) begin
      lite_edges_since_release <= 0;
    end else if (lite_rst_n === 1'b0) begin
      check({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} === 5'b0,
            "register port ready or valid high while lite_rst_n is asserted");
      lite_edges_since_release <= 0;
    end else begin
      if (lite_edges_since_release < 2) begin
        check({s_axil_awready, s_axil_wready, s_axil_arready} === 3'b0,
              "register port ready high within two cycles of the lite_rst_n release");
      end
      if (lite_edges_since_release < 100) begin
        lite_edges_since_release <= lite_edges_since_release + 1;
      end
    end
  end

  // Pass-one ready, watched where a run asks for it
  bit watch_pass_one_ready;
  bit rows_in_pass_one;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      rows_in_pass_one <= 1'b0;
    end else begin
      if (watch_pass_one_ready && rows_in_pass_one) begin
        check(s_rows_tready === 1'b1, "s_rows_tready low in pass one");
      end
      if (s_rows_tvalid === 1'b1 && s_rows_tready === 1'b1 && s_rows_tuser === 1'b0) begin
        rows_in_pass_one <= s_rows_tlast !== 1'b1;
      end
    end
  end

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------
  // A core reset ends the batch being sent, so the source compares
  // the count of core resets with the one at the start of its batch.
  int      core_resets;
  realtime core_reset_ns;
  bit      lite_abort;
  bit      tap_abort;

  task automatic pulse_core_reset(int cycles, real offset_ns);
    @(posedge clk);
    #(offset_ns);
    rst_n = 1'b0;
    core_reset_ns = $realtime;
    core_resets++;
    kill_instances();
    repeat (cycles) @(posedge clk);
    #(offset_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_lite_reset(int cycles, real offset_ns);
    @(posedge lite_clk);
    #(offset_ns);
    lite_rst_n = 1'b0;
    lite_abort = 1'b1;
    repeat (cycles) @(posedge lite_clk);
    #(offset_ns);
    lite_rst_n = 1'b1;
    lite_abort = 1'b0;
  endtask

  task automatic pulse_tap_reset(real length_ns);
    trst_n    = 1'b0;
    tap_abort = 1'b1;
    #(length_ns);
    trst_n    = 1'b1;
    tap_abort = 1'b0;
  endtask

  // The design's assertions are off until the power-up reset has
  // acted. In a gate-level run each lane's reset is a register of the
  // top's netlist, which starts at a random value or at 1, so a lane's
  // assertions would otherwise judge registers that no reset has set.
  task automatic start_up(int core_cycles, bit start_tck);
    $assertoff;
    rst_n          = 1'b0;
    lite_rst_n     = 1'b0;
    trst_n         = 1'b0;
    tck_run        = start_tck;
    tms            = 1'b1;
    tdi            = 1'b0;
    scan_enable    = 1'b0;
    scan_in        = '0;
    s_rows_tvalid  = 1'b0;
    s_rows_tdata   = '0;
    s_rows_tkeep   = '0;
    s_rows_tlast   = 1'b0;
    s_rows_tuser   = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_rready  = 1'b1;
    core_resets    = 0;
    core_edges_since_release = 100;
    lite_edges_since_release = 100;
    lite_abort     = 1'b0;
    tap_abort      = 1'b0;
    repeat (core_cycles) @(posedge clk);
    #(DriveSkew);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    if (start_tck) begin
      trst_n = 1'b1;
    end
    repeat (8) @(posedge clk);
    $asserton;
  endtask

  // ------------------------------------------------------------
  // AXI4-Lite master
  // ------------------------------------------------------------
  bit      write_busy;
  bit      read_busy;
  bit      write_waiting;
  bit      read_waiting;
  realtime write_accepted_ns;
  realtime read_accepted_ns;

  always @(posedge lite_clk) begin
    if (lite_rst_n === 1'b1) begin
      if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1 && !write_waiting) begin
        fail("write response without a write");
      end
      if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1 && !read_waiting) begin
        fail("read response without a read");
      end
    end
  end

  task automatic axil_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                            output logic [1:0] response, output bit done);
    bit address_done;
    bit data_done;
    while (write_busy) begin
      @(posedge lite_clk);
    end
    write_busy = 1'b1;
    response     = 2'bxx;
    done         = 1'b0;
    address_done = 1'b0;
    data_done    = 1'b0;
    #(DriveSkew);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = address;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobe;
    while (!(address_done && data_done) && !lite_abort) begin
      @(posedge lite_clk);
      if (lite_rst_n === 1'b1 && s_axil_awvalid && s_axil_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (lite_rst_n === 1'b1 && s_axil_wvalid && s_axil_wready === 1'b1) begin
        data_done = 1'b1;
      end
      #(DriveSkew);
      s_axil_awvalid = s_axil_awvalid && !address_done && !lite_abort;
      s_axil_wvalid  = s_axil_wvalid && !data_done && !lite_abort;
    end
    write_accepted_ns = $realtime;
    write_waiting     = !lite_abort;
    while (write_waiting && !lite_abort) begin
      @(posedge lite_clk);
      if (lite_rst_n === 1'b1 && s_axil_bvalid === 1'b1) begin
        response = s_axil_bresp;
        done     = 1'b1;
        #(DriveSkew);
        write_waiting = 1'b0;
      end
    end
    if (lite_abort) begin
      wait (!lite_abort);
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      write_waiting  = 1'b0;
    end
    write_busy = 1'b0;
  endtask

  task automatic axil_read(logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit done);
    bit address_done;
    while (read_busy) begin
      @(posedge lite_clk);
    end
    read_busy = 1'b1;
    data         = 'x;
    response     = 2'bxx;
    done         = 1'b0;
    address_done = 1'b0;
    #(DriveSkew);
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    while (!address_done && !lite_abort) begin
      @(posedge lite_clk);
      if (lite_rst_n === 1'b1 && s_axil_arready === 1'b1) begin
        address_done = 1'b1;
        read_accepted_ns = $realtime;
        #(DriveSkew);
        s_axil_arvalid = 1'b0;
        read_waiting   = 1'b1;
      end
    end
    while (read_waiting && !lite_abort) begin
      @(posedge lite_clk);
      if (lite_rst_n === 1'b1 && s_axil_rvalid === 1'b1) begin
        data     = s_axil_rdata;
        response = s_axil_rresp;
        done     = 1'b1;
        #(DriveSkew);
        read_waiting = 1'b0;
      end
    end
    if (lite_abort) begin
      wait (!lite_abort);
      s_axil_arvalid = 1'b0;
      read_waiting   = 1'b0;
    end
    read_busy = 1'b0;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [1:0] response;
    bit done;
    axil_write(address, data, 4'hF, response, done);
    check(done && response === RespOkay, $sformatf("write of 0x%02h: response %b", address, response));
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    axil_read(address, data, response, done);
    check(done && response === RespOkay, $sformatf("read of 0x%02h: response %b", address, response));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    check((data & mask) === (expected & mask),
          $sformatf("%s: register 0x%02h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  task automatic check_final_registers(string what);
    logic [7:0] addresses [5];
    string      names     [5];
    addresses = '{RegDropped, RegStatus, RegBatchCount, RegGroupCount, RegCarryCount};
    names     = '{"DROPPED_ROWS", "STATUS", "BATCH_COUNT", "GROUP_COUNT", "CARRY_COUNT"};
    repeat (40) @(posedge clk);
    for (int index = 0; index < 5; index++) begin
      expect_register(addresses[index], 32'hFFFF_FFFF, final_memory[index], $sformatf("%s %s", what, names[index]));
    end
  endtask

  // ------------------------------------------------------------
  // JTAG master
  // ------------------------------------------------------------
  task automatic tap_step(bit tms_value, bit tdi_value, bit shifting, output bit tdo_value);
    tdo_value = 1'b0;
    if (tap_abort) begin
      return;
    end
    @(negedge tck);
    #(DriveSkew);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    if (tap_abort) begin
      return;
    end
    tdo_value = tdo;
    if (!shifting && tdo !== 1'b0) begin
      fail("tdo is not 0 outside Shift-IR and Shift-DR");
    end
  endtask

  task automatic tap_idle(int steps);
    bit unused;
    for (int step = 0; step < steps; step++) begin
      tap_step(1'b0, 1'b0, 1'b0, unused);
    end
  endtask

  task automatic tap_reset();
    bit unused;
    for (int step = 0; step < 5; step++) begin
      tap_step(1'b1, 1'b0, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, 1'b0, unused);
  endtask

  // Each scan starts with one step at tms 0, which takes the TAP from
  // Test-Logic-Reset or Run-Test/Idle to Run-Test/Idle.
  task automatic tap_instruction(logic [3:0] code);
    bit       unused;
    bit       bit_out;
    logic [3:0] captured;
    tap_step(1'b0, 1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], 1'b1, bit_out);
      captured[index] = bit_out;
    end
    tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
    if (!tap_abort) begin
      check(captured === 4'b0101, $sformatf("instruction register captured %04b, expected 0101", captured));
    end
  endtask

  realtime tap_capture_ns;
  realtime tap_update_ns;

  task automatic tap_data(logic [255:0] data_in, int length, output logic [255:0] data_out);
    bit unused;
    bit bit_out;
    data_out = '0;
    tap_step(1'b0, 1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
    tap_capture_ns = $realtime;
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], 1'b1, bit_out);
      data_out[index] = bit_out;
    end
    tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_update_ns = $realtime;
    tap_step(1'b0, 1'b0, 1'b0, unused);
  endtask

  task automatic check_idcode(string what);
    logic [255:0] data_out;
    tap_data('0, 32, data_out);
    check(data_out[31:0] === Idcode, $sformatf("%s: IDCODE %08h", what, data_out[31:0]));
  endtask

  task automatic set_mbist_enable(bit enable, output bit previous);
    logic [255:0] data_out;
    tap_instruction(IrMbistControl);
    tap_data({255'b0, enable}, 1, data_out);
    previous = data_out[0];
  endtask

  // ------------------------------------------------------------
  // Row source
  // ------------------------------------------------------------
  int gap_percent = 0;
  bit fraction_written [MaxBatches];
  bit hold_pass_two;
  bit holding_pass_two;

  task automatic idle_rows();
    #(DriveSkew);
    s_rows_tvalid = 1'b0;
  endtask

  task automatic offer_beat(logic [135:0] beat, int generation, output bit accepted);
    accepted = 1'b0;
    if (generation != core_resets) begin
      return;
    end
    #(DriveSkew);
    s_rows_tvalid = 1'b1;
    s_rows_tdata  = beat[127:0];
    s_rows_tkeep  = {{8{beat[129]}}, {8{beat[128]}}};
    s_rows_tlast  = beat[130];
    s_rows_tuser  = beat[131];
    while (!accepted && generation == core_resets) begin
      @(posedge clk);
      accepted = rst_n === 1'b1 && generation == core_resets && s_rows_tready === 1'b1;
    end
  endtask

  task automatic write_fractions(int batch);
    write_register(RegControl, batch_control[batch]);
    write_register(RegFraction01, batch_fraction01[batch]);
    write_register(RegFraction23, batch_fraction23[batch]);
    fraction_written[batch] = 1'b1;
  endtask

  // Sends one batch of the case and returns its instance
  task automatic send_batch(int batch, bit write_registers);
    int          slot;
    int          generation;
    bit          expect_two;
    bit          started;
    bit          two_started;
    bit          accepted;
    logic [135:0] beat;
    generation = core_resets;
    slot = new_instance(batch);
    if (batch_write[batch] == WriteBefore && write_registers) begin
      write_fractions(batch);
    end else if (batch_write[batch] == WriteInPrevious) begin
      wait (fraction_written[batch]);
    end
    expect_two  = 1'b0;
    started     = 1'b0;
    two_started = 1'b0;
    for (int index = 0; index < batch_beats[batch] && generation == core_resets; index++) begin
      beat = rows_memory[row_base[batch] + index];
      if (expect_two && !two_started && beat[131] && hold_pass_two) begin
        idle_rows();
        holding_pass_two = 1'b1;
        wait (!hold_pass_two);
        holding_pass_two = 1'b0;
        @(posedge clk);
      end
      if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        idle_rows();
        repeat ($urandom_range(1, 4)) @(posedge clk);
      end
      offer_beat(beat, generation, accepted);
      if (!accepted) begin
        break;
      end
      if (beat[131] == expect_two) begin
        if (!expect_two) begin
          if (!started) begin
            started = 1'b1;
            instance_first_ns[slot] = $realtime;
            if (batch + 1 < batch_total && batch_write[batch + 1] == WriteInPrevious) begin
              fork
                begin
                  automatic int next_batch = batch + 1;
                  write_fractions(next_batch);
                end
              join_none
            end
          end
          if (beat[130]) begin
            expect_two = 1'b1;
            instance_p1_last_ns[slot] = $realtime;
            instance_armed[slot] = 1'b1;
          end
        end else begin
          if (!two_started) begin
            two_started = 1'b1;
            instance_p2_first_ns[slot] = $realtime;
          end
          if (beat[130]) begin
            expect_two = 1'b0;
            instance_p2_last_ns[slot] = $realtime;
          end
        end
      end
    end
    if (generation == core_resets) begin
      idle_rows();
    end
  endtask

  task automatic wait_results(int limit_cycles, string what);
    int waited = 0;
    while (!all_instances_done() && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (!all_instances_done()) begin
      fail($sformatf("%s: result beats missing after %0d cycles", what, limit_cycles));
      report_missing();
    end
    repeat (50) @(posedge clk);
    check(!sink_open, $sformatf("%s: a result group is left open", what));
  endtask

  task automatic clear_instances();
    instance_count  = 0;
    instance_oldest = 0;
    group_taken.delete();
    for (int batch = 0; batch < MaxBatches; batch++) begin
      fraction_written[batch] = 1'b0;
    end
  endtask

  // Plays every batch of the loaded case back to back
  task automatic play_case(int first_batch, int last_batch);
    for (int batch = first_batch; batch <= last_batch; batch++) begin
      send_batch(batch, 1'b1);
    end
  endtask

  function automatic int batches_done();
    int done = 0;
    for (int slot = 0; slot < instance_count; slot++) begin
      if (instance_armed[slot] && !instance_dead[slot] && instance_left[slot] == 0) begin
        done++;
      end
    end
    return done;
  endfunction

  // BATCH_COUNT follows each batch's last result beat
  // A lane that packs continuing groups into its carry area ends its final
  // pass after its last result beat, so the count may lag by up to 4,096
  // cycles. It must never run ahead of the result port.
  bit case_finished;

  task automatic watch_batch_count(int batches, string what);
    int          checked = 0;
    int          target;
    int          waited;
    logic [31:0] count;
    while (checked < batches && !case_finished) begin
      @(posedge clk);
      if (batches_done() > checked) begin
        target = batches_done();
        waited = 0;
        read_register(RegBatchCount, count);
        while (int'(count) < target && waited < 4096) begin
          repeat (16) @(posedge clk);
          waited += 16;
          read_register(RegBatchCount, count);
        end
        check(int'(count) >= target && int'(count) <= batches_done(),
              $sformatf("%s: BATCH_COUNT reads %0d, %0d cycles after %0d batches gave their last result beat", what, count, waited, target));
        checked = target;
      end
    end
  endtask

  task automatic run_plain_case(string name, int gaps, int ready, int limit_cycles);
    load_case(name);
    clear_instances();
    gap_percent   = gaps;
    ready_percent = ready;
    case_finished = 1'b0;
    fork
      begin
        play_case(0, batch_total - 1);
        wait_results(limit_cycles, name);
        case_finished = 1'b1;
      end
      watch_batch_count(batch_total, name);
    join
    check_final_registers(name);
  endtask

  function automatic int batch_cycles(int slot);
    return cycles_between(instance_first_ns[slot], instance_done_ns[slot]);
  endfunction

  // ------------------------------------------------------------
  // Test: workload
  // ------------------------------------------------------------
  task automatic test_workload();
    int worst_batch = 0;
    int worst_plan  = 0;
    int worst_pass  = 0;
    realtime merge_start;
    realtime merge_end;
    run_plain_case("workload", 0, 100, 40000);
    for (int slot = 0; slot < 3; slot++) begin
      $display("batch %0d: %0d cycles, pass one %0d, plan %0d, pass two %0d, results after pass two %0d", slot,
               batch_cycles(slot),
               cycles_between(instance_first_ns[slot], instance_p1_last_ns[slot]),
               cycles_between(instance_p1_last_ns[slot], instance_p2_first_ns[slot]),
               cycles_between(instance_p2_first_ns[slot], instance_p2_last_ns[slot]),
               cycles_between(instance_p2_last_ns[slot], instance_done_ns[slot]));
      worst_batch = batch_cycles(slot) > worst_batch ? batch_cycles(slot) : worst_batch;
      worst_plan  = cycles_between(instance_p1_last_ns[slot], instance_p2_first_ns[slot]) > worst_plan
                  ? cycles_between(instance_p1_last_ns[slot], instance_p2_first_ns[slot]) : worst_plan;
      worst_pass  = cycles_between(instance_first_ns[slot], instance_p1_last_ns[slot]) > worst_pass
                  ? cycles_between(instance_first_ns[slot], instance_p1_last_ns[slot]) : worst_pass;
    end

    // Long groups: every lane merges while the result port is idle
    merge_start = instance_p2_last_ns[3] + 16 * period_ns;
    merge_end   = lane_last_ns[3][0];
    for (int lane = 1; lane < 4; lane++) begin
      merge_end = lane_last_ns[3][lane] < merge_end ? lane_last_ns[3][lane] : merge_end;
    end
    $display("FIGURE batch_cycles %0d", worst_batch);
    $display("FIGURE plan_cycles %0d", worst_plan);
    $display("FIGURE pass_one_cycles %0d", worst_pass);
    $display("FIGURE long_batch_cycles %0d", batch_cycles(3));
    $display("FIGURE merge_start_ns %0d", $rtoi(merge_start));
    $display("FIGURE merge_end_ns %0d", $rtoi(merge_end));
    check(worst_batch <= BatchLimit, $sformatf("batch of 256 groups of 16 took %0d cycles, limit %0d", worst_batch, BatchLimit));
    check(merge_end > merge_start + 100.0, "power window of the long batch is empty");
  endtask

  // ------------------------------------------------------------
  // Test: orders
  // ------------------------------------------------------------
  // Each order's batch time is judged against its limit as a sign-off
  // goal on the printed figure, so that a slow order shows as a missed
  // goal and does not stop coverage and mutants on every other run. The
  // batch after the continuing one ends 64 groups of 32 rows, and the
  // carried pair ends 64 groups of 24, so those batch times are printed
  // and not judged. The batch with a carried group in every quad of the
  // read-out holds 256 groups of 16 rows and fails the run above the
  // batch limit.
  task automatic test_orders();
    localparam int Orders      = 15;
    localparam int CarriedQuad = 14;
    string names [Orders];
    names = '{"clustered", "random", "adversarial", "fill", "same_set", "heavy", "crossed", "continuing",
              "continuing_next", "hash_worst", "carried_first", "carried_next", "split", "carried_quads_first",
              "carried_quads"};
    run_plain_case("orders", 0, 100, 50000);
    if (batch_total != Orders) begin
      fail($sformatf("orders case has %0d batches, the run names %0d", batch_total, Orders));
      return;
    end
    for (int slot = 0; slot < Orders; slot++) begin
      $display("FIGURE order_%s_cycles %0d", names[slot], batch_cycles(slot));
      $display("%s order: pass one %0d cycles, plan %0d cycles", names[slot],
               cycles_between(instance_first_ns[slot], instance_p1_last_ns[slot]),
               cycles_between(instance_p1_last_ns[slot], instance_p2_first_ns[slot]));
    end
    check(batch_cycles(CarriedQuad) <= BatchLimit,
          $sformatf("%s order took %0d cycles, limit %0d", names[CarriedQuad], batch_cycles(CarriedQuad), BatchLimit));
  endtask

  // ------------------------------------------------------------
  // Test: bucket_capacity
  // ------------------------------------------------------------
  // No batch of the case holds more than 256 groups, so none may lose a
  // row, whatever its IDs and row order. Each batch is sent alone, with no
  // gaps and no back-pressure. DROPPED_ROWS is read before and after it,
  // and STATUS is cleared after it, so that COUNTER_FULL belongs to one
  // batch.
  localparam string CrowdedBatch = "crowded_256";

  string named_batch   [MaxBatches];
  int    named_dropped [MaxBatches];
  int    named_full    [MaxBatches];

  // A batch without a name fails here, because it would otherwise go
  // unjudged.
  task automatic load_named(string name);
    int    file;
    int    batch;
    int    dropped;
    int    full;
    string line;
    string batch_name;

    for (int index = 0; index < MaxBatches; index++) begin
      named_batch[index] = "";
    end
    file = $fopen({"tests/cases/", name, "/named.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s has no named.txt", name));
      finish_run();
      return;
    end

    // One line a batch
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%d %d %d %s", batch, dropped, full, batch_name) != 4 || batch < 0
          || batch >= batch_total) begin
        fail($sformatf("case %s: unreadable line of named.txt: %s", name, line));
        continue;
      end
      named_batch[batch]   = batch_name;
      named_dropped[batch] = dropped;
      named_full[batch]    = full;
    end
    $fclose(file);

    for (int batch_index = 0; batch_index < batch_total; batch_index++) begin
      if (named_batch[batch_index] == "") begin
        fail($sformatf("case %s: batch %0d has no line in named.txt", name, batch_index));
        finish_run();
      end
    end
  endtask

  // A batch whose beats are still missing at the limit is taken as ended,
  // as the block's BATCH_COUNT takes it, so that the batches behind it are
  // still sent and judged. It then gives no batch time.
  task automatic run_named_batch(int batch, output int slot);
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    logic [31:0] status;
    int          added;
    string       what;

    what = $sformatf("batch %0d (%s)", batch, named_batch[batch]);
    while (!all_instances_done()) begin
      @(posedge clk);
    end
    expect_register(RegStatus, StatusCounterFull, 32'h0, $sformatf("COUNTER_FULL before %s", what));
    read_register(RegDropped, dropped_before);

    gap_percent   = 0;
    ready_percent = 100;
    slot          = instance_count;
    send_batch(batch, 1'b1);
    wait_results(20000, what);
    instance_left[slot] = 0;

    // Rows lost: none, as the model gives
    read_register(RegDropped, dropped_after);
    read_register(RegStatus, status);
    added = int'(dropped_after - dropped_before);
    $display("%s: DROPPED_ROWS +%0d, COUNTER_FULL %0d", what, added, status[0]);
    check(added == 0 && status[0] == 1'b0,
          $sformatf("%s lost rows: DROPPED_ROWS +%0d, COUNTER_FULL %0d", what, added, status[0]));
    check(added == named_dropped[batch] && int'(status[0]) == named_full[batch],
          $sformatf("%s: DROPPED_ROWS +%0d and COUNTER_FULL %0d, the model gives +%0d and %0d", what, added,
                    status[0], named_dropped[batch], named_full[batch]));
    write_register(RegStatus, StatusAll);
  endtask

  task automatic test_bucket_capacity();
    int slot;
    int crowded_slot;
    int cycles;
    load_case("bucket_capacity");
    load_named("bucket_capacity");
    clear_instances();
    crowded_slot  = -1;
    case_finished = 1'b0;
    fork
      begin
        for (int batch = 0; batch < batch_total; batch++) begin
          run_named_batch(batch, slot);
          if (named_batch[batch] == CrowdedBatch) begin
            crowded_slot = slot;
          end
        end
        case_finished = 1'b1;
      end
      watch_batch_count(batch_total, "bucket_capacity");
    join

    // Batch time of 256 groups of 16 rows, 100 of them in one bucket of
    // the release 1.3 counter
    if (crowded_slot < 0) begin
      fail($sformatf("bucket_capacity case has no batch named %s", CrowdedBatch));
    end else if (instance_done_ns[crowded_slot] == 0.0) begin
      fail($sformatf("%s gave no batch time, its result beats are incomplete", CrowdedBatch));
    end else begin
      cycles = batch_cycles(crowded_slot);
      $display("FIGURE bucket_crowded_cycles %0d", cycles);
      check(cycles <= BatchLimit, $sformatf("%s took %0d cycles, limit %0d", CrowdedBatch, cycles, BatchLimit));
    end
    check_final_registers("bucket_capacity");
  endtask

  // ------------------------------------------------------------
  // Test: levels
  // ------------------------------------------------------------
  // A large group that runs more merge levels than it needs still gives
  // the right keys, so only the batch time shows the extra levels.
  task automatic test_levels();
    run_plain_case("levels", 0, 100, 20000);
    $display("FIGURE levels_batch_cycles %0d", batch_cycles(0));
    check(batch_cycles(0) <= LevelsLimit,
          $sformatf("batch of large groups behind small ones took %0d cycles, limit %0d", batch_cycles(0), LevelsLimit));
  endtask

  // ------------------------------------------------------------
  // Test: odd
  // ------------------------------------------------------------
  // Group 0x0C00 holds -3.0e38 and 3.0e38 at fractions 0.5, 0.25 and
  // 0.75. Its PERCENTILE_CONT results are also held to the values below,
  // 0, -1.5e38 and 1.5e38, the last two within two FP32 ulps. The scaled
  // difference f * d is rounded in the binade above the result, where
  // half an ulp is two ulps of the result.
  localparam int WideGroup = 'h0C00;

  function automatic bit within_ulp(logic [31:0] value, logic [31:0] expected);
    int distance;
    distance = int'(value[30:0]) - int'(expected[30:0]);
    return value[31] == expected[31] && distance >= -2 && distance <= 2;
  endfunction

  task automatic test_odd();
    logic [31:0] expected [3];
    logic [88:0] beat;
    int          fraction;
    expected = '{32'h0000_0000, 32'hFEE1_B1E6, 32'h7EE1_B1E6};
    watched_group = WideGroup;
    watched_beats.delete();
    run_plain_case("odd", 20, 70, 20000);

    check(watched_beats.size() == 3,
          $sformatf("group 0x%04h of keys -3e38 and 3e38 gave %0d result beats, expected 3", WideGroup,
                    watched_beats.size()));
    foreach (watched_beats[index]) begin
      beat     = watched_beats[index];
      fraction = int'(beat[81:80]);
      check(beat[85:82] == 4'd0, $sformatf("keys -3e38 and 3e38, fraction %0d: status %0d", fraction, beat[85:82]));
      if (fraction == 0) begin
        check(beat[31:0] === expected[0],
              $sformatf("keys -3e38 and 3e38 at fraction 0.5 give %08h, expected %08h", beat[31:0], expected[0]));
      end else if (fraction < 3) begin
        check(within_ulp(beat[31:0], expected[fraction]),
              $sformatf("keys -3e38 and 3e38 at fraction %s give %08h, expected %08h within two ulps",
                        fraction == 1 ? "0.25" : "0.75", beat[31:0], expected[fraction]));
      end else begin
        fail($sformatf("keys -3e38 and 3e38: beat of fraction index %0d", fraction));
      end
    end
  endtask

  // ------------------------------------------------------------
  // Test: registers
  // ------------------------------------------------------------
  task automatic send_protocol_beat();
    bit accepted;
    offer_beat({4'b0, 1'b1, 1'b1, 2'b00, 128'b0}, core_resets, accepted);
    idle_rows();
    check(accepted, "beat of the wrong pass was not accepted");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    int          deltas [$];
    bit          outcome [$];
    int          first_set;
    bit          ordered;
    logic [7:0]  unmapped [5];
    unmapped = '{8'h28, 8'h2C, 8'h40, 8'h80, 8'hFC};

    // Reset values
    expect_register(RegId, 32'hFFFF_FFFF, 32'h0A66_0100, "reset ID");
    expect_register(RegControl, 32'h0000_0007, 32'h0000_0001, "reset CONTROL");
    expect_register(RegFraction01, 32'hFFFF_FFFF, 32'h0000_4000, "reset FRACTION01");
    expect_register(RegFraction23, 32'hFFFF_FFFF, 32'h0000_0000, "reset FRACTION23");
    expect_register(RegStatus, 32'h0000_001F, 32'h0, "reset STATUS");
    expect_register(RegState, 32'h0000_0006, 32'h0, "idle STATE");
    expect_register(RegBatchCount, 32'hFFFF_FFFF, 32'h0, "reset BATCH_COUNT");
    expect_register(RegDropped, 32'hFFFF_FFFF, 32'h0, "reset DROPPED_ROWS");
    expect_register(RegGroupCount, 32'hFFFF_FFFF, 32'h0, "reset GROUP_COUNT");
    expect_register(RegCarryCount, 32'hFFFF_FFFF, 32'h0, "reset CARRY_COUNT");

    // Read-write registers and byte strobes
    write_register(RegFraction23, 32'hDEAD_BEEF);
    expect_register(RegFraction23, 32'hFFFF_FFFF, 32'hDEAD_BEEF, "FRACTION23 written");
    axil_write(RegFraction23, 32'h1122_3344, 4'b0101, response, done);
    check(done && response === RespOkay, "strobed write response");
    expect_register(RegFraction23, 32'hFFFF_FFFF, 32'hDE22_BE44, "FRACTION23 bytes 0 and 2");
    axil_write(RegFraction01, 32'h5566_7788, 4'b1000, response, done);
    expect_register(RegFraction01, 32'hFFFF_FFFF, 32'h5500_4000, "FRACTION01 byte 3");
    write_register(RegControl, 32'h0000_0007);
    expect_register(RegControl, 32'h0000_0007, 32'h0000_0007, "CONTROL 7");
    write_register(RegControl, 32'h0000_0000);
    expect_register(RegControl, 32'h0000_0007, 32'h0000_0000, "CONTROL 0 reads as written");
    expect_register(RegFraction23 | 8'h03, 32'hFFFF_FFFF, 32'hDE22_BE44, "address bits 1 and 0 ignored");

    // Read-only registers keep their value
    axil_write(RegId, 32'h0, 4'hF, response, done);
    expect_register(RegId, 32'hFFFF_FFFF, 32'h0A66_0100, "ID after a write");
    axil_write(RegBatchCount, 32'h1234, 4'hF, response, done);
    expect_register(RegBatchCount, 32'hFFFF_FFFF, 32'h0, "BATCH_COUNT after a write");

    // Addresses outside the map
    foreach (unmapped[index]) begin
      logic [7:0] address;
      address = unmapped[index];
      axil_read(address, data, response, done);
      check(done && response === RespSlverr && data === 32'h0,
            $sformatf("read of unmapped 0x%02h: response %b data %08h", address, response, data));
      axil_write(address, 32'hFFFF_FFFF, 4'hF, response, done);
      check(done && response === RespSlverr, $sformatf("write of unmapped 0x%02h: response %b", address, response));
    end

    // A read and a write of one register offered together
    write_register(RegFraction01, 32'h0000_4000);
    @(posedge lite_clk);
    fork
      write_register(RegFraction01, 32'h2222_1111);
      axil_read(RegFraction01, data, response, done);
    join
    begin
      int lag;
      lag = cycles_between(write_accepted_ns, read_accepted_ns) / 2;
      $display("read accepted %0d lite cycles after the write", lag);
      if (lag <= 0) begin
        check(data === 32'h0000_4000, $sformatf("read together with a write returned %08h, expected the old value", data));
      end else if (lag >= 2) begin
        check(data === 32'h2222_1111, $sformatf("read after a write returned %08h", data));
      end
    end

    // STATUS is write-one-to-clear
    send_protocol_beat();
    repeat (20) @(posedge clk);
    expect_register(RegStatus, 32'h0000_001F, 32'h0000_0010, "PROTOCOL after a beat of the wrong pass");
    write_register(RegStatus, 32'h0000_000F);
    expect_register(RegStatus, 32'h0000_001F, 32'h0000_0010, "STATUS after writing ones to other bits");
    write_register(RegStatus, 32'h0000_0010);
    expect_register(RegStatus, 32'h0000_001F, 32'h0, "STATUS after clearing PROTOCOL");

    // A set near the clearing write: a set before the write is cleared, one after it stays
    for (int offset = 0; offset < 24; offset++) begin
      realtime beat_ns;
      realtime write_ns;
      fork
        begin
          repeat (offset + 8) @(posedge clk);
          send_protocol_beat();
          beat_ns = $realtime;
        end
        begin
          repeat (10) @(posedge lite_clk);
          write_register(RegStatus, 32'h0000_0010);
          write_ns = write_accepted_ns;
        end
      join
      repeat (20) @(posedge clk);
      read_register(RegStatus, data);
      deltas.push_back(cycles_between(write_ns, beat_ns));
      outcome.push_back(data[4]);
      write_register(RegStatus, 32'h0000_001F);
    end
    first_set = 1000;
    ordered   = 1'b1;
    for (int index = 0; index < deltas.size(); index++) begin
      if (outcome[index] && deltas[index] < first_set) begin
        first_set = deltas[index];
      end
    end
    for (int index = 0; index < deltas.size(); index++) begin
      if (deltas[index] >= first_set && !outcome[index]) begin
        ordered = 1'b0;
      end
    end
    check(ordered && first_set < 1000 && outcome[0] == 1'b0,
          "STATUS.PROTOCOL does not follow the order of its set and its clearing write");
    $display("PROTOCOL set from %0d cycles relative to the clearing write on stays set", first_set);
    expect_register(RegStatus, 32'h0000_001F, 32'h0, "STATUS cleared before the case");

    // Fractions, their count and their capture at the first beat
    run_plain_case("registers", 20, 70, 20000);
  endtask

  // ------------------------------------------------------------
  // Test: resets
  // ------------------------------------------------------------
  // The case is one batch, replayed after each reset.
  task automatic replay(bit write_registers, string what);
    send_batch(0, write_registers);
    wait_results(20000, what);
  endtask

  // Sends the batch and applies one reset a number of cycles into its pass one or two
  task automatic replay_with_reset(int kind, bit in_pass_one, int cycles_into_pass, string what);
    real offset;
    offset = 0.001 + real'($urandom_range(800)) / 1000.0;
    fork
      send_batch(0, 1'b0);
      begin
        if (in_pass_one) begin
          wait (instance_count > 0 && instance_first_ns[instance_count - 1] > 0.0);
        end else begin
          wait (instance_count > 0 && instance_p2_first_ns[instance_count - 1] > 0.0);
        end
        repeat (cycles_into_pass) @(posedge clk);
        case (kind)
          0:       pulse_core_reset(16, offset);
          1:       pulse_lite_reset(8, offset);
          default: pulse_tap_reset(20.0);
        endcase
      end
    join
    if (kind != 0) begin
      wait_results(20000, what);
    end
  endtask

  task automatic test_resets();
    logic [31:0]  data;
    logic [1:0]   response;
    logic [255:0] data_out;
    bit           done;
    bit           previous;
    bit           accepted;

    load_case("resets");
    clear_instances();
    gap_percent   = 10;
    ready_percent = 80;
    tap_reset();
    check_idcode("after power-up");
    replay(1'b1, "first replay");

    // Core reset alone in mid traffic, then the batch again from the first cycle
    write_register(RegFraction23, 32'h0000_ABCD);
    replay_with_reset(0, 1'b0, 60, "core reset in pass two");
    replay(1'b0, "replay after the core reset");
    expect_register(RegBatchCount, 32'hFFFF_FFFF, 32'h1, "BATCH_COUNT after the core reset and one batch");

    // Core reset alone in mid count, with both counter pipelines full
    replay_with_reset(0, 1'b1, 100, "core reset in pass one");
    replay(1'b0, "replay after the core reset in pass one");
    expect_register(RegBatchCount, 32'hFFFF_FFFF, 32'h1, "BATCH_COUNT after the core reset in pass one and one batch");
    expect_register(RegFraction23, 32'hFFFF_FFFF, 32'h0000_ABCD, "FRACTION23 kept through the core reset");

    // Register reset alone in mid traffic: the batch carries on
    replay_with_reset(1, 1'b0, 40, "register reset in pass two");
    expect_register(RegFraction23, 32'hFFFF_FFFF, 32'h0, "FRACTION23 after the register reset");
    expect_register(RegBatchCount, 32'hFFFF_FFFF, 32'h2, "BATCH_COUNT kept through the register reset");

    // TAP reset alone in mid traffic and in mid scan
    fork
      replay_with_reset(2, 1'b0, 20, "TAP reset in pass two");
      begin
        tap_instruction(IrBypass);
        tap_data('1, 250, data_out);
      end
    join
    check_idcode("after the TAP reset");

    // Core reset in each cycle of a register write and a read that cross into the core
    for (int cycle = 0; cycle < 8; cycle++) begin
      fork
        begin
          axil_write(RegStatus, 32'h0000_001F, 4'hF, response, done);
          check(done && response === RespOkay, $sformatf("STATUS write with a core reset at cycle %0d", cycle));
        end
        begin
          repeat (cycle) @(posedge clk);
          pulse_core_reset(16, 0.2);
        end
      join
      fork
        begin
          axil_read(RegBatchCount, data, response, done);
          check(done && response === RespOkay, $sformatf("BATCH_COUNT read with a core reset at cycle %0d", cycle));
        end
        begin
          repeat (cycle) @(posedge clk);
          pulse_core_reset(16, 0.3);
        end
      join
      expect_register(RegStatus, 32'h0000_001F, 32'h0, $sformatf("STATUS after a core reset at cycle %0d", cycle));
      expect_register(RegBatchCount, 32'hFFFF_FFFF, 32'h0, $sformatf("BATCH_COUNT after a core reset at cycle %0d", cycle));
    end

    // Register reset in each clk cycle of a write and a read
    for (int cycle = 0; cycle < 8; cycle++) begin
      fork
        axil_write(RegFraction01, 32'h1357_2468, 4'hF, response, done);
        begin
          repeat (cycle / 2) @(posedge lite_clk);
          pulse_lite_reset(8, 0.15 + period_ns * real'(cycle % 2));
        end
      join
      expect_register(RegFraction01, 32'hFFFF_FFFF, 32'h0000_4000,
                      $sformatf("FRACTION01 after a register reset at cycle %0d", cycle));
      fork
        axil_read(RegBatchCount, data, response, done);
        begin
          repeat (cycle / 2) @(posedge lite_clk);
          pulse_lite_reset(8, 0.25 + period_ns * real'(cycle % 2));
        end
      join
      expect_register(RegBatchCount, 32'hFFFF_FFFF, 32'h0,
                      $sformatf("BATCH_COUNT after a register reset at cycle %0d", cycle));
    end

    // TAP reset in each tck cycle of the MBIST enable scan: the enable ends at 0
    for (int step = 0; step < 8; step++) begin
      fork
        set_mbist_enable(1'b1, previous);
        begin
          @(negedge tck);
          #(2.0 * TckHalf * real'(step + 9) + 3.0);
          pulse_tap_reset(20.0);
        end
      join
      repeat (150) @(posedge clk);
      expect_register(RegState, 32'h0000_0002, 32'h0, $sformatf("MBIST_ACTIVE after a TAP reset at step %0d", step));
      set_mbist_enable(1'b0, previous);
      check(previous == 1'b0, $sformatf("MBIST enable set after a TAP reset at step %0d", step));
      offer_beat({4'b0, 1'b1, 1'b1, 2'b00, 128'b0}, core_resets, accepted);
      idle_rows();
      check(accepted, $sformatf("row port closed after a TAP reset at step %0d", step));
    end

    // All three resets together at their minimum length, each port used from its release.
    // The case runs at the reset fractions, so the batch needs no register write.
    offer_beat(rows_memory[0], core_resets, accepted);
    fork
      begin
        pulse_core_reset(16, 0.05);
        replay(1'b0, "replay after all resets");
      end
      begin
        pulse_lite_reset(8, 0.05);
        axil_read(RegId, data, response, done);
        check(done && data === 32'h0A66_0100, $sformatf("first register read after all resets returned %08h", data));
      end
      begin
        @(posedge clk);
        #(0.05);
        pulse_tap_reset(20.0);
        check_idcode("after all resets");
      end
    join
    check_final_registers("resets");
  endtask

  // ------------------------------------------------------------
  // Test: mbist
  // ------------------------------------------------------------
  typedef struct {
    string instance_path;
    int    record;
    int    address;
    int    data_bit;
    bit    value;
  } fault_t;

  int mbist_first_cycles;

  task automatic select_fault(fault_t fault, bit inject);
    memory_fault_pkg::fault_enable   = inject;
    memory_fault_pkg::fault_instance = fault.instance_path;
    memory_fault_pkg::fault_address  = fault.address;
    memory_fault_pkg::fault_bit      = fault.data_bit;
    memory_fault_pkg::fault_value    = fault.value;
  endtask

  task automatic run_mbist(fault_t fault, bit inject, string what);
    logic [255:0] data_out;
    bit           previous;
    realtime      started;
    int           cycles;
    int           polls;
    logic [31:0]  state;

    select_fault(fault, inject);

    set_mbist_enable(1'b1, previous);
    check(previous == 1'b0, $sformatf("%s: MBIST enable captured 1 before the start", what));
    started = tap_update_ns;
    tap_instruction(IrMbistResult);
    polls = 0;
    data_out = '0;
    while (data_out[0] !== 1'b1 && polls < 400) begin
      tap_data('0, 1, data_out);
      polls++;
      if (polls == 3) begin
        read_register(RegState, state);
        check(state[1] === 1'b1, $sformatf("%s: STATE.MBIST_ACTIVE low while MBIST runs", what));
        check(s_rows_tready === 1'b0, $sformatf("%s: row port open while MBIST runs", what));
      end
    end
    cycles = cycles_between(started, tap_capture_ns);
    if (mbist_first_cycles == 0) begin
      mbist_first_cycles = cycles;
    end
    $display("%s: DONE seen %0d cycles after the enable update", what, cycles);
    check(data_out[0] === 1'b1, $sformatf("%s: MBIST did not finish", what));

    // The results are read after the enable is cleared, because they must be kept
    set_mbist_enable(1'b0, previous);
    check(previous == 1'b1, $sformatf("%s: MBIST enable did not capture 1", what));
    repeat (100) @(posedge clk);
    expect_register(RegState, 32'h0000_0002, 32'h0, $sformatf("%s: STATE.MBIST_ACTIVE after the enable is cleared", what));
    tap_instruction(IrMbistResult);
    tap_data('0, MbistBits, data_out);
    check_mbist_result(data_out, fault, inject, what);
    memory_fault_pkg::fault_enable = 1'b0;
  endtask

  task automatic check_mbist_result(logic [255:0] result, fault_t fault, bit inject, string what);
    logic [8:0] record;
    check(result[0] === 1'b1 && result[1] === 1'b0, $sformatf("%s: DONE %b RUNNING %b", what, result[0], result[1]));
    for (int index = 0; index < 25; index++) begin
      record = result[2 + 9 * index +: 9];
      if (inject && (fault.record < 0 || index == fault.record)) begin
        check(record === {8'(fault.address), 1'b1},
              $sformatf("%s: record %0d reads fail %b address 0x%02h, expected fail at 0x%02h", what, index,
                        record[0], record[8:1], fault.address));
      end else begin
        check(record[0] === 1'b0, $sformatf("%s: record %0d fails at 0x%02h", what, index, record[8:1]));
      end
    end
  endtask

  // A core reset stops the engines and clears their results. The enable
  // stays set on tck, so MBIST is granted again and runs from its start.
  task automatic run_mbist_through_reset();
    logic [255:0] data_out;
    bit           previous;
    realtime      released;
    int           cycles;
    int           polls;
    fault_t       none;

    none = '{"", -1, 0, 0, 1'b0};
    set_mbist_enable(1'b1, previous);
    check(previous == 1'b0, "reset in MBIST: MBIST enable captured 1 before the start");
    repeat (mbist_first_cycles / 2) @(posedge clk);
    tap_instruction(IrMbistResult);
    tap_data('0, 2, data_out);
    check(data_out[1:0] === 2'b10, $sformatf("reset in MBIST: DONE %b RUNNING %b before the reset",
                                             data_out[0], data_out[1]));

    pulse_core_reset(16, 0.3);
    released = $realtime;
    repeat (200) @(posedge clk);
    polls = 0;
    data_out = '0;
    while (data_out[0] !== 1'b1 && polls < 400) begin
      tap_data('0, 2, data_out);
      polls++;
      if (polls == 1) begin
        check(data_out[1:0] === 2'b10, $sformatf("reset in MBIST: DONE %b RUNNING %b after the reset",
                                                 data_out[0], data_out[1]));
      end
    end
    cycles = cycles_between(released, tap_capture_ns);
    $display("reset in MBIST: DONE seen %0d cycles after the reset ends", cycles);
    check(cycles > mbist_first_cycles * 9 / 10,
          $sformatf("reset in MBIST: DONE after %0d cycles, a whole run takes %0d", cycles, mbist_first_cycles));

    set_mbist_enable(1'b0, previous);
    repeat (100) @(posedge clk);
    tap_instruction(IrMbistResult);
    tap_data('0, MbistBits, data_out);
    check_mbist_result(data_out, none, 1'b0, "reset in MBIST");
  endtask

  // Steps 1 to 4 of the procedure on an idle block
  task automatic run_mbist_steps(string what);
    logic [255:0] data_out;
    bit           previous;
    int           polls;
    set_mbist_enable(1'b1, previous);
    tap_instruction(IrMbistResult);
    polls    = 0;
    data_out = '0;
    while (data_out[0] !== 1'b1 && polls < 400) begin
      tap_data('0, 1, data_out);
      polls++;
    end
    check(data_out[0] === 1'b1, $sformatf("%s: MBIST did not finish", what));
    set_mbist_enable(1'b0, previous);
  endtask

  // ------------------------------------------------------------
  // MBIST requested in pass one
  // ------------------------------------------------------------
  // The run is granted after the batch, so DONE must read 0 from the
  // request until a whole run has followed the batch's last result beat.
  // The fault is planted only once the batch has ended, and the records
  // must show it.
  task automatic run_mbist_in_batch(fault_t fault);
    logic [255:0] data_out;
    bit           previous;
    int           polls;
    int           run_floor;
    realtime      requested;
    string        what;

    what = "MBIST requested in pass one";
    load_case("mbist");
    clear_instances();
    gap_percent   = 0;
    ready_percent = 100;
    run_floor     = mbist_first_cycles * 9 / 10;
    tap_instruction(IrMbistControl);
    fork
      send_batch(0, 1'b1);
      begin
        // Step 1 early in pass one
        wait (instance_count > 0 && instance_first_ns[0] > 0.0);
        tap_data({255'b0, 1'b1}, 1, data_out);
        requested = tap_update_ns;
        check(data_out[0] === 1'b0, $sformatf("%s: MBIST enable captured 1 before the start", what));
        check(instance_p1_last_ns[0] == 0.0, $sformatf("%s: the request came after pass one", what));
        $display("%s: enable updated %0d cycles after the first beat", what,
                 cycles_between(instance_first_ns[0], requested));

        // Steps 2 and 3
        tap_instruction(IrMbistResult);
        polls    = 0;
        data_out = '0;
        while (data_out[0] !== 1'b1 && polls < 400) begin
          tap_data('0, 1, data_out);
          polls++;
        end
        check(data_out[0] === 1'b1, $sformatf("%s: MBIST did not finish", what));
        if (instance_done_ns[0] == 0.0) begin
          fail($sformatf("%s: DONE read %0d cycles after the request, while the batch still runs", what,
                         cycles_between(requested, tap_capture_ns)));
        end else begin
          check(cycles_between(instance_done_ns[0], tap_capture_ns) > run_floor,
                $sformatf("%s: DONE read %0d cycles after the batch's last result beat, a run takes %0d", what,
                          cycles_between(instance_done_ns[0], tap_capture_ns), mbist_first_cycles));
        end

        // Steps 4 and 5
        set_mbist_enable(1'b0, previous);
        check(previous == 1'b1, $sformatf("%s: MBIST enable did not capture 1", what));
        tap_instruction(IrMbistResult);
        tap_data('0, MbistBits, data_out);
        check_mbist_result(data_out, fault, 1'b1, what);
      end
      begin
        wait (instance_count > 0 && instance_done_ns[0] > 0.0);
        select_fault(fault, 1'b1);
      end
    join
    wait_results(20000, what);
  endtask

  // ------------------------------------------------------------
  // Core reset under a capture of MBIST_RESULT
  // ------------------------------------------------------------
  // The TAP moves to Select-DR-Scan at tck rise R and captures at R + 2.
  // rst_n is asserted so that the core enters reset, at the third clk
  // edge after the assertion, 7 to 35 cycles after R. The capture must
  // give the planted record with DONE, or DONE = 0.
  localparam int ResultHead = 20;  // DONE, RUNNING, records 0 and 1

  task automatic reset_under_capture(fault_t fault);
    int           offsets [3];
    logic [255:0] data_out;
    logic [8:0]   record;
    bit           planted_kept;
    realtime      select_ns;
    int           entry;
    offsets = '{7, 21, 35};

    tap_instruction(IrMbistResult);
    tap_data('0, ResultHead, data_out);
    planted_kept = data_out[0] === 1'b1 && data_out[2 + 9 * fault.record +: 9] === {8'(fault.address), 1'b1};

    foreach (offsets[index]) begin
      if (!planted_kept) begin
        run_mbist_steps("planted fault before a reset");
        tap_instruction(IrMbistResult);
      end
      fork
        tap_data('0, ResultHead, data_out);
        begin
          @(posedge tck iff tms === 1'b1);
          select_ns = $realtime;
          #((real'(offsets[index]) - 3.5) * period_ns);
          pulse_core_reset(16, 0.3);
        end
      join
      entry  = cycles_between(select_ns, core_reset_ns) + 3;
      record = data_out[2 + 9 * fault.record +: 9];
      $display("core reset entered %0d cycles after Select-DR-Scan, capture %0d cycles after it: DONE %b RUNNING %b, record %0d fail %b at 0x%02h",
               entry, cycles_between(select_ns, tap_capture_ns), data_out[0], data_out[1], fault.record, record[0],
               record[8:1]);
      if (data_out[0] === 1'b1) begin
        check(record === {8'(fault.address), 1'b1} && data_out[2] === 1'b0,
              $sformatf("reset %0d cycles after Select-DR-Scan: DONE 1 with record %0d fail %b at 0x%02h, expected fail at 0x%02h",
                        entry, fault.record, record[0], record[8:1], fault.address));
      end
      check(data_out[1] === 1'b0, $sformatf("reset %0d cycles after Select-DR-Scan: RUNNING 1", entry));

      // A later capture reads the reset's results
      tap_data('0, 2, data_out);
      check(data_out[1:0] === 2'b00, $sformatf("reset %0d cycles after Select-DR-Scan: later capture reads DONE %b RUNNING %b",
                                               entry, data_out[0], data_out[1]));
      planted_kept = 1'b0;
    end
  endtask

  // ------------------------------------------------------------
  // First pass-one beat near the request
  // ------------------------------------------------------------
  // The block is idle and the first beat of a batch is offered 8 to 31
  // cycles after the Update-DR that sets the enable, at two phases of
  // tck. Either the beat waits for MBIST, or tready stays high until the
  // batch's pass-one tlast, which the pass-one monitor checks.
  task automatic delay_tck(real delay_ns);
    @(posedge tck);
    tck_run = 1'b0;
    #(2.0 * TckHalf + delay_ns);
    tck_run = 1'b1;
  endtask

  task automatic first_beat_near_request();
    logic [255:0] data_out;
    logic [31:0]  state;
    realtime      last_update;
    int           slot;
    int           polls;
    int           errors;
    string        outcome;
    real          phases [2];
    phases = '{0.0, 0.45};

    clear_instances();
    gap_percent   = 0;
    ready_percent = 100;
    write_fractions(1);
    watch_pass_one_ready = 1'b1;
    tap_instruction(IrMbistControl);
    foreach (phases[phase]) begin
      if (phases[phase] > 0.0) begin
        delay_tck(phases[phase]);
      end
      outcome = "";
      for (int offset = 8; offset <= 31; offset++) begin
        slot        = instance_count;
        last_update = tap_update_ns;
        errors      = error_count;
        fork
          tap_data({255'b0, 1'b1}, 1, data_out);
          begin
            wait (tap_update_ns != last_update);
            repeat (offset) @(posedge clk);
            send_batch(1, 1'b0);
          end
          begin
            wait (tap_update_ns != last_update);
            repeat (offset) @(posedge clk);
            for (int cycle = 0; cycle < 40 && !(instance_count > slot && instance_first_ns[slot] > 0.0); cycle++) begin
              @(posedge clk);
            end
            if (instance_count > slot && instance_first_ns[slot] > 0.0) begin
              outcome = {outcome, "T"};
            end else begin
              outcome = {outcome, "H"};
              polls = 0;
              state = '0;
              while (state[1] !== 1'b1 && polls < 10) begin
                read_register(RegState, state);
                polls++;
              end
              check(state[1] === 1'b1, $sformatf("first beat %0d cycles after the request waits, but MBIST is not granted",
                                                 offset));
            end
            tap_data({255'b0, 1'b0}, 1, data_out);
          end
        join
        wait_results(4000, $sformatf("first beat %0d cycles after the request", offset));
        if (error_count > errors) begin
          $display("first beat %0d cycles after the request, tck delayed %0.2f ns: %0d errors", offset, phases[phase],
                   error_count - errors);
        end
      end
      $display("first beat 8 to 31 cycles after the request, tck delayed %0.2f ns: %s (T taken before MBIST, H held)",
               phases[phase], outcome);
    end
    watch_pass_one_ready = 1'b0;
    expect_register(RegDropped, 32'hFFFF_FFFF, final_memory[0], "DROPPED_ROWS after the first beats near a request");
    expect_register(RegStatus, 32'h0000_001F, final_memory[1], "STATUS after the first beats near a request");
  endtask

  task automatic test_mbist();
    logic [255:0] data_out;
    fault_t       faults [3];
    fault_t       planted;

    // TAP registers
    tap_reset();
    check_idcode("after Test-Logic-Reset");
    tap_instruction(IrBypass);
    tap_data(256'h0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_00B5, 9, data_out);
    check(data_out[8:0] === 9'h16A, $sformatf("BYPASS shifted %03h", data_out[8:0]));
    tap_instruction(4'h3);
    tap_data(256'h3, 3, data_out);
    check(data_out[2:0] === 3'b110, $sformatf("unused instruction is not a one-bit bypass: %03b", data_out[2:0]));
    tap_instruction(IrIdcode);
    check_idcode("IDCODE instruction");

    // A fault in one lane key store, then one at the same word and bit of
    // every macro, which the name matches through its last part, once in
    // a middle byte and once in the lowest. Record -1 expects every record
    // to fail.
    faults[0] = '{"u_lane2.u_store.g_macro[1].u_sram.u_macro", 16, 'h5A, 7, 1'b1};
    faults[1] = '{"u_macro", -1, 'h21, 21, 1'b0};
    faults[2] = '{"u_macro", -1, 'h0C, 3, 1'b1};
    mbist_first_cycles = 0;
    run_mbist(faults[0], 1'b1, "key-store fault");
    $display("FIGURE mbist_cycles %0d", mbist_first_cycles);
    check(mbist_first_cycles < MbistLimit, $sformatf("MBIST took %0d cycles, limit %0d", mbist_first_cycles, MbistLimit));
    run_mbist(faults[1], 1'b1, "fault in every macro");
    run_mbist(faults[2], 1'b1, "low-byte fault in every macro");
    run_mbist_through_reset();

    // Counter bank 1, record 1, word 0x2D bit 40 stuck at 1
    planted = '{"u_counter.g_bank[1].u_bank.u_macro", 1, 'h2D, 40, 1'b1};
    run_mbist_in_batch(planted);
    reset_under_capture(planted);
    select_fault(planted, 1'b0);
    first_beat_near_request();
  endtask

  // ------------------------------------------------------------
  // Test: mbist_midpass
  // ------------------------------------------------------------
  task automatic test_mbist_midpass();
    bit           previous;
    logic [31:0]  state;
    logic [255:0] data_out;
    fault_t       none;

    // Power-up with tck stopped and trst_n low
    load_case("mbist_midpass");
    clear_instances();
    gap_percent   = 30;
    ready_percent = 90;
    hold_pass_two = 1'b1;
    expect_register(RegState, 32'h0000_0002, 32'h0, "STATE.MBIST_ACTIVE with tck stopped");
    fork
      send_batch(0, 1'b1);
      begin
        repeat (300) @(posedge clk);
        expect_register(RegState, 32'h0000_0002, 32'h0, "STATE.MBIST_ACTIVE in pass one with tck stopped");
        tck_run = 1'b1;
        #(50.0);
        trst_n = 1'b1;
        check_idcode("after power-up with tck stopped");
        set_mbist_enable(1'b0, previous);
        check(previous == 1'b0, "MBIST enable set after power-up with tck stopped");

        // MBIST requested in mid pass two: the scan ends about 130 cycles after its start
        tap_instruction(IrMbistControl);
        wait (holding_pass_two);
        hold_pass_two = 1'b0;
        wait (instance_p2_first_ns[0] > 0.0);
        repeat (40) @(posedge clk);
        tap_data({255'b0, 1'b1}, 1, data_out);
        $display("MBIST requested at %0.1f ns, pass two from %0.1f ns", tap_update_ns, instance_p2_first_ns[0]);
        check(instance_p2_last_ns[0] == 0.0 || instance_p2_last_ns[0] > tap_update_ns,
              "MBIST request was not made in pass two");

        // The grant waits for the last result beat of the batch
        while (instance_left[0] > 0) begin
          read_register(RegState, state);
          if (instance_left[0] > 0 && state[1] !== 1'b0) begin
            fail("MBIST granted before the batch finished");
            break;
          end
        end
      end
    join
    tap_instruction(IrMbistResult);
    data_out = '0;
    for (int poll = 0; poll < 400 && data_out[0] !== 1'b1; poll++) begin
      tap_data('0, 1, data_out);
    end
    check(data_out[0] === 1'b1, "MBIST after the batch did not finish");
    tap_data('0, MbistBits, data_out);
    none = '{"", 0, 0, 0, 1'b0};
    check_mbist_result(data_out, none, 1'b0, "MBIST granted at the batch boundary");
    set_mbist_enable(1'b0, previous);
    repeat (100) @(posedge clk);
    expect_register(RegState, 32'h0000_0002, 32'h0, "STATE.MBIST_ACTIVE after MBIST");

    // The first batch after MBIST
    send_batch(1, 1'b1);
    wait_results(20000, "batch after MBIST");

    mbist_back_to_back(2, 6);
    check_final_registers("mbist_midpass");
  endtask

  // Batches first to last are sent back to back, each first beat offered
  // in the cycle after the previous pass-two tlast. MBIST is requested in
  // pass one of the first, so the port must close at the end of that
  // batch, and the others are taken only once the enable is cleared.
  task automatic mbist_back_to_back(int first, int last);
    logic [255:0] data_out;
    bit           previous;
    realtime      requested;
    realtime      running_ns;
    realtime      cleared_ns;
    int           polls;
    int           first_slot;
    string        what;

    what          = "MBIST under back-to-back batches";
    first_slot    = instance_count;
    gap_percent   = 0;
    ready_percent = 100;
    running_ns    = 0.0;
    watch_pass_one_ready = 1'b1;
    tap_instruction(IrMbistControl);
    fork
      play_case(first, last);
      begin
        wait (instance_count > first_slot && instance_first_ns[first_slot] > 0.0);
        tap_data({255'b0, 1'b1}, 1, data_out);
        requested = tap_update_ns;
        check(instance_p1_last_ns[first_slot] == 0.0, $sformatf("%s: the request came after pass one", what));

        // RUNNING first, then DONE, so that a DONE from the earlier run is not taken
        tap_instruction(IrMbistResult);
        polls    = 0;
        data_out = '0;
        while (!(running_ns > 0.0 && data_out[1:0] === 2'b01) && polls < 400) begin
          tap_data('0, 2, data_out);
          polls++;
          if (data_out[1] === 1'b1 && running_ns == 0.0) begin
            running_ns = tap_capture_ns;
            $display("%s: RUNNING first read %0d cycles after the request", what,
                     cycles_between(requested, running_ns));
          end
        end
        check(running_ns > 0.0 && data_out[1:0] === 2'b01,
              $sformatf("%s: RUNNING and then DONE not read after %0d polls", what, polls));
        set_mbist_enable(1'b0, previous);
        cleared_ns = tap_update_ns;
      end
    join

    // Only the batch in progress may run before MBIST
    for (int slot = 0; slot < instance_count; slot++) begin
      if (instance_batch[slot] > first) begin
        check(instance_first_ns[slot] > cleared_ns,
              $sformatf("%s: batch %0d taken %0d cycles after the request, before the enable was cleared %0d cycles after it",
                        what, instance_batch[slot], cycles_between(requested, instance_first_ns[slot]),
                        cycles_between(requested, cleared_ns)));
      end
    end
    watch_pass_one_ready = 1'b0;
    wait_results(20000, what);
  endtask

  // ------------------------------------------------------------
  // Watchdog and test selection
  // ------------------------------------------------------------
  string test_name;
  int    seed;
  real   watchdog_ns;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    watchdog_ns = 200000.0;
    if ($value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
      $display("watchdog at %0.0f ns", watchdog_ns);
    end
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", error_limit));
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);
    start_up(20, test_name != "mbist_midpass");
    case (test_name)
      "workload":        test_workload();
      "orders":          test_orders();
      "levels":          test_levels();
      "registers":       test_registers();
      "resets":          test_resets();
      "mbist":           test_mbist();
      "mbist_midpass":   test_mbist_midpass();
      "capacity":        run_plain_case("capacity", 0, 90, 120000);
      "pairs":           run_plain_case("pairs", 20, 70, 20000);
      "odd":             test_odd();
      "bucket_capacity": test_bucket_capacity();
      "carry":           run_plain_case("carry", 10, 80, 60000);
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on ZERODLY */
