// ==============================================================
// lane_planner.sv
// Lane assignment of counted groups and carry table rebuild
// ==============================================================

module lane_planner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         plan_start,
  output logic         plan_done,

  // Hash counter list summary
  input  logic [9:0]   list_size,
  input  logic [10:0]  list_max_words0,
  input  logic [10:0]  list_max_words1,
  input  logic [11:0]  list_max_words,
  input  logic [10:0]  list_max_merge,
  input  logic         list_continuing,

  // Hash counter lookup of carried groups
  output logic         lookup_valid,
  output logic [15:0]  lookup_group,
  input  logic         lookup_done,
  input  logic         lookup_found,
  input  logic [10:0]  lookup_count0,
  input  logic [10:0]  lookup_count1,
  input  logic         lookup_continue,

  // Hash counter read-out
  output logic         read_start,
  output logic         read_fast,
  output logic [1:0]   read_round,
  input  logic [3:0]   read_valid,
  output logic         read_ready,
  input  logic [63:0]  read_group,
  input  logic [43:0]  read_count0,
  input  logic [43:0]  read_count1,
  input  logic [3:0]   read_continue,
  input  logic [9:0]   read_entry,
  input  logic         read_end,
  output logic         read_settle,
  output logic [9:0]   read_settle_entry,

  // Carry table
  output logic         carry_read,
  output logic [5:0]   carry_read_index,
  input  logic [27:0]  carry_read_data,
  output logic         carry_write,
  output logic [5:0]   carry_write_index,
  output logic [27:0]  carry_write_data,
  output logic         carry_commit,
  output logic [6:0]   carry_commit_count,
  output logic [39:0]  carry_commit_lane_words,
  input  logic [6:0]   carry_count,
  input  logic [39:0]  carry_lane_words,

  // Lane table loads, lane l in the l-th field of each bus
  output logic         plan_clear,
  output logic [3:0]   plan_load,
  output logic [63:0]  plan_group,
  output logic [43:0]  plan_count0,
  output logic [43:0]  plan_count1,
  output logic [3:0]   plan_carried,
  output logic [43:0]  plan_carry_count,
  output logic [3:0]   plan_continue,
  output logic [7:0]   plan_status,

  // UNPLACED records toward the result port
  output logic         unplaced_valid,
  input  logic         unplaced_ready,
  output logic [15:0]  unplaced_group,

  // Register file
  output logic [9:0]   group_count,
  output logic         unplaced_event,
  output logic         carry_full_event
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{clk, rst_n, plan_start, list_size, list_max_words0, list_max_words1,
                    list_max_words, list_max_merge, list_continuing, lookup_done, lookup_found,
                    lookup_count0, lookup_count1, lookup_continue, read_valid, read_group,
                    read_count0, read_count1, read_continue, read_entry, read_end,
                    carry_read_data, carry_count, carry_lane_words, unplaced_ready};
  /* verilator lint_on UNUSEDSIGNAL */

  assign plan_done               = 1'b0;
  assign lookup_valid            = 1'b0;
  assign lookup_group            = '0;
  assign read_start              = 1'b0;
  assign read_fast               = 1'b0;
  assign read_round              = '0;
  assign read_ready              = 1'b0;
  assign read_settle             = 1'b0;
  assign read_settle_entry       = '0;
  assign carry_read              = 1'b0;
  assign carry_read_index        = '0;
  assign carry_write             = 1'b0;
  assign carry_write_index       = '0;
  assign carry_write_data        = '0;
  assign carry_commit            = 1'b0;
  assign carry_commit_count      = '0;
  assign carry_commit_lane_words = '0;
  assign plan_clear              = 1'b0;
  assign plan_load               = '0;
  assign plan_group              = '0;
  assign plan_count0             = '0;
  assign plan_count1             = '0;
  assign plan_carried            = '0;
  assign plan_carry_count        = '0;
  assign plan_continue           = '0;
  assign plan_status             = '0;
  assign unplaced_valid          = 1'b0;
  assign unplaced_group          = '0;
  assign group_count             = '0;
  assign unplaced_event          = 1'b0;
  assign carry_full_event        = 1'b0;

endmodule
