// ==============================================================
// fakeregfile_64x64.sv
// Simulation model of the 64x64 counter register file
// ==============================================================

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];
  string       instance_name;

  initial begin
    instance_name = $sformatf("%m");
  end

  // ------------------------------------------------------------
  // Read port
  // ------------------------------------------------------------
  // A read of the word being written at the same edge gives X in the
  // written bits, so that a design relying on the old or the new word
  // fails. Both ports run on clk in the wrappers, so one edge is checked.
  function automatic logic [63:0] collided(logic [63:0] word);
    return (word & ~wmask_in) | ({64{1'bx}} & wmask_in);
  endfunction

  always @(posedge rclk) begin
    if (ren_in && wen_in && waddr_in == raddr_in) begin
      rdata_out <= collided(memory_fault_pkg::apply_fault(instance_name, int'(raddr_in), memory[raddr_in]));
    end else if (ren_in) begin
      rdata_out <= memory_fault_pkg::apply_fault(instance_name, int'(raddr_in), memory[raddr_in]);
    end
  end

  // ------------------------------------------------------------
  // Write port, bit mask
  // ------------------------------------------------------------
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
