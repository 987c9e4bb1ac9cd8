// ==============================================================
// rank_select.sv
// Rank capture and FP32 percentile interpolation
// ==============================================================

module rank_select (
  input  logic        clk,
  input  logic        rst_n,

  // Batch configuration
  input  logic        plan_clear,
  input  logic [63:0] cfg_fraction,
  input  logic [2:0]  cfg_count,

  // Sorted stream from final_pass
  input  logic        sort_valid,
  output logic        sort_ready,
  input  logic        sort_first,
  input  logic        sort_last,
  input  logic [63:0] sort_keys,
  input  logic [15:0] sort_group,
  input  logic [10:0] sort_count,
  input  logic [3:0]  sort_status,
  input  logic        sort_nodata,

  // Result beats to result_queue
  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data,
  output logic [21:0] result_user,
  output logic        result_last
);

  // Seven result entries keep the sorted stream at full rate. An
  // interpolated beat holds its entry for 13 cycles, and one issues
  // every two cycles. The tags therefore wrap at 7, not by overflow.
  localparam int FRACTIONS = 4;
  localparam int ENTRIES   = 7;

  // ============================================================
  // Configuration
  // ============================================================

  logic [15:0] fraction [FRACTIONS];
  logic [1:0]  fraction_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fraction[0]   <= 16'h4000;
      fraction[1]   <= '0;
      fraction[2]   <= '0;
      fraction[3]   <= '0;
      fraction_last <= '0;
    end else if (plan_clear) begin
      for (int j = 0; j < FRACTIONS; j++) begin
        if (cfg_fraction[16*j +: 16] > 16'h8000) begin
          fraction[j] <= 16'h8000;
        end else begin
          fraction[j] <= cfg_fraction[16*j +: 16];
        end
      end
      case (cfg_count)
        3'd0:    fraction_last <= 2'd0;
        3'd1:    fraction_last <= 2'd0;
        3'd2:    fraction_last <= 2'd1;
        3'd3:    fraction_last <= 2'd2;
        default: fraction_last <= 2'd3;
      endcase
    end
  end

  // ============================================================
  // Sorted stream: input, rank products and capture
  // ============================================================

  // All three stages move together and hold while a finished group waits
  // for the job buffer.
  logic stall;
  logic s2_valid;
  logic s2_last;
  logic job_full;
  logic job_release;

  assign stall      = s2_valid & s2_last & job_full & ~job_release;
  assign sort_ready = rst_n & ~stall;

  // Input stage, with n - 1 in radix-4 digits {negative, two, one}
  logic            s0_valid;
  logic            s0_first;
  logic            s0_last;
  logic [63:0]     s0_keys;
  logic [15:0]     s0_group;
  logic [3:0]      s0_status;
  logic            s0_nodata;
  logic [5:0][2:0] s0_digit;
  logic [12:0]     count_less;

  assign count_less = {1'b0, sort_count - 11'd1, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid      <= 1'b0;
      s0_first      <= 1'b0;
      s0_last       <= 1'b0;
      s0_keys       <= '0;
      s0_group      <= '0;
      s0_status     <= '0;
      s0_nodata     <= 1'b0;
      s0_digit      <= '0;
    end else if (!stall) begin
      s0_valid      <= sort_valid;
      s0_first      <= sort_first;
      s0_last       <= sort_last;
      s0_keys       <= sort_keys;
      s0_group      <= sort_group;
      s0_status     <= sort_status;
      s0_nodata     <= sort_nodata;
      for (int i = 0; i < 6; i++) begin
        s0_digit[i][2] <= count_less[2*i + 2];
        s0_digit[i][1] <= count_less[2*i +: 3] == 3'b100 || count_less[2*i +: 3] == 3'b011;
        s0_digit[i][0] <= count_less[2*i + 1] ^ count_less[2*i];
      end
    end
  end

  // Product stage. F * (n - 1) is made over two stages, because it
  // missed the clock after placement when made in one. The input stage
  // recodes n - 1 into six radix-4 digits from -2 to 2, this stage
  // reduces the six partial products to a sum and a carry word, and
  // the capture stage adds them. The steps are written out as gates,
  // because synthesis built the plain operators as ripple adders that
  // missed the clock. F = 32768 needs no case of its own at 16 bits.
  localparam int PRODUCT_W = 27;

  typedef logic [PRODUCT_W-1:0] product_t;

  function automatic product_t carry_out(product_t a, product_t b, product_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Partial products of digit i, {negative, two, one}, at 4^i. A
  // negative one is inverted, and its +1 sits in the next row's free
  // low bits. The top digit is never negative.
  function automatic logic [1:0][PRODUCT_W-1:0] rank_terms(logic [15:0] f, logic [5:0][2:0] digit);
    product_t row [6];
    product_t magnitude;
    product_t level1 [4];
    product_t level2 [3];
    for (int i = 0; i < 6; i++) begin
      magnitude = digit[i][1] ? product_t'(f) << 1 : (digit[i][0] ? product_t'(f) : '0);
      row[i]    = (digit[i][2] ? ~magnitude : magnitude) << (2 * i);
      if (i > 0) begin
        row[i][2 * i - 2] = digit[i - 1][2];
      end
    end
    for (int t = 0; t < 2; t++) begin
      level1[2*t]     = row[3*t] ^ row[3*t+1] ^ row[3*t+2];
      level1[2*t + 1] = carry_out(row[3*t], row[3*t+1], row[3*t+2]);
    end
    level2[0] = level1[0] ^ level1[1] ^ level1[2];
    level2[1] = carry_out(level1[0], level1[1], level1[2]);
    level2[2] = level1[3];
    return {carry_out(level2[0], level2[1], level2[2]), level2[0] ^ level2[1] ^ level2[2]};
  endfunction

  // Prefix adder, log2 levels of generate and propagate
  function automatic product_t prefix_add(product_t a, product_t b);
    product_t generate_bits;
    product_t propagate_bits;
    product_t generate_next;
    product_t propagate_next;
    generate_bits  = a & b;
    propagate_bits = a | b;
    for (int span = 1; span < PRODUCT_W; span = span * 2) begin
      generate_next  = generate_bits;
      propagate_next = propagate_bits;
      for (int i = span; i < PRODUCT_W; i++) begin
        generate_next[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_next[i] = propagate_bits[i] & propagate_bits[i - span];
      end
      generate_bits  = generate_next;
      propagate_bits = propagate_next;
    end
    return (a ^ b) ^ (generate_bits << 1);
  endfunction

  logic        s1_valid;
  logic        s1_first;
  logic        s1_last;
  logic [63:0] s1_keys;
  logic [15:0] s1_group;
  logic [3:0]  s1_status;
  logic        s1_nodata;
  product_t    s1_sum   [FRACTIONS];
  product_t    s1_carry [FRACTIONS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      s1_first  <= 1'b0;
      s1_last   <= 1'b0;
      s1_keys   <= '0;
      s1_group  <= '0;
      s1_status <= '0;
      s1_nodata <= 1'b0;
      for (int j = 0; j < FRACTIONS; j++) begin
        s1_sum[j]   <= '0;
        s1_carry[j] <= '0;
      end
    end else if (!stall) begin
      s1_valid  <= s0_valid;
      s1_first  <= s0_first;
      s1_last   <= s0_last;
      s1_keys   <= s0_keys;
      s1_group  <= s0_group;
      s1_status <= s0_status;
      s1_nodata <= s0_nodata;
      for (int j = 0; j < FRACTIONS; j++) begin
        {s1_carry[j], s1_sum[j]} <= rank_terms(fraction[j], s0_digit);
      end
    end
  end

  // Capture stage, with the rank products of each beat
  logic        s2_first;
  logic [63:0] s2_keys;
  logic [15:0] s2_group;
  logic [3:0]  s2_status;
  logic        s2_nodata;
  logic [9:0]  s2_index;
  logic [25:0] s2_product [FRACTIONS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid  <= 1'b0;
      s2_first  <= 1'b0;
      s2_last   <= 1'b0;
      s2_keys   <= '0;
      s2_group  <= '0;
      s2_status <= '0;
      s2_nodata <= 1'b0;
      s2_index  <= '0;
      for (int j = 0; j < FRACTIONS; j++) begin
        s2_product[j] <= '0;
      end
    end else if (!stall) begin
      s2_valid  <= s1_valid;
      s2_first  <= s1_first;
      s2_last   <= s1_last;
      s2_keys   <= s1_keys;
      s2_group  <= s1_group;
      s2_status <= s1_status;
      s2_nodata <= s1_nodata;
      if (s1_valid) begin
        s2_index <= s1_first ? 10'd0 : s2_index + 10'd1;
      end
      for (int j = 0; j < FRACTIONS; j++) begin
        s2_product[j] <= 26'(prefix_add(s1_sum[j], s1_carry[j]));
      end
    end
  end

  // Ranks of the group. sort_count is held for the whole group, so every
  // beat of a group carries the products of its first beat. The DISC
  // rank is ceil(F * n / 32768) - 1, and F * n = F * (n - 1) + F, so it
  // is lo or lo + 1.
  logic [10:0] group_lo   [FRACTIONS];
  logic [14:0] group_frac [FRACTIONS];
  logic        group_step [FRACTIONS];

  always_comb begin
    for (int j = 0; j < FRACTIONS; j++) begin
      group_lo[j]   = s2_product[j][25:15];
      group_frac[j] = s2_product[j][14:0];
      group_step[j] = ({2'b00, s2_product[j][14:0]} + {1'b0, fraction[j]}) > 17'h0_8000;
    end
  end

  // Key decoding
  logic [31:0] value_even;
  logic [31:0] value_odd;

  assign value_even = s2_keys[31] ? {1'b0, s2_keys[30:0]}  : ~s2_keys[31:0];
  assign value_odd  = s2_keys[63] ? {1'b0, s2_keys[62:32]} : ~s2_keys[63:32];

  // x[lo] and x[lo + 1]. With lo odd, x[lo + 1] opens the next beat.
  logic [31:0] cap_lo     [FRACTIONS];
  logic [31:0] cap_hi     [FRACTIONS];
  logic        hi_pending [FRACTIONS];
  logic [31:0] take_lo    [FRACTIONS];
  logic [31:0] take_hi    [FRACTIONS];
  logic        lo_hit     [FRACTIONS];

  always_comb begin
    for (int j = 0; j < FRACTIONS; j++) begin
      lo_hit[j]  = s2_index == group_lo[j][10:1];
      take_lo[j] = cap_lo[j];
      take_hi[j] = cap_hi[j];
      if (lo_hit[j]) begin
        take_lo[j] = group_lo[j][0] ? value_odd : value_even;
      end
      if (lo_hit[j] && !group_lo[j][0]) begin
        take_hi[j] = value_odd;
      end else if (hi_pending[j] && !s2_first) begin
        take_hi[j] = value_even;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < FRACTIONS; j++) begin
        cap_lo[j]     <= '0;
        cap_hi[j]     <= '0;
        hi_pending[j] <= 1'b0;
      end
    end else if (!stall && s2_valid) begin
      for (int j = 0; j < FRACTIONS; j++) begin
        cap_lo[j]     <= take_lo[j];
        cap_hi[j]     <= take_hi[j];
        hi_pending[j] <= lo_hit[j] & group_lo[j][0];
      end
    end
  end

  // ============================================================
  // Job buffer: one finished group
  // ============================================================

  // The next group captures while this one issues, so a group's keys are
  // copied here with its last beat.
  logic [31:0] job_lo   [FRACTIONS];
  logic [31:0] job_hi   [FRACTIONS];
  logic [14:0] job_frac [FRACTIONS];
  logic        job_step [FRACTIONS];
  logic [15:0] job_group;
  logic [3:0]  job_status;
  logic        job_nodata;
  logic [1:0]  job_fraction_last;
  logic        job_load;
  logic [1:0]  issue_index;
  logic        issue;
  logic        issue_last;

  assign job_load    = s2_valid & s2_last & ~stall;
  assign job_release = issue & issue_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < FRACTIONS; j++) begin
        job_lo[j]   <= '0;
        job_hi[j]   <= '0;
        job_frac[j] <= '0;
        job_step[j] <= 1'b0;
      end
      job_group         <= '0;
      job_status        <= '0;
      job_nodata        <= 1'b0;
      job_fraction_last <= '0;
    end else if (job_load) begin
      for (int j = 0; j < FRACTIONS; j++) begin
        job_lo[j]   <= take_lo[j];
        job_hi[j]   <= take_hi[j];
        job_frac[j] <= group_frac[j];
        job_step[j] <= group_step[j];
      end
      job_group         <= s2_group;
      job_status        <= s2_status;
      job_nodata        <= s2_nodata;
      job_fraction_last <= fraction_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_full    <= 1'b0;
      issue_index <= '0;
    end else begin
      job_full <= job_load | (job_full & ~job_release);
      if (issue) begin
        issue_index <= issue_last ? 2'd0 : issue_index + 2'd1;
      end
    end
  end

  // ============================================================
  // Issue: one fraction a cycle while result entries are free
  // ============================================================

  // An interpolation uses the adder twice, seven cycles apart, so it is
  // issued only on even cycles and its addition always falls on an odd one.
  logic        even_cycle;
  logic [2:0]  tail;
  logic [2:0]  head;
  logic [3:0]  entries_used;
  logic        pop;
  logic [31:0] issue_lo;
  logic [31:0] issue_hi;
  logic [14:0] issue_frac;
  logic        bypass;
  logic [3:0]  frac_zeros;

  assign issue_lo   = job_lo[issue_index];
  assign issue_hi   = job_hi[issue_index];
  assign issue_frac = job_frac[issue_index];
  assign issue_last = issue_index == job_fraction_last;

  // With f == 0 the result is x[lo] as it stands, NaN payload included
  assign bypass = job_nodata | (issue_frac == 15'd0);
  assign issue  = job_full & (entries_used != 4'(ENTRIES)) & (bypass | even_cycle);

  // Finite keys of opposite sign with one at 2^127 or above can differ by
  // more than the FP32 range. They enter the arithmetic halved, and their
  // sum is doubled as it is written back, both exactly.
  function automatic logic [31:0] halved(logic [31:0] value);
    return {value[31], value[30:23] - {7'd0, value[30:23] != 8'd0}, value[22:0]};
  endfunction

  logic        halve;
  logic [31:0] operand_lo;
  logic [31:0] operand_hi;

  assign halve      = ~bypass & (issue_lo[31] ^ issue_hi[31])
                    & (issue_lo[30:23] == 8'hFE | issue_hi[30:23] == 8'hFE)
                    & (issue_lo[30:23] != 8'hFF) & (issue_hi[30:23] != 8'hFF);
  assign operand_lo = halve ? halved(issue_lo) : issue_lo;
  assign operand_hi = halve ? halved(issue_hi) : issue_hi;

  always_comb begin
    frac_zeros = 4'd0;
    for (int i = 0; i < 15; i++) begin
      if (issue_frac[i]) begin
        frac_zeros = 4'(14 - i);
      end
    end
  end

  logic        i_valid;
  logic [2:0]  i_tag;
  logic [31:0] i_lo;
  logic [31:0] i_hi;
  logic [14:0] i_scale_mant;
  logic [3:0]  i_scale_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_cycle    <= 1'b0;
      i_valid       <= 1'b0;
      i_tag         <= '0;
      i_lo          <= '0;
      i_hi          <= '0;
      i_scale_mant  <= '0;
      i_scale_shift <= '0;
    end else begin
      even_cycle    <= ~even_cycle;
      i_valid       <= issue & ~bypass;
      i_tag         <= tail;
      i_lo          <= operand_lo;
      i_hi          <= operand_hi;
      i_scale_mant  <= issue_frac << frac_zeros;
      i_scale_shift <= frac_zeros + 4'd1;
    end
  end

  // ============================================================
  // Interpolation: d = x[hi] - x[lo], m = f * d, r = x[lo] + m
  // ============================================================

  localparam int ADD_STAGES = 4;
  localparam int MUL_STAGES = 3;
  localparam int ADD_TURN   = ADD_STAGES + MUL_STAGES - 1;
  localparam int ALL_STAGES = 2 * ADD_STAGES + MUL_STAGES;

  logic [31:0]     adder_a;
  logic [31:0]     adder_b;
  logic [31:0]     adder_sum;
  logic [31:0]     scaled;
  logic            add_turn;
  logic [2:0]      add_tag;
  logic [14:0]     scale_mant_delay  [ADD_STAGES-1];
  logic [7:0][2:0] scale_digit;
  logic [16:0]     scale_bits;
  logic [3:0]      scale_shift_delay [ADD_STAGES];
  logic            valid_delay       [ALL_STAGES];
  logic [2:0]      tag_delay         [ALL_STAGES];
  logic [31:0]     entry_cont        [ENTRIES];

  // Until its sum arrives, an entry's CONT field holds x[lo], halved or not
  assign add_turn = valid_delay[ADD_TURN];
  assign add_tag  = tag_delay[ADD_TURN];
  assign adder_a  = add_turn ? entry_cont[add_tag] : i_hi;
  assign adder_b  = add_turn ? scaled : {~i_lo[31], i_lo[30:0]};

  fp32_add u_adder (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (adder_a),
    .b     (adder_b),
    .sum   (adder_sum)
  );

  fp32_mul u_scale (
    .clk         (clk),
    .rst_n       (rst_n),
    .value       (adder_sum),
    .scale_digit (scale_digit),
    .scale_shift (scale_shift_delay[ADD_STAGES-1]),
    .product     (scaled)
  );

  // Fraction and tags beside the arithmetic. The fraction reaches the
  // multiplier as radix-4 digits, recoded in the last delay stage.
  assign scale_bits = {1'b0, scale_mant_delay[ADD_STAGES-2], 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < ADD_STAGES - 1; k++) begin
        scale_mant_delay[k] <= '0;
      end
      for (int k = 0; k < ADD_STAGES; k++) begin
        scale_shift_delay[k] <= '0;
      end
      scale_digit <= '0;
      for (int k = 0; k < ALL_STAGES; k++) begin
        valid_delay[k] <= 1'b0;
        tag_delay[k]   <= '0;
      end
    end else begin
      scale_mant_delay[0]  <= i_scale_mant;
      scale_shift_delay[0] <= i_scale_shift;
      for (int k = 1; k < ADD_STAGES - 1; k++) begin
        scale_mant_delay[k] <= scale_mant_delay[k-1];
      end
      for (int k = 1; k < ADD_STAGES; k++) begin
        scale_shift_delay[k] <= scale_shift_delay[k-1];
      end
      for (int i = 0; i < 8; i++) begin
        scale_digit[i][2] <= scale_bits[2*i + 2];
        scale_digit[i][1] <= scale_bits[2*i +: 3] == 3'b100 || scale_bits[2*i +: 3] == 3'b011;
        scale_digit[i][0] <= scale_bits[2*i + 1] ^ scale_bits[2*i];
      end
      valid_delay[0] <= i_valid;
      tag_delay[0]   <= i_tag;
      for (int k = 1; k < ALL_STAGES; k++) begin
        valid_delay[k] <= valid_delay[k-1];
        tag_delay[k]   <= tag_delay[k-1];
      end
    end
  end

  // ============================================================
  // Result entries
  // ============================================================

  // An entry is taken at issue, so the arithmetic never waits. A bypassed
  // fraction is complete at once, the others when their sum arrives.
  logic [31:0] entry_disc   [ENTRIES];
  logic [21:0] entry_user   [ENTRIES];
  logic        entry_last   [ENTRIES];
  logic        entry_done   [ENTRIES];
  logic        entry_halved [ENTRIES];
  logic        complete;
  logic [2:0]  complete_tag;
  logic [31:0] issue_disc;
  logic [31:0] doubled_sum;

  assign complete     = valid_delay[ALL_STAGES-1];
  assign complete_tag = tag_delay[ALL_STAGES-1];
  assign issue_disc   = job_step[issue_index] ? issue_hi : issue_lo;

  // A halved sum lies within half the FP32 range, and a zero stays zero
  assign doubled_sum = {adder_sum[31], adder_sum[30:23] + {7'd0, adder_sum[30:23] != 8'd0}, adder_sum[22:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < ENTRIES; k++) begin
        entry_cont[k]   <= '0;
        entry_disc[k]   <= '0;
        entry_user[k]   <= '0;
        entry_last[k]   <= 1'b0;
        entry_done[k]   <= 1'b0;
        entry_halved[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (issue && tail == 3'(k)) begin
          entry_cont[k]   <= job_nodata ? 32'd0 : operand_lo;
          entry_disc[k]   <= job_nodata ? 32'd0 : issue_disc;
          entry_user[k]   <= {job_status, issue_index, job_group};
          entry_last[k]   <= issue_last;
          entry_done[k]   <= bypass;
          entry_halved[k] <= halve;
        end else if (complete && complete_tag == 3'(k)) begin
          entry_cont[k] <= entry_halved[k] ? doubled_sum : adder_sum;
          entry_done[k] <= 1'b1;
        end else if (pop && head == 3'(k)) begin
          entry_done[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail         <= '0;
      head         <= '0;
      entries_used <= '0;
    end else begin
      if (issue) begin
        tail <= tail == 3'(ENTRIES - 1) ? 3'd0 : tail + 3'd1;
      end
      if (pop) begin
        head <= head == 3'(ENTRIES - 1) ? 3'd0 : head + 3'd1;
      end
      entries_used <= entries_used + {3'd0, issue} - {3'd0, pop};
    end
  end

  assign result_valid = rst_n & entry_done[head];
  assign pop          = result_valid & result_ready;
  assign result_data  = {entry_disc[head], entry_cont[head]};
  assign result_user  = entry_user[head];
  assign result_last  = entry_last[head];

endmodule
