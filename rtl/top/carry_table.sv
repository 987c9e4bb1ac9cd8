// ==============================================================
// carry_table.sv
// Table of groups that continue into the next batch
// ==============================================================

// Entry: [15:0] group, [17:16] lane, [27:18] rows minus one.
// The planner writes entries 0, 1, 2 and so on in plan order, so the
// valid entries are always the first carry_count. The count and the
// carry-area words of each lane change together at commit.
module carry_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // Planner access, never a read and a write in one cycle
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

  sram_64x28 u_table (
    .clk        (clk),
    .req        (read || write),
    .write      (write),
    .addr       (write ? write_index : read_index),
    .wdata      (write_data),
    .rdata      (read_data),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // Cleared at reset and after MBIST, which leaves the macro undefined
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      carry_count <= '0;
      lane_words  <= '0;
    end else if (commit) begin
      carry_count <= commit_count;
      lane_words  <= commit_lane_words;
    end
  end

endmodule
