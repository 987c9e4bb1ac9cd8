// ==============================================================
// rank_select_limits_tb.sv
// Rank selection of groups near the FP32 range ends
// ==============================================================

module rank_select_limits_tb;

  localparam int          CASES     = 2;
  localparam int          GROUPS    = 24;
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
  logic [63:0] cfg_fraction;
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

  rank_select u_rank (
    .clk          (clk),
    .rst_n        (rst_n),
    .plan_clear   (plan_clear),
    .cfg_fraction (cfg_fraction),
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
  string       case_name     [CASES];
  logic [63:0] case_fraction [CASES];
  int          case_last     [CASES];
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
    // Keys, fractions and model results, written by
    //   python3 tb/unit/rank_select_limits_cases.py
    // In edge_keys, groups 1 to 3 lie near -3.0e38, 4 to 6 near +3.0e38,
    // and groups 7 and 8 span both. In opposite_keys, the difference of
    // the two ends overflows or nearly does.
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
    want_cont[7][1] = 32'h00000000;  want_disc[7][1] = 32'hff61b1e6;
    want_cont[7][2] = 32'h7f61b1e6;  want_disc[7][2] = 32'h7f61b1e6;
    want_cont[7][3] = 32'hfe967440;  want_disc[7][3] = 32'hff61b1e6;
    keys[8] = '{32'h00800000, 32'hff7fffff};
    want_cont[8][0] = 32'hff7fffff;  want_disc[8][0] = 32'hff7fffff;
    want_cont[8][1] = 32'h00000000;  want_disc[8][1] = 32'hff7fffff;
    want_cont[8][2] = 32'h7f7fffff;  want_disc[8][2] = 32'h7f7fffff;
    want_cont[8][3] = 32'hfeaaa800;  want_disc[8][3] = 32'hff7fffff;
    case_name[0] = "edge_keys";  case_fraction[0] = 64'h2aab800040000000;  case_last[0] = 8;
    keys[9] = '{32'h009e4e19, 32'hff61b1e6};
    want_cont[9][0] = 32'h00000000;  want_disc[9][0] = 32'hff61b1e6;
    want_cont[9][1] = 32'hfee1b1e6;  want_disc[9][1] = 32'hff61b1e6;
    want_cont[9][2] = 32'h7ee1b1e4;  want_disc[9][2] = 32'h7f61b1e6;
    want_cont[9][3] = 32'h7f61ae60;  want_disc[9][3] = 32'h7f61b1e6;
    keys[10] = '{32'h00800000, 32'hff7fffff};
    want_cont[10][0] = 32'h00000000;  want_disc[10][0] = 32'hff7fffff;
    want_cont[10][1] = 32'hfeffffff;  want_disc[10][1] = 32'hff7fffff;
    want_cont[10][2] = 32'h7efffffe;  want_disc[10][2] = 32'h7f7fffff;
    want_cont[10][3] = 32'h7f7ffbff;  want_disc[10][3] = 32'h7f7fffff;
    keys[11] = '{32'h00800000, 32'hf3800000};
    want_cont[11][0] = 32'hfefffffe;  want_disc[11][0] = 32'hff7fffff;
    want_cont[11][1] = 32'hff3fffff;  want_disc[11][1] = 32'hff7fffff;
    want_cont[11][2] = 32'hfe7ffffc;  want_disc[11][2] = 32'h73800000;
    want_cont[11][3] = 32'hf7ff8000;  want_disc[11][3] = 32'h73800000;
    keys[12] = '{32'h00800000, 32'hf3000000};
    want_cont[12][0] = 32'hfefffffe;  want_disc[12][0] = 32'hff7fffff;
    want_cont[12][1] = 32'hff3fffff;  want_disc[12][1] = 32'hff7fffff;
    want_cont[12][2] = 32'hfe7ffffc;  want_disc[12][2] = 32'h73000000;
    want_cont[12][3] = 32'hf7ff8000;  want_disc[12][3] = 32'h73000000;
    keys[13] = '{32'h00800000, 32'hf2800000};
    want_cont[13][0] = 32'hfeffffff;  want_disc[13][0] = 32'hff7fffff;
    want_cont[13][1] = 32'hff3fffff;  want_disc[13][1] = 32'hff7fffff;
    want_cont[13][2] = 32'hfe800000;  want_disc[13][2] = 32'h72800000;
    want_cont[13][3] = 32'hf8000000;  want_disc[13][3] = 32'h72800000;
    keys[14] = '{32'h0cffffff, 32'hff7fffff};
    want_cont[14][0] = 32'h7effffff;  want_disc[14][0] = 32'hf3000000;
    want_cont[14][1] = 32'h7e7ffffe;  want_disc[14][1] = 32'hf3000000;
    want_cont[14][2] = 32'h7f400000;  want_disc[14][2] = 32'h7f7fffff;
    want_cont[14][3] = 32'h7f7ffe00;  want_disc[14][3] = 32'h7f7fffff;
    keys[15] = '{32'h0d7fffff, 32'hff7fffff};
    want_cont[15][0] = 32'h7efffffe;  want_disc[15][0] = 32'hf2800000;
    want_cont[15][1] = 32'h7e7ffffe;  want_disc[15][1] = 32'hf2800000;
    want_cont[15][2] = 32'h7f3fffff;  want_disc[15][2] = 32'h7f7fffff;
    want_cont[15][3] = 32'h7f7ffdff;  want_disc[15][3] = 32'h7f7fffff;
    keys[16] = '{32'h01000000, 32'hff000000};
    want_cont[16][0] = 32'h73000000;  want_disc[16][0] = 32'hfeffffff;
    want_cont[16][1] = 32'hfe7ffffe;  want_disc[16][1] = 32'hfeffffff;
    want_cont[16][2] = 32'h7e800001;  want_disc[16][2] = 32'h7f000000;
    want_cont[16][3] = 32'h7efffc01;  want_disc[16][3] = 32'h7f000000;
    keys[17] = '{32'h01000001, 32'hff000000};
    want_cont[17][0] = 32'h73000000;  want_disc[17][0] = 32'hfefffffe;
    want_cont[17][1] = 32'hfe7ffffd;  want_disc[17][1] = 32'hfefffffe;
    want_cont[17][2] = 32'h7e800000;  want_disc[17][2] = 32'h7f000000;
    want_cont[17][3] = 32'h7efffc00;  want_disc[17][3] = 32'h7f000000;
    keys[18] = '{32'h01000000, 32'hfeffffff};
    want_cont[18][0] = 32'h00000000;  want_disc[18][0] = 32'hfeffffff;
    want_cont[18][1] = 32'hfe7fffff;  want_disc[18][1] = 32'hfeffffff;
    want_cont[18][2] = 32'h7e7ffffe;  want_disc[18][2] = 32'h7effffff;
    want_cont[18][3] = 32'h7efffbff;  want_disc[18][3] = 32'h7effffff;
    keys[19] = '{32'h7fffffff, 32'hff000000};
    want_cont[19][0] = 32'h7e800000;  want_disc[19][0] = 32'h80000000;
    want_cont[19][1] = 32'h7e000000;  want_disc[19][1] = 32'h80000000;
    want_cont[19][2] = 32'h7ec00000;  want_disc[19][2] = 32'h7f000000;
    want_cont[19][3] = 32'h7efffe00;  want_disc[19][3] = 32'h7f000000;
    keys[20] = '{32'h7f7fffff, 32'hff7fffff};
    want_cont[20][0] = 32'h7effffff;  want_disc[20][0] = 32'h80800000;
    want_cont[20][1] = 32'h7e7fffff;  want_disc[20][1] = 32'h80800000;
    want_cont[20][2] = 32'h7f3fffff;  want_disc[20][2] = 32'h7f7fffff;
    want_cont[20][3] = 32'h7f7ffdff;  want_disc[20][3] = 32'h7f7fffff;
    keys[21] = '{32'h009e4e19, 32'h009e4e19, 32'hff61b1e6, 32'hff61b1e6};
    want_cont[21][0] = 32'h00000000;  want_disc[21][0] = 32'hff61b1e6;
    want_cont[21][1] = 32'hff61b1e6;  want_disc[21][1] = 32'hff61b1e6;
    want_cont[21][2] = 32'h7f61b1e6;  want_disc[21][2] = 32'h7f61b1e6;
    want_cont[21][3] = 32'h7f61b1e6;  want_disc[21][3] = 32'h7f61b1e6;
    keys[22] = '{32'h007fffff, 32'hff7fffff};
    want_cont[22][0] = 32'h7fc00000;  want_disc[22][0] = 32'hff800000;
    want_cont[22][1] = 32'h7fc00000;  want_disc[22][1] = 32'hff800000;
    want_cont[22][2] = 32'h7fc00000;  want_disc[22][2] = 32'h7f7fffff;
    want_cont[22][3] = 32'h7fc00000;  want_disc[22][3] = 32'h7f7fffff;
    keys[23] = '{32'h003ffffe, 32'hff7fffff};
    want_cont[23][0] = 32'h7fc00000;  want_disc[23][0] = 32'hffc00001;
    want_cont[23][1] = 32'h7fc00000;  want_disc[23][1] = 32'hffc00001;
    want_cont[23][2] = 32'h7fc00000;  want_disc[23][2] = 32'h7f7fffff;
    want_cont[23][3] = 32'h7fc00000;  want_disc[23][3] = 32'h7f7fffff;
    keys[24] = '{32'h00800000, 32'hff800000};
    want_cont[24][0] = 32'h7f800000;  want_disc[24][0] = 32'hff7fffff;
    want_cont[24][1] = 32'h7f800000;  want_disc[24][1] = 32'hff7fffff;
    want_cont[24][2] = 32'h7f800000;  want_disc[24][2] = 32'h7f800000;
    want_cont[24][3] = 32'h7f800000;  want_disc[24][3] = 32'h7f800000;
    case_name[1] = "opposite_keys";  case_fraction[1] = 64'h7fff600020004000;  case_last[1] = 24;

    errors       = 0;
    results      = 0;
    rst_n        = 1'b0;
    plan_clear   = 1'b0;
    cfg_fraction = '0;
    sort_valid   = 1'b0;
    sort_first   = 1'b0;
    sort_last    = 1'b0;
    sort_keys    = '0;
    sort_group   = '0;
    sort_count   = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Each case takes its fractions at plan_clear once the last drained
    for (int c = 0; c < CASES; c++) begin
      $display("case %s", case_name[c]);
      @(negedge clk);
      cfg_fraction = case_fraction[c];
      plan_clear   = 1'b1;
      @(negedge clk);
      plan_clear = 1'b0;

      // Groups back to back, the pad key in [63:32] of an odd group's last beat
      for (int group = c == 0 ? 1 : case_last[c - 1] + 1; group <= case_last[c]; group++) begin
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
    end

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
