// ==============================================================
// top_mbist_tb.sv
// MBIST of all 25 macros run and read through the TAP
// ==============================================================

`timescale 1ns/1ps

module top_mbist_tb;

  localparam int RESULT_BITS = 227;

  // Longest engine 18 x 256 + 4 cycles, then the lane port registers,
  // the collector's lane register and DONE
  localparam int RUN_CYCLES = 18 * 256 + 9;

  typedef logic [RESULT_BITS-1:0] result_t;

  // Status bit paths from the collector to the TAP, within the one clk
  // period that the constraints allow. DONE arrives first, so a tck edge
  // can fall between the two bits of one transition.
  localparam realtime DONE_PATH    = 0.05;
  localparam realtime STARTED_PATH = 0.85;

  // ------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------
  // rst_n is the core reset port. The core takes it through its reset
  // synchronizer, the TAP directly.
  logic clk;
  logic rst_n;
  logic core_rst_n;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  // ------------------------------------------------------------
  // TAP and MBIST grant
  // ------------------------------------------------------------
  // The grant stands in for the batch sequencer: the MBIST enable is
  // synchronized into clk, waits as pending until grant_open (a batch
  // boundary with the block drained), and then starts every engine
  // until it is cleared.
  logic         test_mode;
  logic         unused_port_enable;
  logic         mbist_enable;
  logic [1:0]   status_core;
  logic [1:0]   status_tap;
  logic [224:0] mbist_record;
  logic         enable_synced;
  logic         grant_open;
  logic         bist_pending;
  logic         bist_start;

  reset_sync u_reset_core (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .port_enable (unused_port_enable),
    .sync_rst_n  (core_rst_n)
  );

  jtag_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_mode     (test_mode),
    .mbist_enable  (mbist_enable),
    .async_rst_n   (rst_n),
    .mbist_status  (status_tap),
    .mbist_record  (mbist_record)
  );

  always @(status_core[1]) begin
    status_tap[1] <= #(DONE_PATH) status_core[1];
  end

  always @(status_core[0]) begin
    status_tap[0] <= #(STARTED_PATH) status_core[0];
  end

  sync_2ff u_grant (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (mbist_enable),
    .data_out (enable_synced)
  );

  assign bist_pending = enable_synced && !bist_start;

  always_ff @(posedge clk) begin
    if (!core_rst_n || !enable_synced) begin
      bist_start <= 1'b0;
    end else if (grant_open) begin
      bist_start <= 1'b1;
    end
  end

  // ------------------------------------------------------------
  // Top macros
  // ------------------------------------------------------------
  logic         top_mode;
  logic [3:0]   counter_ren;
  logic [23:0]  counter_raddr;
  logic [3:0]   counter_wen;
  logic [23:0]  counter_waddr;
  logic [255:0] counter_wdata;
  logic [255:0] counter_rdata;
  logic         carry_req;
  logic         carry_write;
  logic [5:0]   carry_addr;
  logic [27:0]  carry_wdata;
  logic [27:0]  carry_rdata;
  logic [3:0]   lane_done;
  logic [19:0]  lane_fail;
  logic [151:0] lane_fail_addr;

  top_mbist u_mbist (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .bist_start          (bist_start),
    .bist_pending        (bist_pending),
    .bist_mode           (top_mode),
    .counter_ren         (counter_ren),
    .counter_raddr       (counter_raddr),
    .counter_wen         (counter_wen),
    .counter_waddr       (counter_waddr),
    .counter_wdata       (counter_wdata),
    .counter_rdata       (counter_rdata),
    .carry_req           (carry_req),
    .carry_write         (carry_write),
    .carry_addr          (carry_addr),
    .carry_wdata         (carry_wdata),
    .carry_rdata         (carry_rdata),
    .lane_bist_done      (lane_done),
    .lane_bist_fail      (lane_fail),
    .lane_bist_fail_addr (lane_fail_addr),
    .mbist_status        (status_core),
    .mbist_record        (mbist_record)
  );

  for (genvar b = 0; b < 4; b++) begin : g_counter
    regfile_64x64 u_bank (
      .clk        (clk),
      .ren        (1'b0),
      .raddr      (6'h00),
      .rdata      (counter_rdata[64*b +: 64]),
      .wen        (1'b0),
      .waddr      (6'h00),
      .wdata      (64'h0),
      .wmask      (64'h0),
      .bist_mode  (top_mode),
      .bist_ren   (counter_ren[b]),
      .bist_raddr (counter_raddr[6*b +: 6]),
      .bist_wen   (counter_wen[b]),
      .bist_waddr (counter_waddr[6*b +: 6]),
      .bist_wdata (counter_wdata[64*b +: 64])
    );
  end

  sram_64x28 u_carry (
    .clk        (clk),
    .req        (1'b0),
    .write      (1'b0),
    .addr       (6'h00),
    .wdata      (28'h0),
    .rdata      (carry_rdata),
    .bist_mode  (top_mode),
    .bist_req   (carry_req),
    .bist_write (carry_write),
    .bist_addr  (carry_addr),
    .bist_wdata (carry_wdata)
  );

  // ------------------------------------------------------------
  // Lanes, with the port registers of the partition
  // ------------------------------------------------------------
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic         start_q;
    logic         mode;
    logic [3:0]   store_req;
    logic [3:0]   store_write;
    logic [31:0]  store_addr;
    logic [255:0] store_wdata;
    logic [255:0] store_rdata;
    logic         runs_req;
    logic         runs_write;
    logic [5:0]   runs_addr;
    logic [27:0]  runs_wdata;
    logic [27:0]  runs_rdata;
    logic         done;
    logic [4:0]   fail;
    logic [37:0]  fail_addr;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        start_q                     <= 1'b0;
        lane_done[l]                <= 1'b0;
        lane_fail[5*l +: 5]         <= '0;
        lane_fail_addr[38*l +: 38]  <= '0;
      end else begin
        start_q                     <= bist_start;
        lane_done[l]                <= done;
        lane_fail[5*l +: 5]         <= fail;
        lane_fail_addr[38*l +: 38]  <= fail_addr;
      end
    end

    lane_mbist u_mbist (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .bist_start     (start_q),
      .bist_mode      (mode),
      .store_req      (store_req),
      .store_write    (store_write),
      .store_addr     (store_addr),
      .store_wdata    (store_wdata),
      .store_rdata    (store_rdata),
      .runs_req       (runs_req),
      .runs_write     (runs_write),
      .runs_addr      (runs_addr),
      .runs_wdata     (runs_wdata),
      .runs_rdata     (runs_rdata),
      .bist_done      (done),
      .bist_fail      (fail),
      .bist_fail_addr (fail_addr)
    );

    for (genvar m = 0; m < 4; m++) begin : g_store
      sram_256x64 u_sram (
        .clk        (clk),
        .req        (1'b0),
        .write      (1'b0),
        .addr       (8'h00),
        .wdata      (64'h0),
        .rdata      (store_rdata[64*m +: 64]),
        .bist_mode  (mode),
        .bist_req   (store_req[m]),
        .bist_write (store_write[m]),
        .bist_addr  (store_addr[8*m +: 8]),
        .bist_wdata (store_wdata[64*m +: 64])
      );
    end

    sram_64x28 u_runs (
      .clk        (clk),
      .req        (1'b0),
      .write      (1'b0),
      .addr       (6'h00),
      .wdata      (28'h0),
      .rdata      (runs_rdata),
      .bist_mode  (mode),
      .bist_req   (runs_req),
      .bist_write (runs_write),
      .bist_addr  (runs_addr),
      .bist_wdata (runs_wdata)
    );
  end

  // ------------------------------------------------------------
  // JTAG access, 20 ns tck
  // ------------------------------------------------------------
  task automatic clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #9;
    tdo_value = tdo;
    #1;
    tck = 1'b1;
    #10;
    tck = 1'b0;
  endtask

  task automatic move(input bit tms_value);
    bit unused;
    clock(tms_value, 1'b0, unused);
  endtask

  task automatic instruction(input logic [3:0] code);
    bit unused;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, code[i], unused);
    end
    move(1'b1);
    move(1'b0);
  endtask

  // From Select-DR-Scan, through the capture, back to Run-Test/Idle
  task automatic shift_from_select(input int length, input bit value, output result_t captured);
    bit out;
    captured = '0;
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, value, out);
      if (i < RESULT_BITS) begin
        captured[i] = out;
      end
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic shift_dr(input int length, input bit value, output result_t captured);
    move(1'b1);
    shift_from_select(length, value, captured);
  endtask

  task automatic set_enable(input bit value);
    result_t unused;
    instruction(4'h9);
    shift_dr(1, value, unused);
  endtask

  task automatic read_result(output result_t result);
    instruction(4'hA);
    shift_dr(RESULT_BITS, 1'b0, result);
  endtask

  // ------------------------------------------------------------
  // Run length in clk cycles
  // ------------------------------------------------------------
  int cycle_count;
  int run_cycles;

  always_ff @(posedge clk) begin
    if (!core_rst_n || !bist_start) begin
      cycle_count <= 0;
    end else if (!status_core[1] || cycle_count == 0) begin
      cycle_count <= cycle_count + 1;
    end
  end

  assign run_cycles = cycle_count;

  // ------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------
  int errors;

  task automatic check_records(input string name, input result_t result, input int fail_record,
                               input logic [7:0] fail_address);
    for (int m = 0; m < 25; m++) begin
      logic [8:0] record;
      logic [8:0] expected;
      record   = result[2 + 9*m +: 9];
      expected = m == fail_record ? {fail_address, 1'b1} : 9'h000;
      if (record !== expected) begin
        $error("%s: record %0d is fail %b address %0d, expected fail %b address %0d", name, m,
               record[0], record[8:1], expected[0], expected[8:1]);
        errors++;
      end
    end
  endtask

  task automatic run_and_check(input string name, input int fail_record, input logic [7:0] fail_address);
    result_t result;
    int      polls;
    set_enable(1'b0);
    set_enable(1'b1);
    polls = 0;
    do begin
      read_result(result);
      polls++;
    end while (!result[0] && polls < 10);
    if (!result[0] || result[1]) begin
      $error("%s: DONE %b RUNNING %b after %0d reads", name, result[0], result[1], polls);
      errors++;
    end
    check_records(name, result, fail_record, fail_address);
    if (run_cycles != RUN_CYCLES) begin
      $error("%s: run took %0d clk cycles, expected %0d", name, run_cycles, RUN_CYCLES);
      errors++;
    end
    $display("%s: DONE after %0d clk cycles, %0d result reads", name, run_cycles, polls);
  endtask

  task automatic inject(input string instance_name, input int address, input int bit_index, input bit value);
    memory_fault_pkg::fault_enable   = 1'b1;
    memory_fault_pkg::fault_instance = instance_name;
    memory_fault_pkg::fault_address  = address;
    memory_fault_pkg::fault_bit      = bit_index;
    memory_fault_pkg::fault_value    = value;
  endtask

  initial begin
    result_t result;
    int      done_reads;
    errors     = 0;
    tck        = 1'b0;
    tms        = 1'b1;
    tdi        = 1'b0;
    rst_n      = 1'b1;
    trst_n     = 1'b1;
    grant_open = 1'b1;

    // Asynchronous resets start high so that the simulator sees them fall
    #1;
    rst_n  = 1'b0;
    trst_n = 1'b0;
    #40;
    trst_n = 1'b1;
    #40;
    rst_n = 1'b1;
    move(1'b0);

    // Nothing run yet
    read_result(result);
    if (result !== '0) begin
      $error("result before any run: %h", result);
      errors++;
    end

    run_and_check("fault-free", -1, 0);

    inject("g_lane[2].g_store[1].u_sram.u_macro", 90, 17, 1'b1);
    run_and_check("lane 2 key macro 1", 16, 90);

    inject("g_lane[3].u_runs.u_macro", 63, 27, 1'b0);
    run_and_check("lane 3 run table", 24, 63);

    inject("g_lane[0].g_store[3].u_sram.u_macro", 255, 0, 1'b0);
    run_and_check("lane 0 key macro 3", 8, 255);

    inject("g_lane[1].g_store[0].u_sram.u_macro", 195, 40, 1'b1);
    run_and_check("lane 1 key macro 0", 10, 195);

    inject("g_counter[3].u_bank.u_macro", 33, 63, 1'b1);
    run_and_check("counter bank 3", 3, 33);

    inject("u_carry.u_macro", 5, 12, 1'b0);
    run_and_check("carry table", 4, 5);

    memory_fault_pkg::fault_enable = 1'b0;

    // A capture early in a run shows RUNNING and no records
    set_enable(1'b0);
    set_enable(1'b1);
    read_result(result);
    if (result !== result_t'(2'b10)) begin
      $error("mid-run: result %h", result);
      errors++;
    end

    // Enable dropped after about 400 cycles: DONE stays low
    set_enable(1'b0);
    set_enable(1'b1);
    set_enable(1'b0);
    read_result(result);
    if (result !== '0) begin
      $error("after abort: result %h", result);
      errors++;
    end

    // ----------------------------------------------------------
    // Request before its grant
    // ----------------------------------------------------------
    // With the block busy, the request waits. DONE of the last run must
    // not be read as the new run's, before the grant or after the
    // request is withdrawn.
    inject("g_counter[1].u_bank.u_macro", 'h2D, 40, 1'b1);
    run_and_check("counter bank 1", 1, 'h2D);
    set_enable(1'b0);
    grant_open = 1'b0;
    set_enable(1'b1);
    read_result(result);
    if (result !== '0) begin
      $error("request before its grant: DONE %b RUNNING %b, records %s", result[0], result[1],
             result[RESULT_BITS-1:2] == '0 ? "clear" : "of the last run");
      errors++;
    end
    set_enable(1'b0);
    read_result(result);
    if (result !== '0) begin
      $error("request withdrawn before its grant: DONE %b RUNNING %b", result[0], result[1]);
      errors++;
    end
    if (bist_start) begin
      $error("request withdrawn before its grant: MBIST started");
      errors++;
    end
    grant_open = 1'b1;
    inject("g_lane[1].u_runs.u_macro", 7, 3, 1'b0);
    run_and_check("lane 1 run table after the withdrawn request", 14, 7);

    // ----------------------------------------------------------
    // DONE and RUNNING at the end of a run
    // ----------------------------------------------------------
    // The TAP waits in Run-Test/Idle with tck stopped, and the edge into
    // Select-DR-Scan, which is the first synchronizer stage's sample for
    // the capture two edges later, falls between the arrival of the two
    // status bits of the run's last transition.
    memory_fault_pkg::fault_enable = 1'b0;
    set_enable(1'b0);
    set_enable(1'b1);
    instruction(4'hA);
    tms = 1'b1;
    @(posedge status_core[1]);
    #((DONE_PATH + STARTED_PATH) / 2.0);
    tck = 1'b1;
    #10;
    tck = 1'b0;
    shift_from_select(RESULT_BITS, 1'b0, result);
    if (result[1:0] !== 2'b01) begin
      $error("capture at the end of a run: DONE %b RUNNING %b", result[0], result[1]);
      errors++;
    end

    // ----------------------------------------------------------
    // Core reset around a capture
    // ----------------------------------------------------------
    // rst_n is asserted for the minimum 16 cycles at steps of 3 ns from
    // just before the edge into Select-DR-Scan (R) to just after the
    // capture at R + 2, so that the core's reset edge, the third clk
    // edge after the assertion, falls between R and R + 2. A capture
    // must give the results from before the reset with DONE, or DONE 0.
    inject("g_counter[1].u_bank.u_macro", 'h2D, 40, 1'b1);
    done_reads = 0;
    for (int offset = -3; offset <= 42; offset += 3) begin
      string name;
      name = $sformatf("core reset %0d ns after R", offset);
      run_and_check(name, 1, 'h2D);
      set_enable(1'b0);
      instruction(4'hA);
      fork
        shift_dr(RESULT_BITS, 1'b0, result);
        begin
          #(10 + offset);
          rst_n = 1'b0;
          repeat (16) @(posedge clk);
          rst_n = 1'b1;
        end
      join
      if (result[0]) begin
        done_reads++;
        if (result[1]) begin
          $error("%s: DONE and RUNNING both 1", name);
          errors++;
        end
        check_records(name, result, 1, 'h2D);
      end else if (result[1]) begin
        $error("%s: RUNNING 1 after the reset", name);
        errors++;
      end
      if (result[0] && offset < 40) begin
        $error("%s: DONE 1 at the capture after the assertion", name);
        errors++;
      end
      repeat (8) @(posedge clk);
    end
    $display("core reset around a capture: DONE 1 in %0d of 16 captures", done_reads);

    // trst_n ends a run and keeps the results of the last complete one
    memory_fault_pkg::fault_enable = 1'b0;
    run_and_check("before trst_n", -1, 0);
    trst_n = 1'b0;
    #20;
    trst_n = 1'b1;
    #200;
    if (!status_core[1] || bist_start || test_mode) begin
      $error("trst_n: done %b start %b test_mode %b", status_core[1], bist_start, test_mode);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS top_mbist_tb");
    end else begin
      $fatal(1, "FAIL top_mbist_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
