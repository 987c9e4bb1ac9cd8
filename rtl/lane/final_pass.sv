// ==============================================================
// final_pass.sv
// Lane final pass: reads, sorts, merges, carry writes
// ==============================================================

module final_pass #(
  parameter int W = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // Plan loads, for the end of side 0
  input  logic        plan_clear,
  input  logic        plan_load,
  input  logic [10:0] plan_count0,

  // Batch control
  input  logic        plan_final,
  input  logic [6:0]  group_count,
  input  logic [9:0]  carry_words,
  output logic        final_busy,
  output logic        final_done,

  // Run table and group ID, two cycles after run_read
  output logic        run_read,
  output logic [5:0]  run_index,
  input  logic [27:0] run_entry,
  input  logic [15:0] run_group,
  input  logic [10:0] run_carry_count,

  // Received rows per side, two cycles after fill_index
  output logic [5:0]  fill_index,
  input  logic [10:0] fill_count0,
  input  logic [10:0] fill_count1,
  input  logic [1:0]  fill_over,

  // Key store, read data two cycles after fp_rd_valid
  output logic        fp_rd_valid,
  output logic [9:0]  fp_rd_word,
  input  logic [63:0] fp_rd_data,
  input  logic        fp_rd_data_valid,
  output logic        fp_wr_valid,
  output logic [9:0]  fp_wr_word,
  output logic [63:0] fp_wr_data,

  // Sorted stream to rank_select
  output logic        sort_valid,
  input  logic        sort_ready,
  output logic        sort_first,
  output logic        sort_last,
  output logic [63:0] sort_keys,
  output logic [15:0] sort_group,
  output logic [10:0] sort_count,
  output logic [3:0]  sort_status,
  output logic        sort_nodata
);

  // Placeholder until the engine lands: every group ends at once
  logic unused;

  assign unused = ^{plan_clear, plan_load, plan_count0, group_count, carry_words, run_entry, run_group, run_carry_count,
                    fill_count0, fill_count1, fill_over, fp_rd_data, fp_rd_data_valid,
                    sort_ready, 8'(W)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_busy <= 1'b0;
      final_done <= 1'b0;
    end else begin
      final_busy <= 1'b0;
      final_done <= plan_final;
    end
  end

  assign run_read    = 1'b0;
  assign run_index   = '0;
  assign fill_index  = '0;
  assign fp_rd_valid = 1'b0;
  assign fp_rd_word  = '0;
  assign fp_wr_valid = 1'b0;
  assign fp_wr_word  = '0;
  assign fp_wr_data  = '0;
  assign sort_valid  = 1'b0;
  assign sort_first  = 1'b0;
  assign sort_last   = 1'b0;
  assign sort_keys   = '0;
  assign sort_group  = '0;
  assign sort_count  = '0;
  assign sort_status = '0;
  assign sort_nodata = 1'b0;

endmodule
