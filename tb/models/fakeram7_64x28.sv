// ==============================================================
// fakeram7_64x28.sv
// Simulation model of the 64x28 table macro
// ==============================================================

module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] memory [64];
  string       instance_name;

  initial begin
    instance_name = $sformatf("%m");
  end

  // ------------------------------------------------------------
  // Write stores the word, read loads rd_out
  // ------------------------------------------------------------
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= 28'(memory_fault_pkg::apply_fault(instance_name, int'(addr_in), 64'(memory[addr_in])));
    end
  end

endmodule
