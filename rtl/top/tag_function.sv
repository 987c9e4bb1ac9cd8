// ==============================================================
// tag_function.sv
// Tag function of the pass-one counter hash
// ==============================================================

// Bit i is the parity of tag & LINEAR[i], XOR the AND of the parities
// of tag & LEFT[i] and tag & RIGHT[i]. The bucket of group g is
// g[5:0] ^ F(g[15:6]), and the same XOR rebuilds g[5:0].
module tag_function (
  input  logic [9:0] tag,
  output logic [5:0] value
);

  // Masks of bits 5 to 0, ten bits each
  localparam logic [59:0] LINEAR = {10'h110, 10'h19A, 10'h199, 10'h0C6, 10'h1B4, 10'h150};
  localparam logic [59:0] LEFT   = {10'h21A, 10'h248, 10'h040, 10'h005, 10'h003, 10'h322};
  localparam logic [59:0] RIGHT  = {10'h140, 10'h020, 10'h020, 10'h322, 10'h001, 10'h01A};

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      value[i] = ^(tag & LINEAR[10*i +: 10]) ^ (^(tag & LEFT[10*i +: 10]) & ^(tag & RIGHT[10*i +: 10]));
    end
  end

endmodule
