// ==============================================================
// rank_select_limits_tb.sv
// Rank selection of groups near the FP32 range ends
// ==============================================================

module rank_select_limits_tb;

  localparam int          GROUPS    = 7;
  localparam int          FRACTIONS = 4;
  localparam logic [31:0] PAD_KEY   = 32'hFFFF_FFFF;

  // ------------------------------------------------------------
  // Clock and reset
  // ------------------------------------------------------------
  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // ------------------------------------------------------------
  // Unit under test
  // ------------------------------------------------------------
  logic        plan_clear;
  logic        sort_valid;
  logic        sort_ready;
  logic        sort_first;
  logic        sort_last;
  logic [63:0] sort_keys;
  logic [15:0] sort_group;
  logic [10:0] sort_count;
  logic        result_valid;
  logic [63:0] result_data;
  logic [21:0] result_user;
  logic        result_last;

  // Fractions 0, 0.5, 1.0 and 1/3 in slots 0 to 3
  rank_select u_rank (
    .clk          (clk),
    .rst_n        (rst_n),
    .plan_clear   (plan_clear),
    .cfg_fraction (64'h2AAB_8000_4000_0000),
    .cfg_count    (3'd4),
    .sort_valid   (sort_valid),
    .sort_ready   (sort_ready),
    .sort_first   (sort_first),
    .sort_last    (sort_last),
    .sort_keys    (sort_keys),
    .sort_group   (sort_group),
    .sort_count   (sort_count),
    .sort_status  (4'd0),
    .sort_nodata  (1'b0),
    .result_valid (result_valid),
    .result_ready (1'b1),
    .result_data  (result_data),
    .result_user  (result_user),
    .result_last  (result_last)
  );

  // ------------------------------------------------------------
  // Result checker
  // ------------------------------------------------------------
  logic [31:0] keys      [1:GROUPS][$];
  logic [31:0] want_cont [1:GROUPS][FRACTIONS];
  logic [31:0] want_disc [1:GROUPS][FRACTIONS];
  int          errors;
  int          results;
  int          wait_cycles;

  // Results leave in group order, every fraction of a group in turn
  always @(posedge clk) begin
    if (rst_n && result_valid) begin
      int group;
      int fraction;
      group    = 1 + results / FRACTIONS;
      fraction = results % FRACTIONS;
      if (results >= GROUPS * FRACTIONS) begin
        $error("result %0d beyond the %0d expected: user %h data %h", results, GROUPS * FRACTIONS, result_user,
               result_data);
        errors++;
      end else begin
        $display("group %0d n=%0d fraction %0d: CONT %h DISC %h, model %h %h", group, keys[group].size(), fraction,
                 result_data[31:0], result_data[63:32], want_cont[group][fraction], want_disc[group][fraction]);
        if (result_user != {4'd0, 2'(fraction), 16'(group)} || result_last != (fraction == FRACTIONS - 1)) begin
          $error("result %0d: user %h last %b, expected group %0d fraction %0d", results, result_user, result_last,
                 group, fraction);
          errors++;
        end
        if (result_data[31:0] != want_cont[group][fraction]) begin
          $error("group %0d fraction %0d: PERCENTILE_CONT %h, model %h", group, fraction, result_data[31:0],
                 want_cont[group][fraction]);
          errors++;
        end
        if (result_data[63:32] != want_disc[group][fraction]) begin
          $error("group %0d fraction %0d: PERCENTILE_DISC %h, model %h", group, fraction, result_data[63:32],
                 want_disc[group][fraction]);
          errors++;
        end
      end
      results++;
    end
  end

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  initial begin
    // Keys and model results, written by
    //   python3 tb/unit/rank_select_limits_cases.py
    // Groups 1 to 3 lie near -3.0e38, 4 to 6 near +3.0e38, and group 7
    // spans both, so its difference overflows to infinity.
    keys[1] = '{32'h009e4e19};
    want_cont[1][0] = 32'hff61b1e6;  want_disc[1][0] = 32'hff61b1e6;
    want_cont[1][1] = 32'hff61b1e6;  want_disc[1][1] = 32'hff61b1e6;
    want_cont[1][2] = 32'hff61b1e6;  want_disc[1][2] = 32'hff61b1e6;
    want_cont[1][3] = 32'hff61b1e6;  want_disc[1][3] = 32'hff61b1e6;
    keys[2] = '{32'h009e4e19, 32'h00a5d407};
    want_cont[2][0] = 32'hff61b1e6;  want_disc[2][0] = 32'hff61b1e6;
    want_cont[2][1] = 32'hff5deeef;  want_disc[2][1] = 32'hff61b1e6;
    want_cont[2][2] = 32'hff5a2bf8;  want_disc[2][2] = 32'hff5a2bf8;
    want_cont[2][3] = 32'hff5f2fe7;  want_disc[2][3] = 32'hff61b1e6;
    keys[3] = '{32'h009e4e19, 32'h00a21110, 32'h00a5d407};
    want_cont[3][0] = 32'hff61b1e6;  want_disc[3][0] = 32'hff61b1e6;
    want_cont[3][1] = 32'hff5deeef;  want_disc[3][1] = 32'hff5deeef;
    want_cont[3][2] = 32'hff5a2bf8;  want_disc[3][2] = 32'hff5a2bf8;
    want_cont[3][3] = 32'hff5f2fe7;  want_disc[3][3] = 32'hff5deeef;
    keys[4] = '{32'hff61b1e6};
    want_cont[4][0] = 32'h7f61b1e6;  want_disc[4][0] = 32'h7f61b1e6;
    want_cont[4][1] = 32'h7f61b1e6;  want_disc[4][1] = 32'h7f61b1e6;
    want_cont[4][2] = 32'h7f61b1e6;  want_disc[4][2] = 32'h7f61b1e6;
    want_cont[4][3] = 32'h7f61b1e6;  want_disc[4][3] = 32'h7f61b1e6;
    keys[5] = '{32'hff5a2bf8, 32'hff61b1e6};
    want_cont[5][0] = 32'h7f5a2bf8;  want_disc[5][0] = 32'h7f5a2bf8;
    want_cont[5][1] = 32'h7f5deeef;  want_disc[5][1] = 32'h7f5a2bf8;
    want_cont[5][2] = 32'h7f61b1e6;  want_disc[5][2] = 32'h7f61b1e6;
    want_cont[5][3] = 32'h7f5cadf7;  want_disc[5][3] = 32'h7f5a2bf8;
    keys[6] = '{32'hff5a2bf8, 32'hff5deeef, 32'hff61b1e6};
    want_cont[6][0] = 32'h7f5a2bf8;  want_disc[6][0] = 32'h7f5a2bf8;
    want_cont[6][1] = 32'h7f5deeef;  want_disc[6][1] = 32'h7f5deeef;
    want_cont[6][2] = 32'h7f61b1e6;  want_disc[6][2] = 32'h7f61b1e6;
    want_cont[6][3] = 32'h7f5cadf7;  want_disc[6][3] = 32'h7f5deeef;
    keys[7] = '{32'h009e4e19, 32'hff61b1e6};
    want_cont[7][0] = 32'hff61b1e6;  want_disc[7][0] = 32'hff61b1e6;
    want_cont[7][1] = 32'h7f800000;  want_disc[7][1] = 32'hff61b1e6;
    want_cont[7][2] = 32'h7f61b1e6;  want_disc[7][2] = 32'h7f61b1e6;
    want_cont[7][3] = 32'h7f800000;  want_disc[7][3] = 32'hff61b1e6;

    errors     = 0;
    results    = 0;
    rst_n      = 1'b0;
    plan_clear = 1'b0;
    sort_valid = 1'b0;
    sort_first = 1'b0;
    sort_last  = 1'b0;
    sort_keys  = '0;
    sort_group = '0;
    sort_count = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    plan_clear = 1'b1;
    @(negedge clk);
    plan_clear = 1'b0;

    // Groups back to back, the pad key in [63:32] of an odd group's last beat
    $display("case edge_keys");
    for (int group = 1; group <= GROUPS; group++) begin
      for (int k = 0; k < keys[group].size(); k += 2) begin
        sort_valid = 1'b1;
        sort_first = k == 0;
        sort_last  = k + 2 >= keys[group].size();
        sort_keys  = {k + 1 < keys[group].size() ? keys[group][k + 1] : PAD_KEY, keys[group][k]};
        sort_group = 16'(group);
        sort_count = 11'(keys[group].size());
        wait_cycles = 0;
        @(posedge clk);
        while (!sort_ready && wait_cycles < 1000) begin
          @(posedge clk);
          wait_cycles++;
        end
        if (!sort_ready) begin
          $error("group %0d: sort_ready low for 1000 cycles", group);
          errors++;
        end
        @(negedge clk);
      end
    end
    sort_valid = 1'b0;
    repeat (100) @(negedge clk);

    if (results != GROUPS * FRACTIONS) begin
      $error("%0d results, expected %0d", results, GROUPS * FRACTIONS);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS rank_select_limits_tb, %0d results", results);
    end else begin
      $fatal(1, "FAIL rank_select_limits_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
