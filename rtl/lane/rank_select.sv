// ==============================================================
// rank_select.sv
// Rank capture and FP32 percentile interpolation
// ==============================================================

module rank_select (
  input  logic        clk,
  input  logic        rst_n,

  // Batch configuration
  input  logic        plan_clear,
  input  logic [63:0] cfg_fraction,
  input  logic [2:0]  cfg_count,

  // Sorted stream from final_pass
  input  logic        sort_valid,
  output logic        sort_ready,
  input  logic        sort_first,
  input  logic        sort_last,
  input  logic [63:0] sort_keys,
  input  logic [15:0] sort_group,
  input  logic [10:0] sort_count,
  input  logic [3:0]  sort_status,
  input  logic        sort_nodata,

  // Result beats to result_queue
  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data,
  output logic [21:0] result_user,
  output logic        result_last
);

  // Placeholder until the datapath lands
  logic unused;

  assign unused = ^{plan_clear, cfg_fraction, cfg_count, sort_valid, sort_first,
                    sort_last, sort_keys, sort_group, sort_count, sort_status,
                    sort_nodata, result_ready, clk, rst_n};

  assign sort_ready   = 1'b0;
  assign result_valid = 1'b0;
  assign result_data  = '0;
  assign result_user  = '0;
  assign result_last  = 1'b0;

endmodule
