// ==============================================================
// carry_table.sv
// Table of groups that continue into the next batch
// ==============================================================

module carry_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // Planner access
  input  logic        read,
  input  logic [5:0]  read_index,
  output logic [27:0] read_data,
  input  logic        write,
  input  logic [5:0]  write_index,
  input  logic [27:0] write_data,
  input  logic        commit,
  input  logic [6:0]  commit_count,
  input  logic [39:0] commit_lane_words,
  output logic [6:0]  carry_count,
  output logic [39:0] lane_words,

  // MBIST access
  input  logic        bist_mode,
  input  logic        bist_req,
  input  logic        bist_write,
  input  logic [5:0]  bist_addr,
  input  logic [27:0] bist_wdata
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{clk, rst_n, clear, read, read_index, write, write_index, write_data,
                    commit, commit_count, commit_lane_words, bist_mode, bist_req, bist_write,
                    bist_addr, bist_wdata};
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_data   = '0;
  assign carry_count = '0;
  assign lane_words  = '0;

endmodule
