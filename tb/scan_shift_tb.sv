// ==============================================================
// scan_shift_tb.sv
// Pattern flush through every scan chain of a netlist
// ==============================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  MaxChains   = 8;
  localparam int  PatternBits = 64;
  localparam real ShiftHalf   = 5.0;
  localparam real TckHalf     = 10.0;
  localparam real DriveSkew   = 1.0;
  localparam int  ReportLimit = 4;

  // ------------------------------------------------------------
  // Level under test
  // ------------------------------------------------------------
  // scan_shift_dut is written for each level by scripts/scan_shift.py.
  // It holds the netlist with every clock on shift_clk and every other
  // input tied to its inactive value.
  logic                 shift_clk;
  logic                 scan_enable;
  logic [MaxChains-1:0] scan_in;
  logic [MaxChains-1:0] scan_out;
  logic                 tck;
  logic                 tms;
  logic                 tdi;
  logic                 trst_n;

  scan_shift_dut dut (.*);

  // ------------------------------------------------------------
  // Expected chains
  // ------------------------------------------------------------
  // One line a chain: index, length in flops, 1 if it inverts.
  int chain_count;
  int chain_length  [MaxChains];
  bit chain_inverts [MaxChains];
  int longest;

  task automatic read_chains();
    string path;
    string line;
    int    file;
    int    index;
    int    length;
    int    inverts;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot open %s", path);
    end
    chain_count = 0;
    longest = 0;
    while ($fgets(line, file)) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %d", index, length, inverts) != 3
          || index != chain_count || index >= MaxChains || length < 1) begin
        $fatal(1, "scan_shift: unreadable chain line '%s'", line);
      end
      chain_length[index]  = length;
      chain_inverts[index] = inverts[0];
      longest = length > longest ? length : longest;
      chain_count++;
    end
    $fclose(file);
    if (chain_count == 0) begin
      $fatal(1, "scan_shift: %s lists no chain", path);
    end
  endtask

  // ------------------------------------------------------------
  // Pattern
  // ------------------------------------------------------------
  // 0011 0101 covers every pair of neighbouring values, and the LFSR
  // tail that follows makes a chain that is longer or shorter than
  // expected fail on most of its bits. Bit 0 enters first.
  logic [PatternBits-1:0] pattern;

  function automatic logic [PatternBits-1:0] make_pattern();
    logic [PatternBits-1:0] bits;
    logic [15:0]            lfsr;
    bits[7:0] = 8'b1010_1100;
    lfsr = 16'hACE1;
    for (int index = 8; index < PatternBits; index++) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      bits[index] = lfsr[0];
    end
    return bits;
  endfunction

  function automatic logic stream_bit(int position);
    if (position < PatternBits) begin
      return pattern[position];
    end
    return 1'b0;
  endfunction

  // ------------------------------------------------------------
  // TAP
  // ------------------------------------------------------------
  // At the top level test_mode is a TAP register, set here with the
  // TEST_MODE instruction (0x8) before the shift starts.
  task automatic tap_step(bit tms_value, bit tdi_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TckHalf);
    tck = 1'b1;
    #(TckHalf);
    tck = 1'b0;
  endtask

  task automatic set_test_mode();
    logic [3:0] instruction = 4'h8;
    trst_n = 1'b0;
    #(2 * TckHalf);
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, instruction[index]);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b1);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // ------------------------------------------------------------
  // Shift and compare
  // ------------------------------------------------------------
  // scan_out is sampled while the clock is low, after the edge that
  // moved it, so that a lockup latch ahead of a port is transparent.
  // After edge e a chain of length L shows stream bit e - L + 1.
  int mismatches [MaxChains];
  int compared   [MaxChains];

  task automatic compare(int edge_index);
    int   position;
    logic expected;
    for (int chain = 0; chain < chain_count; chain++) begin
      position = edge_index - chain_length[chain] + 1;
      if (position < 0) begin
        continue;
      end
      expected = stream_bit(position) ^ chain_inverts[chain];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= ReportLimit) begin
          $error("chain %0d: after edge %0d scan_out is %b, expected %b (stream bit %0d)",
                 chain, edge_index, scan_out[chain], expected, position);
        end
      end
    end
  endtask

  initial begin
    bit failed;

    shift_clk   = 1'b0;
    scan_enable = 1'b1;
    scan_in     = '0;
    tck         = 1'b0;
    tms         = 1'b1;
    tdi         = 1'b0;
    trst_n      = 1'b1;
    pattern     = make_pattern();
    read_chains();

    if ($test$plusargs("tap")) begin
      set_test_mode();
    end

    for (int edge_index = 0; edge_index < longest + PatternBits; edge_index++) begin
      #(DriveSkew);
      for (int chain = 0; chain < chain_count; chain++) begin
        scan_in[chain] = stream_bit(edge_index);
      end
      #(ShiftHalf - DriveSkew);
      shift_clk = 1'b1;
      #(ShiftHalf);
      shift_clk = 1'b0;
      compare(edge_index);
      if (edge_index % 1000 == 999) begin
        $display("scan_shift: %0d of %0d edges", edge_index + 1, longest + PatternBits);
      end
    end

    failed = 1'b0;
    for (int chain = 0; chain < chain_count; chain++) begin
      $display("scan_shift: chain %0d length %0d inverts %0d: %0d bits compared, %0d wrong",
               chain, chain_length[chain], chain_inverts[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < PatternBits) begin
        failed = 1'b1;
      end
    end
    if (failed) begin
      $error("scan_shift: FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
