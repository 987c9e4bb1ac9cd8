// ==============================================================
// fp32_mul.sv
// Pipelined FP32 product with a fraction below one
// ==============================================================

// The fraction is m * 2^-(14 + scale_shift), with m[14] set and
// scale_shift from 1 to 15. m comes as eight radix-4 digits from -2 to
// 2, {negative, two, one}, digit i from m[2i+1:2i-1].
module fp32_mul (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [31:0]     value,
  input  logic [7:0][2:0] scale_digit,
  input  logic [3:0]      scale_shift,
  output logic [31:0]     product
);

  // ------------------------------------------------------------
  // Stage 1: unpack, partial products in carry-save form
  // ------------------------------------------------------------
  // Digit i gives a row of value_mant times -2 to 2 at 4^i. A negative
  // row is inverted, and its +1 sits in the next row's free low bits.
  // The top digit is never negative. Eight rows are reduced three to
  // two in four levels, written out as gates, because synthesis built
  // the plain product with ripple adders that missed the clock.
  typedef logic [38:0] wide_t;

  function automatic wide_t carry_out(wide_t a, wide_t b, wide_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic        value_zero;
  logic        value_max;
  logic [23:0] value_mant;
  wide_t       row [8];
  wide_t       level1 [6];
  wide_t       level2 [4];
  wide_t       level3 [3];

  assign value_zero = value[30:23] == 8'd0;
  assign value_max  = value[30:23] == 8'hFF;
  assign value_mant = {1'b1, value[22:0]};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      wide_t magnitude;
      magnitude = scale_digit[i][1] ? wide_t'(value_mant) << 1 : (scale_digit[i][0] ? wide_t'(value_mant) : '0);
      row[i]    = (scale_digit[i][2] ? ~magnitude : magnitude) << (2 * i);
      if (i > 0) begin
        row[i][2 * i - 2] = scale_digit[i - 1][2];
      end
    end
    for (int t = 0; t < 2; t++) begin
      level1[2*t]     = row[3*t] ^ row[3*t+1] ^ row[3*t+2];
      level1[2*t + 1] = carry_out(row[3*t], row[3*t+1], row[3*t+2]);
    end
    level1[4] = row[6];
    level1[5] = row[7];
    for (int t = 0; t < 2; t++) begin
      level2[2*t]     = level1[3*t] ^ level1[3*t+1] ^ level1[3*t+2];
      level2[2*t + 1] = carry_out(level1[3*t], level1[3*t+1], level1[3*t+2]);
    end
    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = carry_out(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
  end

  wide_t       s1_sum;
  wide_t       s1_carry;
  logic [9:0]  s1_exp;
  logic        s1_sign;
  logic        s1_zero;
  logic        s1_nan;
  logic        s1_inf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_sum   <= '0;
      s1_carry <= '0;
      s1_exp   <= '0;
      s1_sign  <= 1'b0;
      s1_zero  <= 1'b0;
      s1_nan   <= 1'b0;
      s1_inf   <= 1'b0;
    end else begin
      s1_sum   <= level3[0] ^ level3[1] ^ level3[2];
      s1_carry <= carry_out(level3[0], level3[1], level3[2]);
      s1_exp   <= {2'b00, value[30:23]} - {6'd0, scale_shift};
      s1_sign  <= value[31];
      s1_zero  <= value_zero;
      s1_nan   <= value_max & (value[22:0] != 23'd0);
      s1_inf   <= value_max & (value[22:0] == 23'd0);
    end
  end

  // ------------------------------------------------------------
  // Stage 2: sum, normalize by one place
  // ------------------------------------------------------------
  // The 39-bit product lies in [2^37, 2^39). It is added by a prefix
  // adder written out as gates, and the sticky bits below the guard are
  // tested for zero without the carries: A + B is zero in its low n
  // bits exactly when A ^ B equals (A | B) << 1 in them.
  function automatic wide_t prefix_add(wide_t a, wide_t b);
    wide_t generate_bits;
    wide_t propagate_bits;
    wide_t generate_next;
    wide_t propagate_next;
    generate_bits  = a & b;
    propagate_bits = a | b;
    for (int span = 1; span < 39; span = span * 2) begin
      generate_next  = generate_bits;
      propagate_next = propagate_bits;
      for (int i = span; i < 39; i++) begin
        generate_next[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_next[i] = propagate_bits[i] & propagate_bits[i - span];
      end
      generate_bits  = generate_next;
      propagate_bits = propagate_next;
    end
    return (a ^ b) ^ (generate_bits << 1);
  endfunction

  wide_t       full_product;
  logic [13:0] low_zero;

  assign full_product = prefix_add(s1_sum, s1_carry);
  assign low_zero     = ~((s1_sum[13:0] ^ s1_carry[13:0]) ^ {s1_sum[12:0] | s1_carry[12:0], 1'b0});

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
        s2_sticky <= low_zero != '1;
        s2_exp    <= s1_exp + 10'd1;
      end else begin
        s2_frac   <= full_product[36:14];
        s2_guard  <= full_product[13];
        s2_sticky <= low_zero[12:0] != '1;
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
