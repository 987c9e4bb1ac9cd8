// ==============================================================
// sync_2ff.sv
// Two-flop synchronizer with asynchronous reset
// ==============================================================

module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  // Non-scan pair, kept apart from the chains
  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], data_in};
    end
  end

  assign data_out = stages[1];

endmodule
