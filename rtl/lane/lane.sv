// ==============================================================
// lane.sv
// Lane partition top
// ==============================================================

module lane (
  input  logic        clk,
  input  logic        rst_n,

  // Pass-two rows
  input  logic [1:0]  row_valid,
  input  logic [31:0] row_group,
  input  logic [63:0] row_key,
  output logic [1:0]  row_claim,

  // Plan
  input  logic        plan_clear,
  input  logic        plan_load,
  input  logic [15:0] plan_group,
  input  logic [10:0] plan_count0,
  input  logic [10:0] plan_count1,
  input  logic        plan_carried,
  input  logic [10:0] plan_carry_count,
  input  logic        plan_continue,
  input  logic [1:0]  plan_status,
  input  logic        plan_final,
  input  logic [63:0] cfg_fraction,
  input  logic [2:0]  cfg_count,

  // Results
  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data,
  output logic [21:0] result_user,
  output logic        result_last,
  output logic        lane_idle,

  // MBIST
  input  logic        bist_start,
  output logic        bist_done,
  output logic [4:0]  bist_fail,
  output logic [37:0] bist_fail_addr,

  // Scan
  input  logic        scan_enable,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // ------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------
  // The reset flop itself has no reset. The synchronous reset stays
  // controllable in scan, so test_mode needs no bypass here.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic [1:0]  row_valid_q;
  logic [31:0] row_group_q;
  logic [63:0] row_key_q;
  logic        plan_clear_q;
  logic        plan_load_q;
  logic [15:0] plan_group_q;
  logic [10:0] plan_count0_q;
  logic [10:0] plan_count1_q;
  logic        plan_carried_q;
  logic [10:0] plan_carry_count_q;
  logic        plan_continue_q;
  logic [1:0]  plan_status_q;
  logic        plan_final_q;
  logic [63:0] cfg_fraction_q;
  logic [2:0]  cfg_count_q;
  logic        bist_start_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_valid_q        <= '0;
      row_group_q        <= '0;
      row_key_q          <= '0;
      plan_clear_q       <= 1'b0;
      plan_load_q        <= 1'b0;
      plan_group_q       <= '0;
      plan_count0_q      <= '0;
      plan_count1_q      <= '0;
      plan_carried_q     <= 1'b0;
      plan_carry_count_q <= '0;
      plan_continue_q    <= 1'b0;
      plan_status_q      <= '0;
      plan_final_q       <= 1'b0;
      cfg_fraction_q     <= '0;
      cfg_count_q        <= '0;
      bist_start_q       <= 1'b0;
    end else begin
      row_valid_q        <= row_valid;
      row_group_q        <= row_group;
      row_key_q          <= row_key;
      plan_clear_q       <= plan_clear;
      plan_load_q        <= plan_load;
      plan_group_q       <= plan_group;
      plan_count0_q      <= plan_count0;
      plan_count1_q      <= plan_count1;
      plan_carried_q     <= plan_carried;
      plan_carry_count_q <= plan_carry_count;
      plan_continue_q    <= plan_continue;
      plan_status_q      <= plan_status;
      plan_final_q       <= plan_final;
      cfg_fraction_q     <= cfg_fraction;
      cfg_count_q        <= cfg_count;
      bist_start_q       <= bist_start;
    end
  end

  // ------------------------------------------------------------
  // Group match
  // ------------------------------------------------------------
  logic [5:0]  load_index;
  logic [6:0]  group_count;
  logic [1:0]  match_valid;
  logic [63:0] match_select0;
  logic [63:0] match_select1;
  logic [5:0]  run_index;
  logic [15:0] run_group;

  group_match u_match (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .plan_clear    (plan_clear_q),
    .plan_load     (plan_load_q),
    .plan_group    (plan_group_q),
    .load_index    (load_index),
    .group_count   (group_count),
    .row_valid     (row_valid_q),
    .row_group     (row_group_q),
    .match_valid   (match_valid),
    .match_select0 (match_select0),
    .match_select1 (match_select1),
    .row_claim     (row_claim),
    .read_index    (run_index),
    .read_group    (run_group)
  );

  // ------------------------------------------------------------
  // Writer
  // ------------------------------------------------------------
  logic [1:0]  wr_valid;
  logic [9:0]  wr_word0;
  logic [9:0]  wr_word1;
  logic [63:0] wr_data0;
  logic [63:0] wr_data1;
  logic [9:0]  carry_words;
  logic [5:0]  fill_index;
  logic [10:0] fill_missing0;
  logic [10:0] fill_missing1;
  logic [1:0]  fill_over;

  lane_writer u_writer (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_mode        (test_mode),
    .plan_clear       (plan_clear_q),
    .plan_load        (plan_load_q),
    .load_index       (load_index),
    .plan_count0      (plan_count0_q),
    .plan_count1      (plan_count1_q),
    .plan_carried     (plan_carried_q),
    .plan_carry_count (plan_carry_count_q),
    .row_key          (row_key_q),
    .match_valid      (match_valid),
    .match_select0    (match_select0),
    .match_select1    (match_select1),
    .wr_valid         (wr_valid),
    .wr_word0         (wr_word0),
    .wr_word1         (wr_word1),
    .wr_data0         (wr_data0),
    .wr_data1         (wr_data1),
    .carry_words      (carry_words),
    .fill_index       (fill_index),
    .fill_missing0    (fill_missing0),
    .fill_missing1    (fill_missing1),
    .fill_over        (fill_over)
  );

  // ------------------------------------------------------------
  // Key store
  // ------------------------------------------------------------
  logic         fp_rd_valid;
  logic [9:0]   fp_rd_word;
  logic [63:0]  fp_rd_data;
  logic         fp_rd_data_valid;
  logic         fp_wr_valid;
  logic [9:0]   fp_wr_word;
  logic [63:0]  fp_wr_data;
  logic         bist_mode;
  logic [3:0]   store_bist_req;
  logic [3:0]   store_bist_write;
  logic [31:0]  store_bist_addr;
  logic [255:0] store_bist_wdata;
  logic [255:0] store_bist_rdata;

  key_store u_store (
    .clk              (clk),
    .rst_n            (reset_n),
    .wr_valid         (wr_valid),
    .wr_word0         (wr_word0),
    .wr_word1         (wr_word1),
    .wr_data0         (wr_data0),
    .wr_data1         (wr_data1),
    .fp_rd_valid      (fp_rd_valid),
    .fp_rd_word       (fp_rd_word),
    .fp_wr_valid      (fp_wr_valid),
    .fp_wr_word       (fp_wr_word),
    .fp_wr_data       (fp_wr_data),
    .fp_rd_data       (fp_rd_data),
    .fp_rd_data_valid (fp_rd_data_valid),
    .bist_mode        (bist_mode),
    .bist_req         (store_bist_req),
    .bist_write       (store_bist_write),
    .bist_addr        (store_bist_addr),
    .bist_wdata       (store_bist_wdata),
    .bist_rdata       (store_bist_rdata)
  );

  // ------------------------------------------------------------
  // Run table
  // ------------------------------------------------------------
  logic        run_read;
  logic [27:0] run_entry;
  logic [10:0] run_carry_count;
  logic        runs_bist_req;
  logic        runs_bist_write;
  logic [5:0]  runs_bist_addr;
  logic [27:0] runs_bist_wdata;
  logic [27:0] runs_bist_rdata;

  run_table u_runs (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_mode        (test_mode),
    .plan_load        (plan_load_q),
    .load_index       (load_index),
    .plan_count0      (plan_count0_q),
    .plan_count1      (plan_count1_q),
    .plan_continue    (plan_continue_q),
    .plan_carried     (plan_carried_q),
    .plan_carry_count (plan_carry_count_q),
    .plan_status      (plan_status_q),
    .run_read         (run_read),
    .run_index        (run_index),
    .run_entry        (run_entry),
    .run_carry_count  (run_carry_count),
    .bist_mode        (bist_mode),
    .bist_req         (runs_bist_req),
    .bist_write       (runs_bist_write),
    .bist_addr        (runs_bist_addr),
    .bist_wdata       (runs_bist_wdata),
    .bist_rdata       (runs_bist_rdata)
  );

  // ------------------------------------------------------------
  // Final pass
  // ------------------------------------------------------------
  logic        final_busy;
  logic        final_done;
  logic        sort_valid;
  logic        sort_ready;
  logic        sort_first;
  logic        sort_last;
  logic [63:0] sort_keys;
  logic [15:0] sort_group;
  logic [10:0] sort_count;
  logic [3:0]  sort_status;
  logic        sort_nodata;

  final_pass u_final (
    .clk              (clk),
    .rst_n            (reset_n),
    .plan_clear       (plan_clear_q),
    .plan_load        (plan_load_q),
    .plan_count0      (plan_count0_q),
    .plan_final       (plan_final_q),
    .group_count      (group_count),
    .carry_words      (carry_words),
    .final_busy       (final_busy),
    .final_done       (final_done),
    .run_read         (run_read),
    .run_index        (run_index),
    .run_entry        (run_entry),
    .run_group        (run_group),
    .run_carry_count  (run_carry_count),
    .fill_index       (fill_index),
    .fill_missing0    (fill_missing0),
    .fill_missing1    (fill_missing1),
    .fill_over        (fill_over),
    .fp_rd_valid      (fp_rd_valid),
    .fp_rd_word       (fp_rd_word),
    .fp_rd_data       (fp_rd_data),
    .fp_rd_data_valid (fp_rd_data_valid),
    .fp_wr_valid      (fp_wr_valid),
    .fp_wr_word       (fp_wr_word),
    .fp_wr_data       (fp_wr_data),
    .sort_valid       (sort_valid),
    .sort_ready       (sort_ready),
    .sort_first       (sort_first),
    .sort_last        (sort_last),
    .sort_keys        (sort_keys),
    .sort_group       (sort_group),
    .sort_count       (sort_count),
    .sort_status      (sort_status),
    .sort_nodata      (sort_nodata)
  );

  // ------------------------------------------------------------
  // Rank select and result queue
  // ------------------------------------------------------------
  logic        rank_valid;
  logic        rank_ready;
  logic [63:0] rank_data;
  logic [21:0] rank_user;
  logic        rank_last;
  logic        results_empty;

  rank_select u_rank (
    .clk          (clk),
    .rst_n        (reset_n),
    .plan_clear   (plan_clear_q),
    .cfg_fraction (cfg_fraction_q),
    .cfg_count    (cfg_count_q),
    .sort_valid   (sort_valid),
    .sort_ready   (sort_ready),
    .sort_first   (sort_first),
    .sort_last    (sort_last),
    .sort_keys    (sort_keys),
    .sort_group   (sort_group),
    .sort_count   (sort_count),
    .sort_status  (sort_status),
    .sort_nodata  (sort_nodata),
    .result_valid (rank_valid),
    .result_ready (rank_ready),
    .result_data  (rank_data),
    .result_user  (rank_user),
    .result_last  (rank_last)
  );

  result_queue u_results (
    .clk       (clk),
    .rst_n     (reset_n),
    .test_mode (test_mode),
    .in_valid  (rank_valid),
    .in_ready  (rank_ready),
    .in_data   (rank_data),
    .in_user   (rank_user),
    .in_last   (rank_last),
    .out_valid (result_valid),
    .out_ready (result_ready),
    .out_data  (result_data),
    .out_user  (result_user),
    .out_last  (result_last),
    .empty     (results_empty)
  );

  // ------------------------------------------------------------
  // Lane idle
  // ------------------------------------------------------------
  // Groups handed to rank_select whose last result beat has not yet
  // entered the queue, because rank_select has no idle output.
  logic [6:0] ranking;
  logic       group_sorted;
  logic       group_ranked;
  logic       final_ended;

  assign group_sorted = sort_valid && sort_ready && sort_last;
  assign group_ranked = rank_valid && rank_ready && rank_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ranking <= '0;
    end else if (group_sorted && !group_ranked) begin
      ranking <= ranking + 7'd1;
    end else if (group_ranked && !group_sorted) begin
      ranking <= ranking - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || plan_clear_q) begin
      final_ended <= 1'b0;
    end else if (final_done) begin
      final_ended <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_idle <= 1'b1;
    end else if (plan_load_q) begin
      lane_idle <= 1'b0;
    end else if (final_ended && !final_busy && ranking == '0 && results_empty) begin
      lane_idle <= 1'b1;
    end
  end

  // ------------------------------------------------------------
  // MBIST
  // ------------------------------------------------------------
  logic        mbist_done;
  logic [4:0]  mbist_fail;
  logic [37:0] mbist_fail_addr;

  lane_mbist u_mbist (
    .clk            (clk),
    .rst_n          (reset_n),
    .bist_start     (bist_start_q),
    .bist_mode      (bist_mode),
    .store_req      (store_bist_req),
    .store_write    (store_bist_write),
    .store_addr     (store_bist_addr),
    .store_wdata    (store_bist_wdata),
    .store_rdata    (store_bist_rdata),
    .runs_req       (runs_bist_req),
    .runs_write     (runs_bist_write),
    .runs_addr      (runs_bist_addr),
    .runs_wdata     (runs_bist_wdata),
    .runs_rdata     (runs_bist_rdata),
    .bist_done      (mbist_done),
    .bist_fail      (mbist_fail),
    .bist_fail_addr (mbist_fail_addr)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_done      <= 1'b0;
      bist_fail      <= '0;
      bist_fail_addr <= '0;
    end else begin
      bist_done      <= mbist_done;
      bist_fail      <= mbist_fail;
      bist_fail_addr <= mbist_fail_addr;
    end
  end

  // ------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------
  // The chains are stitched after placement, which connects scan_in,
  // scan_enable and scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = {scan_enable, scan_in};
  assign scan_out    = '0;

endmodule
