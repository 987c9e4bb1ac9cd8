// ==============================================================
// fakeram_256x64.sv
// Simulation model of the 256x64 key-store macro
// ==============================================================

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];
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
      rd_out <= memory_fault_pkg::apply_fault(instance_name, int'(addr_in), memory[addr_in]);
    end
  end

endmodule
