// ==============================================================
// fp32_add.sv
// Pipelined FP32 adder, flush to zero, four stages
// ==============================================================

module fp32_add (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // ------------------------------------------------------------
  // Stage 1: unpack, flush, order by magnitude
  // ------------------------------------------------------------

  logic        a_zero;
  logic        b_zero;
  logic        a_max;
  logic        b_max;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic [22:0] a_frac;
  logic [22:0] b_frac;
  logic        a_larger;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [7:0]  exp_gap;

  assign a_zero    = a[30:23] == 8'd0;
  assign b_zero    = b[30:23] == 8'd0;
  assign a_max     = a[30:23] == 8'hFF;
  assign b_max     = b[30:23] == 8'hFF;
  assign a_nan     = a_max & (a[22:0] != 23'd0);
  assign b_nan     = b_max & (b[22:0] != 23'd0);
  assign a_inf     = a_max & (a[22:0] == 23'd0);
  assign b_inf     = b_max & (b[22:0] == 23'd0);
  assign a_frac    = a_zero ? 23'd0 : a[22:0];
  assign b_frac    = b_zero ? 23'd0 : b[22:0];
  assign a_larger  = {a[30:23], a_frac} >= {b[30:23], b_frac};
  assign a_minus_b = a[30:23] - b[30:23];
  assign b_minus_a = b[30:23] - a[30:23];
  assign exp_gap   = a_larger ? a_minus_b : b_minus_a;

  logic        s1_sign;
  logic        s1_subtract;
  logic [7:0]  s1_exp;
  logic [23:0] s1_mant_large;
  logic [23:0] s1_mant_small;
  logic [4:0]  s1_shift;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_sign       <= 1'b0;
      s1_subtract   <= 1'b0;
      s1_exp        <= '0;
      s1_mant_large <= '0;
      s1_mant_small <= '0;
      s1_shift      <= '0;
      s1_nan        <= 1'b0;
      s1_inf        <= 1'b0;
      s1_inf_sign   <= 1'b0;
    end else begin
      s1_sign       <= a_larger ? a[31] : b[31];
      s1_subtract   <= a[31] ^ b[31];
      s1_exp        <= a_larger ? a[30:23] : b[30:23];
      s1_mant_large <= a_larger ? {~a_zero, a_frac} : {~b_zero, b_frac};
      s1_mant_small <= a_larger ? {~b_zero, b_frac} : {~a_zero, a_frac};
      s1_shift      <= (exp_gap[7:5] != 3'd0) ? 5'd31 : exp_gap[4:0];
      s1_nan        <= a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
      s1_inf        <= a_inf | b_inf;
      s1_inf_sign   <= a_inf ? a[31] : b[31];
    end
  end

  // ------------------------------------------------------------
  // Stage 2: align the smaller operand, add or subtract
  // ------------------------------------------------------------

  // Two guard bits and a sticky bit below the 24-bit significand
  logic [25:0] small_wide;
  logic [25:0] small_aligned;
  logic [25:0] lost_mask;
  logic        small_sticky;
  logic [27:0] operand_large;
  logic [27:0] operand_small;

  assign small_wide    = {s1_mant_small, 2'b00};
  assign small_aligned = small_wide >> s1_shift;

  always_comb begin
    for (int i = 0; i < 26; i++) begin
      lost_mask[i] = 5'(i) < s1_shift;
    end
  end

  assign small_sticky  = (small_wide & lost_mask) != 26'd0;
  assign operand_large = {1'b0, s1_mant_large, 3'b000};
  assign operand_small = {1'b0, small_aligned, small_sticky};

  logic [27:0] s2_total;
  logic        s2_sign;
  logic        s2_subtract;
  logic [7:0]  s2_exp;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_total    <= '0;
      s2_sign     <= 1'b0;
      s2_subtract <= 1'b0;
      s2_exp      <= '0;
      s2_nan      <= 1'b0;
      s2_inf      <= 1'b0;
      s2_inf_sign <= 1'b0;
    end else begin
      s2_total    <= s1_subtract ? operand_large - operand_small : operand_large + operand_small;
      s2_sign     <= s1_sign;
      s2_subtract <= s1_subtract;
      s2_exp      <= s1_exp;
      s2_nan      <= s1_nan;
      s2_inf      <= s1_inf;
      s2_inf_sign <= s1_inf_sign;
    end
  end

  // ------------------------------------------------------------
  // Stage 3: normalize
  // ------------------------------------------------------------

  logic [4:0]  leading_zeros;
  logic [26:0] total_normal;
  logic [9:0]  exp_normal;

  always_comb begin
    leading_zeros = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (s2_total[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  end

  assign total_normal = s2_total[26:0] << leading_zeros;
  assign exp_normal   = {2'b00, s2_exp} + 10'd1 - {5'd0, leading_zeros};

  logic [22:0] s3_frac;
  logic        s3_guard;
  logic        s3_sticky;
  logic [7:0]  s3_exp;
  logic        s3_top_exp;
  logic        s3_overflow;
  logic        s3_underflow;
  logic        s3_zero;
  logic        s3_sign;
  logic        s3_zero_sign;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_inf_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_frac      <= '0;
      s3_guard     <= 1'b0;
      s3_sticky    <= 1'b0;
      s3_exp       <= '0;
      s3_top_exp   <= 1'b0;
      s3_overflow  <= 1'b0;
      s3_underflow <= 1'b0;
      s3_zero      <= 1'b0;
      s3_sign      <= 1'b0;
      s3_zero_sign <= 1'b0;
      s3_nan       <= 1'b0;
      s3_inf       <= 1'b0;
      s3_inf_sign  <= 1'b0;
    end else begin
      s3_frac      <= total_normal[26:4];
      s3_guard     <= total_normal[3];
      s3_sticky    <= total_normal[2:0] != 3'd0;
      s3_exp       <= exp_normal[7:0];
      s3_top_exp   <= exp_normal == 10'd254;
      s3_overflow  <= !exp_normal[9] && exp_normal[8:0] >= 9'd255;
      s3_underflow <= exp_normal[9] || exp_normal == 10'd0;
      s3_zero      <= s2_total == 28'd0;
      s3_sign      <= s2_sign;
      s3_zero_sign <= s2_sign & ~s2_subtract;
      s3_nan       <= s2_nan;
      s3_inf       <= s2_inf;
      s3_inf_sign  <= s2_inf_sign;
    end
  end

  // ------------------------------------------------------------
  // Stage 4: round to nearest even, pack
  // ------------------------------------------------------------

  // A result below 2^-126 is a multiple of 2^-149 and exact, so flushing
  // before rounding gives the same answer as rounding first.
  logic        round_up;
  logic [23:0] frac_rounded;
  logic [7:0]  exp_rounded;
  logic        overflow;
  logic [31:0] packed_sum;

  assign round_up     = s3_guard & (s3_sticky | s3_frac[0]);
  assign frac_rounded = {1'b0, s3_frac} + {23'd0, round_up};
  assign exp_rounded  = s3_exp + {7'd0, frac_rounded[23]};
  assign overflow     = s3_overflow | (s3_top_exp & frac_rounded[23]);

  always_comb begin
    if (s3_nan) begin
      packed_sum = 32'h7FC0_0000;
    end else if (s3_inf) begin
      packed_sum = {s3_inf_sign, 8'hFF, 23'd0};
    end else if (s3_zero) begin
      packed_sum = {s3_zero_sign, 31'd0};
    end else if (s3_underflow) begin
      packed_sum = {s3_sign, 31'd0};
    end else if (overflow) begin
      packed_sum = {s3_sign, 8'hFF, 23'd0};
    end else begin
      packed_sum = {s3_sign, exp_rounded, frac_rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= packed_sum;
    end
  end

endmodule
