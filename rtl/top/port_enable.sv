// ==============================================================
// port_enable.sv
// Asynchronously cleared port enable kept beside its port
// ==============================================================

module port_enable (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic enable
);

  // Cleared as soon as the reset is asserted and set three cycles after
  // its release, as the enable of reset_sync is. The clear is held off
  // in test mode so that the chains can be shifted.
  logic       clear_n;
  logic [2:0] stages;

  assign clear_n = rst_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stages <= 3'b000;
    end else begin
      stages <= {stages[1:0], 1'b1};
    end
  end

  assign enable = stages[2];

endmodule
