// ==============================================================
// fp32_mul.sv
// Pipelined FP32 product with a fraction below one
// ==============================================================

// The fraction is scale_mant * 2^-(14 + scale_shift), with scale_mant[14]
// set and scale_shift from 1 to 15.
module fp32_mul (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] value,
  input  logic [14:0] scale_mant,
  input  logic [3:0]  scale_shift,
  output logic [31:0] product
);

  // ------------------------------------------------------------
  // Stage 1: unpack, partial products
  // ------------------------------------------------------------

  logic        value_zero;
  logic        value_max;
  logic [23:0] value_mant;

  assign value_zero = value[30:23] == 8'd0;
  assign value_max  = value[30:23] == 8'hFF;
  assign value_mant = {1'b1, value[22:0]};

  logic [31:0] s1_low;
  logic [30:0] s1_high;
  logic [9:0]  s1_exp;
  logic        s1_sign;
  logic        s1_zero;
  logic        s1_nan;
  logic        s1_inf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_low  <= '0;
      s1_high <= '0;
      s1_exp  <= '0;
      s1_sign <= 1'b0;
      s1_zero <= 1'b0;
      s1_nan  <= 1'b0;
      s1_inf  <= 1'b0;
    end else begin
      s1_low  <= value_mant * scale_mant[7:0];
      s1_high <= value_mant * scale_mant[14:8];
      s1_exp  <= {2'b00, value[30:23]} - {6'd0, scale_shift};
      s1_sign <= value[31];
      s1_zero <= value_zero;
      s1_nan  <= value_max & (value[22:0] != 23'd0);
      s1_inf  <= value_max & (value[22:0] == 23'd0);
    end
  end

  // ------------------------------------------------------------
  // Stage 2: sum, normalize by one place
  // ------------------------------------------------------------

  // The 39-bit product lies in [2^37, 2^39). Its upper 31 bits are
  // added by a prefix adder written out as gates, and the sticky bits
  // are tested for zero without the carries, because synthesis built
  // the plain sum as a ripple adder that missed the clock after
  // placement. A + B is zero in its low n bits exactly when A ^ B
  // equals (A | B) << 1 in them.
  function automatic logic [30:0] prefix_add(logic [30:0] a, logic [30:0] b);
    logic [30:0] generate_bits;
    logic [30:0] propagate_bits;
    logic [30:0] generate_next;
    logic [30:0] propagate_next;
    generate_bits  = a & b;
    propagate_bits = a | b;
    for (int span = 1; span < 31; span = span * 2) begin
      generate_next  = generate_bits;
      propagate_next = propagate_bits;
      for (int i = span; i < 31; i++) begin
        generate_next[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_next[i] = propagate_bits[i] & propagate_bits[i - span];
      end
      generate_bits  = generate_next;
      propagate_bits = propagate_next;
    end
    return (a ^ b) ^ (generate_bits << 1);
  endfunction

  logic [38:0] full_product;
  logic [30:0] upper_low;
  logic [5:0]  middle_zero;

  assign upper_low    = {7'd0, s1_low[31:8]};
  assign full_product = {prefix_add(s1_high, upper_low), s1_low[7:0]};
  assign middle_zero  = ~((s1_high[5:0] ^ upper_low[5:0]) ^ {s1_high[4:0] | upper_low[4:0], 1'b0});

  logic [22:0] s2_frac;
  logic        s2_guard;
  logic        s2_sticky;
  logic [9:0]  s2_exp;
  logic        s2_sign;
  logic        s2_zero;
  logic        s2_nan;
  logic        s2_inf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_frac   <= '0;
      s2_guard  <= 1'b0;
      s2_sticky <= 1'b0;
      s2_exp    <= '0;
      s2_sign   <= 1'b0;
      s2_zero   <= 1'b0;
      s2_nan    <= 1'b0;
      s2_inf    <= 1'b0;
    end else begin
      if (full_product[38]) begin
        s2_frac   <= full_product[37:15];
        s2_guard  <= full_product[14];
        s2_sticky <= middle_zero != '1 || s1_low[7:0] != '0;
        s2_exp    <= s1_exp + 10'd1;
      end else begin
        s2_frac   <= full_product[36:14];
        s2_guard  <= full_product[13];
        s2_sticky <= middle_zero[4:0] != '1 || s1_low[7:0] != '0;
        s2_exp    <= s1_exp;
      end
      s2_sign <= s1_sign;
      s2_zero <= s1_zero;
      s2_nan  <= s1_nan;
      s2_inf  <= s1_inf;
    end
  end

  // ------------------------------------------------------------
  // Stage 3: round to nearest even, flush, pack
  // ------------------------------------------------------------

  // The fraction is below one, so a finite product never overflows. Just
  // below 2^-126, rounding on the subnormal grid reaches 2^-126 when all 23
  // fraction bits are set, and that result is normal, so it is kept.
  logic        round_up;
  logic [23:0] frac_rounded;
  logic [7:0]  exp_rounded;
  logic        exp_positive;
  logic        reaches_normal;
  logic [31:0] packed_product;

  assign round_up       = s2_guard & (s2_sticky | s2_frac[0]);
  assign frac_rounded   = {1'b0, s2_frac} + {23'd0, round_up};
  assign exp_rounded    = s2_exp[7:0] + {7'd0, frac_rounded[23]};
  assign exp_positive   = !s2_exp[9] && s2_exp != 10'd0;
  assign reaches_normal = s2_exp == 10'd0 && s2_frac == 23'h7F_FFFF;

  always_comb begin
    if (s2_nan) begin
      packed_product = 32'h7FC0_0000;
    end else if (s2_inf) begin
      packed_product = {s2_sign, 8'hFF, 23'd0};
    end else if (s2_zero) begin
      packed_product = {s2_sign, 31'd0};
    end else if (exp_positive) begin
      packed_product = {s2_sign, exp_rounded, frac_rounded[22:0]};
    end else if (reaches_normal) begin
      packed_product = {s2_sign, 8'd1, 23'd0};
    end else begin
      packed_product = {s2_sign, 31'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= packed_product;
    end
  end

endmodule
