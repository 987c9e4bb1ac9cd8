// ==============================================================
// jtag_tap_tb.sv
// TAP controller, instructions and MBIST result capture
// ==============================================================

module jtag_tap_tb;

  localparam int RESULT_BITS = 227;

  typedef logic [RESULT_BITS+7:0] bits_t;

  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         test_mode;
  logic         mbist_enable;
  logic         async_rst_n;
  logic [1:0]   mbist_status;
  logic [224:0] mbist_record;

  jtag_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_mode     (test_mode),
    .mbist_enable  (mbist_enable),
    .async_rst_n   (async_rst_n),
    .mbist_status  (mbist_status),
    .mbist_record  (mbist_record)
  );

  int errors;

  // Status codes of the MBIST collector
  localparam logic [1:0] IDLE    = 2'b00;
  localparam logic [1:0] RUNNING = 2'b01;
  localparam logic [1:0] DONE    = 2'b11;

  // ------------------------------------------------------------
  // tdo timing
  // ------------------------------------------------------------
  // Outside a reset, tdo may change only on a falling edge of tck.
  initial begin
    forever begin
      @(tdo);
      if (trst_n && tck !== 1'b0) begin
        $error("tdo changed at %0t with tck %b", $time, tck);
        errors++;
      end
    end
  end

  // ------------------------------------------------------------
  // Bit-level access, 20 ns tck
  // ------------------------------------------------------------
  // tms and tdi change after the falling edge, and tdo is sampled just
  // before the rising edge, as a tester would.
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
    if (unused) begin
      $error("tdo high at %0t outside a shift state", $time);
      errors++;
    end
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    bit out;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, value[i], out);
      captured[i] = out;
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic shift_dr(input int length, input bits_t value, output bits_t captured);
    bit out;
    captured = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, value[i], out);
      captured[i] = out;
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic instruction(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    if (captured != 4'b0101) begin
      $error("IR captured %b, expected 0101", captured);
      errors++;
    end
  endtask

  task automatic expect_bits(input string name, input bits_t actual, input bits_t expected, input int length);
    for (int i = 0; i < length; i++) begin
      if (actual[i] !== expected[i]) begin
        $error("%s: bit %0d is %b, expected %b", name, i, actual[i], expected[i]);
        errors++;
        break;
      end
    end
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  bits_t captured;
  bits_t pattern;
  bits_t expected;

  initial begin
    errors        = 0;
    tck           = 1'b0;
    tms           = 1'b1;
    tdi           = 1'b0;
    async_rst_n   = 1'b1;
    mbist_status  = IDLE;
    mbist_record  = '0;

    // Reset with tck stopped. trst_n starts high so that the simulator
    // sees the falling edge of the asynchronous reset.
    trst_n = 1'b1;
    #1;
    trst_n = 1'b0;
    #20;
    trst_n = 1'b1;
    #10;
    if (test_mode !== 1'b0 || mbist_enable !== 1'b0 || tdo !== 1'b0) begin
      $error("after trst_n: test_mode %b mbist_enable %b tdo %b", test_mode, mbist_enable, tdo);
      errors++;
    end
    move(1'b0);

    // IDCODE without an IR scan, then as an instruction
    shift_dr(32, '0, captured);
    expect_bits("IDCODE after reset", captured, bits_t'(32'h0A66_A001), 32);
    instruction(4'h1);
    shift_dr(40, bits_t'(8'hA5), captured);
    expect_bits("IDCODE", captured, bits_t'({8'hA5, 32'h0A66_A001}), 40);

    // BYPASS, coded and unused
    for (int k = 0; k < 3; k++) begin
      logic [3:0] code;
      code = k == 0 ? 4'hF : k == 1 ? 4'h3 : 4'h0;
      instruction(code);
      pattern = bits_t'(64'hDEAD_BEEF_0123_4567);
      shift_dr(17, pattern, captured);
      expect_bits($sformatf("BYPASS %h", code), captured, {pattern[RESULT_BITS+6:0], 1'b0}, 17);
    end

    // TEST_MODE set, read back, clear
    instruction(4'h8);
    shift_dr(1, 1, captured);
    if (test_mode !== 1'b1 || captured[0] !== 1'b0) begin
      $error("TEST_MODE set: test_mode %b captured %b", test_mode, captured[0]);
      errors++;
    end
    shift_dr(1, 0, captured);
    if (test_mode !== 1'b0 || captured[0] !== 1'b1) begin
      $error("TEST_MODE clear: test_mode %b captured %b", test_mode, captured[0]);
      errors++;
    end

    // test_mode holds through other instructions until Test-Logic-Reset
    shift_dr(1, 1, captured);
    instruction(4'h1);
    if (test_mode !== 1'b1) begin
      $error("test_mode lost on an IR scan");
      errors++;
    end
    for (int i = 0; i < 5; i++) begin
      move(1'b1);
    end
    move(1'b0);
    if (test_mode !== 1'b0) begin
      $error("test_mode kept through Test-Logic-Reset");
      errors++;
    end
    shift_dr(32, '0, captured);
    expect_bits("IDCODE after tms reset", captured, bits_t'(32'h0A66_A001), 32);

    // MBIST_CONTROL
    instruction(4'h9);
    shift_dr(1, 1, captured);
    if (mbist_enable !== 1'b1 || captured[0] !== 1'b0) begin
      $error("MBIST_CONTROL set: mbist_enable %b captured %b", mbist_enable, captured[0]);
      errors++;
    end
    shift_dr(1, 1, captured);
    if (mbist_enable !== 1'b1 || captured[0] !== 1'b1) begin
      $error("MBIST_CONTROL capture: mbist_enable %b captured %b", mbist_enable, captured[0]);
      errors++;
    end

    // MBIST_RESULT while running: records read as zero
    mbist_status = RUNNING;
    for (int i = 0; i < 225; i++) begin
      mbist_record[i] = 1'($urandom);
    end
    instruction(4'hA);
    pattern = bits_t'(8'hC3);
    shift_dr(RESULT_BITS + 8, pattern, captured);
    expected = '0;
    expected[1] = 1'b1;
    expected[RESULT_BITS +: 8] = 8'hC3;
    expect_bits("MBIST_RESULT running", captured, expected, RESULT_BITS + 8);

    // MBIST_RESULT when done, and the register length
    mbist_status = DONE;
    for (int i = 0; i < 225; i++) begin
      mbist_record[i] = 1'($urandom);
    end
    pattern = bits_t'(8'h96);
    shift_dr(RESULT_BITS + 8, pattern, captured);
    expected = {8'h96, mbist_record, 1'b0, 1'b1};
    expect_bits("MBIST_RESULT done", captured, expected, RESULT_BITS + 8);

    // Reset with tck stopped in Shift-DR
    move(1'b1);
    move(1'b0);
    move(1'b0);
    #1;
    if (tdo !== 1'b1) begin
      $error("tdo not driven with DONE in Shift-DR");
      errors++;
    end
    trst_n = 1'b0;
    #20;
    if (test_mode !== 1'b0 || mbist_enable !== 1'b0 || tdo !== 1'b0) begin
      $error("trst_n in Shift-DR: test_mode %b mbist_enable %b tdo %b", test_mode, mbist_enable, tdo);
      errors++;
    end
    trst_n = 1'b1;
    #10;
    move(1'b0);
    shift_dr(32, '0, captured);
    expect_bits("IDCODE after trst_n in Shift-DR", captured, bits_t'(32'h0A66_A001), 32);

    // The results of a complete run are kept through trst_n
    instruction(4'hA);
    shift_dr(RESULT_BITS, '0, captured);
    expected = {8'h00, mbist_record, 1'b0, 1'b1};
    expect_bits("MBIST_RESULT after trst_n", captured, expected, RESULT_BITS);

    // Core reset around a capture of MBIST_RESULT. The edge into
    // Select-DR-Scan (R) comes 10 ns into shift_dr and the capture at
    // R + 40 ns. The core clears its status and records three clk edges
    // after the assertion, so no capture may pair DONE with them.
    for (int offset = 5; offset <= 45; offset += 10) begin
      string name;
      name = $sformatf("core reset %0d ns after R", offset);
      fork
        shift_dr(RESULT_BITS, '0, captured);
        begin
          #(10 + offset);
          async_rst_n = 1'b0;
          #3;
          mbist_status = IDLE;
          mbist_record = '0;
          #13;
          async_rst_n = 1'b1;
        end
      join
      if (offset < 40) begin
        expect_bits(name, captured, '0, 2);
      end else begin
        expect_bits(name, captured, expected, RESULT_BITS);
      end

      // The core's next run, seen running and then done
      mbist_status = RUNNING;
      shift_dr(RESULT_BITS, '0, captured);
      expect_bits({name, ", next run"}, captured, bits_t'(2'b10), RESULT_BITS);
      mbist_status = DONE;
      mbist_record = expected[226:2];
      shift_dr(RESULT_BITS, '0, captured);
      expect_bits({name, ", next run done"}, captured, expected, RESULT_BITS);
    end

    if (errors == 0) begin
      $display("PASS jtag_tap_tb");
    end else begin
      $fatal(1, "FAIL jtag_tap_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
