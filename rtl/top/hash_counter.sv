// ==============================================================
// hash_counter.sv
// Pass-one group counts in four banked register files
// ==============================================================

module hash_counter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         batch_start,

  // Pass-one rows
  input  logic         count_valid,
  output logic         count_ready,
  input  logic [1:0]   count_present,
  input  logic [15:0]  count_group0,
  input  logic [15:0]  count_group1,
  input  logic [1:0]   count_continue,
  input  logic         count_last,
  output logic         counter_idle,

  // Groups without an entry
  output logic         counter_lost,
  output logic [1:0]   counter_lost_rows,

  // List summary for the planner
  output logic [9:0]   list_size,
  output logic [10:0]  list_max_words0,
  output logic [10:0]  list_max_words1,
  output logic [11:0]  list_max_words,
  output logic [10:0]  list_max_merge,
  output logic         list_continuing,

  // Carried-group lookup
  input  logic         lookup_valid,
  input  logic [15:0]  lookup_group,
  output logic         lookup_done,
  output logic         lookup_found,
  output logic [10:0]  lookup_count0,
  output logic [10:0]  lookup_count1,
  output logic         lookup_continue,

  // Entry read-out, one slot a lane
  input  logic         read_start,
  input  logic         read_fast,
  input  logic [1:0]   read_round,
  output logic [3:0]   read_valid,
  input  logic         read_ready,
  output logic [63:0]  read_group,
  output logic [43:0]  read_count0,
  output logic [43:0]  read_count1,
  output logic [3:0]   read_continue,
  output logic [9:0]   read_entry,
  output logic         read_end,
  input  logic         read_settle,
  input  logic [9:0]   read_settle_entry,

  // MBIST access to the four banks
  input  logic         bist_mode,
  input  logic [3:0]   bist_ren,
  input  logic [23:0]  bist_raddr,
  input  logic [3:0]   bist_wen,
  input  logic [23:0]  bist_waddr,
  input  logic [255:0] bist_wdata,
  output logic [255:0] bist_rdata
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{clk, rst_n, batch_start, count_valid, count_present, count_group0,
                    count_group1, count_continue, count_last, lookup_valid, lookup_group,
                    read_start, read_fast, read_round, read_ready, read_settle,
                    read_settle_entry, bist_mode, bist_ren, bist_raddr, bist_wen, bist_waddr,
                    bist_wdata};
  /* verilator lint_on UNUSEDSIGNAL */

  assign count_ready       = 1'b0;
  assign counter_idle      = 1'b1;
  assign counter_lost      = 1'b0;
  assign counter_lost_rows = '0;
  assign list_size         = '0;
  assign list_max_words0   = '0;
  assign list_max_words1   = '0;
  assign list_max_words    = '0;
  assign list_max_merge    = '0;
  assign list_continuing   = 1'b0;
  assign lookup_done       = 1'b0;
  assign lookup_found      = 1'b0;
  assign lookup_count0     = '0;
  assign lookup_count1     = '0;
  assign lookup_continue   = 1'b0;
  assign read_valid        = '0;
  assign read_group        = '0;
  assign read_count0       = '0;
  assign read_count1       = '0;
  assign read_continue     = '0;
  assign read_entry        = '0;
  assign read_end          = 1'b0;
  assign bist_rdata        = '0;

endmodule
