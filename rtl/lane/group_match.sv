// ==============================================================
// group_match.sv
// Lane group table and broadcast row match
// ==============================================================

module group_match (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Plan loads, from the lane port register
  input  logic        plan_clear,
  input  logic        plan_load,
  input  logic [15:0] plan_group,
  output logic [5:0]  load_index,     // table index that the current plan_load takes
  output logic [6:0]  group_count,    // groups loaded since plan_clear

  // Rows, from the lane port register (edge 4)
  input  logic [1:0]  row_valid,
  input  logic [31:0] row_group,

  // Match register (edge 5), one-hot table index per slot
  output logic [1:0]  match_valid,
  output logic [63:0] match_select0,
  output logic [63:0] match_select1,

  // Claim register (edge 6), a lane output
  output logic [1:0]  row_claim,

  // Group ID read, two cycles after read_index
  input  logic [5:0]  read_index,
  output logic [15:0] read_group
);

  // ------------------------------------------------------------
  // Load counter and valid bits
  // ------------------------------------------------------------
  logic [63:0] entry_valid;
  logic [63:0] entry_load;
  logic        table_full;

  assign load_index = group_count[5:0];
  assign table_full = group_count[6];

  always_ff @(posedge clk) begin
    if (!rst_n || plan_clear) begin
      group_count <= '0;
    end else if (plan_load && !table_full) begin
      group_count <= group_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || plan_clear) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid | entry_load;
    end
  end

  // ------------------------------------------------------------
  // Group table and comparators
  // ------------------------------------------------------------
  logic [63:0]       hit0;
  logic [63:0]       hit1;
  logic [63:0][15:0] entry_group;

  for (genvar g = 0; g < 64; g++) begin : g_entry
    logic        gated_clk;
    logic [15:0] group_id;

    assign entry_load[g] = plan_load && !table_full && load_index == 6'(g);

    // Each entry is written at most once a batch, so it is clock-gated
    // instead of holding a multiplexer on every bit.
    clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[g] || !rst_n),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        group_id <= '0;
      end else begin
        group_id <= plan_group;
      end
    end

    assign entry_group[g] = group_id;
    assign hit0[g]        = entry_valid[g] && group_id == row_group[15:0];
    assign hit1[g]        = entry_valid[g] && group_id == row_group[31:16];
  end

  // ------------------------------------------------------------
  // Match and claim registers
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid   <= '0;
      match_select0 <= '0;
      match_select1 <= '0;
      row_claim     <= '0;
    end else begin
      match_valid[0] <= row_valid[0] && |hit0;
      match_valid[1] <= row_valid[1] && |hit1;
      match_select0  <= row_valid[0] ? hit0 : '0;
      match_select1  <= row_valid[1] ? hit1 : '0;
      row_claim      <= match_valid;
    end
  end

  // ------------------------------------------------------------
  // Group ID read port
  // ------------------------------------------------------------
  logic [5:0] read_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index_q <= '0;
      read_group   <= '0;
    end else begin
      read_index_q <= read_index;
      read_group   <= entry_group[read_index_q];
    end
  end

  // ------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------
  // The planner never places one group twice in a lane.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (match_select0 & (match_select0 - 64'd1)) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (match_select1 & (match_select1 - 64'd1)) == '0);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(plan_load && table_full));

endmodule
