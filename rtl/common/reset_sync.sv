// ==============================================================
// reset_sync.sv
// Reset release into one clock domain
// ==============================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_enable,
  output logic sync_rst_n
);

  // ------------------------------------------------------------
  // Port enable
  // ------------------------------------------------------------
  // Cleared asynchronously so that every ready and valid of the domain
  // falls in the cycle in which the reset is asserted. The clear is
  // held off in test mode so that the chain can be shifted.
  logic       enable_clear_n;
  logic [2:0] enable_stages;

  assign enable_clear_n = rst_n | test_mode;

  always_ff @(posedge clk or negedge enable_clear_n) begin
    if (!enable_clear_n) begin
      enable_stages <= 3'b000;
    end else begin
      enable_stages <= {enable_stages[1:0], 1'b1};
    end
  end

  assign port_enable = enable_stages[2];

  // ------------------------------------------------------------
  // Synchronous reset
  // ------------------------------------------------------------
  // Plain flops: both edges of the reset are synchronized, so an
  // assertion between two edges never reaches the logic inside a setup
  // window.
  logic [1:0] reset_stages;

  always_ff @(posedge clk) begin
    reset_stages <= {reset_stages[0], rst_n};
  end

  assign sync_rst_n = reset_stages[1] | test_mode;

endmodule
