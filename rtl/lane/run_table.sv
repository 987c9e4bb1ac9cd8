// ==============================================================
// run_table.sv
// Run entries of the lane's groups by table index
// ==============================================================

module run_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Plan loads, from the lane port register
  input  logic        plan_load,
  input  logic [5:0]  load_index,
  input  logic [10:0] plan_count0,
  input  logic [10:0] plan_count1,
  input  logic        plan_continue,
  input  logic        plan_carried,
  input  logic [10:0] plan_carry_count,
  input  logic [1:0]  plan_status,

  // Final-pass read, entry and carried key count two cycles after run_read
  input  logic        run_read,
  input  logic [5:0]  run_index,
  output logic [27:0] run_entry,
  output logic [10:0] run_carry_count,

  // lane_mbist
  input  logic        bist_mode,
  input  logic        bist_req,
  input  logic        bist_write,
  input  logic [5:0]  bist_addr,
  input  logic [27:0] bist_wdata,
  output logic [27:0] bist_rdata
);

  // ------------------------------------------------------------
  // Entry macro
  // ------------------------------------------------------------
  logic [27:0] load_entry;
  logic [27:0] rdata;

  assign load_entry = {2'b00, plan_status, plan_carried, plan_continue, plan_count1, plan_count0};

  // Loads and final-pass reads never meet, because the final pass
  // starts after the plan phase has ended.
  sram_64x28 u_sram (
    .clk        (clk),
    .req        (plan_load || run_read),
    .write      (plan_load),
    .addr       (plan_load ? load_index : run_index),
    .wdata      (load_entry),
    .rdata      (rdata),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  assign run_entry  = rdata;
  assign bist_rdata = rdata;

  // ------------------------------------------------------------
  // Carried key counts beside the macro
  // ------------------------------------------------------------
  logic [63:0][10:0] carry_count;

  for (genvar g = 0; g < 64; g++) begin : g_count
    logic        gated_clk;
    logic [10:0] count;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((plan_load && load_index == 6'(g)) || !rst_n),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= plan_carried ? plan_carry_count : '0;
      end
    end

    assign carry_count[g] = count;
  end

  logic [5:0] run_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_index_q     <= '0;
      run_carry_count <= '0;
    end else begin
      run_index_q     <= run_index;
      run_carry_count <= carry_count[run_index_q];
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(plan_load && run_read));

endmodule
