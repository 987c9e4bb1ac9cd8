// ==============================================================
// bitonic_sorter.sv
// Pipelined bitonic network over blocks of W keys
// ==============================================================

module bitonic_sorter #(
  parameter int W = 8
) (
  input  logic            clk,
  input  logic            rst_n,

  // Key pairs, key 0 in [31:0]
  input  logic            in_valid,
  input  logic [63:0]     in_keys,
  input  logic            in_single,
  input  logic            in_end,

  // Sorted blocks, smallest key in [31:0]
  output logic            out_valid,
  output logic            out_end,
  output logic [32*W-1:0] out_keys
);

  localparam int LOG_W   = $clog2(W);
  localparam int LAYERS  = LOG_W * (LOG_W + 1) / 2;
  localparam int PAIRS   = W / 2;
  localparam int PAIR_W  = $clog2(PAIRS);

  localparam logic [31:0] PAD_KEY = 32'hFFFF_FFFF;

  // ------------------------------------------------------------
  // Block assembly
  // ------------------------------------------------------------
  // A block is launched when its last pair arrives or the group
  // ends. Pairs after the end of a group are filled with pad keys,
  // which sort last. The first pair of each four keys is held, and
  // the second is sorted with it on its way in, which takes the
  // network's first two phases: quads ascending and descending in
  // turn. A group that ends on the first pair of a quad sorts it with
  // two pad keys.
  localparam int QUADS = PAIRS / 2;

  logic [PAIRS-1:0][63:0] block;
  logic [PAIR_W-1:0]      pair_index;
  logic [PAIR_W:0]        pair_count;
  logic                   block_full;
  logic                   block_end;
  logic                   launch;
  logic [63:0]            held;
  logic                   quad_write;
  logic                   quad_descending;
  logic [3:0][31:0]       quad_in;
  logic [3:0][31:0]       quad_sorted;
  logic [3:0][1:0]        quad_rank;

  assign launch          = in_valid && (in_end || pair_index == PAIR_W'(PAIRS - 1));
  assign quad_write      = pair_index[0] || in_end;
  assign pair_count      = {1'b0, pair_index};
  assign quad_descending = QUADS > 1 && pair_count[1];

  assign quad_in[0] = pair_index[0] ? held[31:0] : PAD_KEY;
  assign quad_in[1] = pair_index[0] ? held[63:32] : PAD_KEY;
  assign quad_in[2] = in_keys[31:0];
  assign quad_in[3] = in_single ? PAD_KEY : in_keys[63:32];

  // Rank of each key among the four, ties to the lower index
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      quad_rank[i] = '0;
      for (int k = 0; k < 4; k++) begin
        if (k < i && !(quad_in[k] > quad_in[i])) begin
          quad_rank[i] = quad_rank[i] + 2'd1;
        end else if (k > i && quad_in[i] > quad_in[k]) begin
          quad_rank[i] = quad_rank[i] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      quad_sorted[m] = '0;
      for (int i = 0; i < 4; i++) begin
        if (quad_rank[i] == (quad_descending ? 2'(3 - m) : 2'(m))) begin
          quad_sorted[m] = quad_sorted[m] | quad_in[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_index <= '0;
      block_full <= 1'b0;
      block_end  <= 1'b0;
    end else begin
      block_full <= launch;
      block_end  <= in_valid && in_end;
      if (in_valid) begin
        pair_index <= launch ? '0 : pair_index + 1'b1;
      end
    end
  end

  // Key registers have no reset, because every key of a block is
  // written before the block is launched
  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (!quad_write) begin
        held <= {quad_in[3], quad_in[2]};
      end
      for (int q = 0; q < QUADS; q++) begin
        if (quad_write && PAIR_W'(q) == pair_index >> 1) begin
          block[2 * q]     <= {quad_sorted[1], quad_sorted[0]};
          block[2 * q + 1] <= {quad_sorted[3], quad_sorted[2]};
        end else if (PAIR_W'(2 * q) > pair_index && in_end) begin
          block[2 * q]     <= {PAD_KEY, PAD_KEY};
          block[2 * q + 1] <= {PAD_KEY, PAD_KEY};
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Network
  // ------------------------------------------------------------
  // Layer t belongs to merge phase p (blocks of 2^p keys) and
  // compares keys 2^(p-s-1) apart, s being its step in the phase.
  // Phases 1 and 2 (layers 0 to 2) sit in the block assembly. The
  // later layers of a phase go in twos, spans 2d and d in one cycle,
  // and a phase with an odd number of them leaves its last one alone. The network's last
  // layer, when alone, drives the output without a register, because
  // the run buffer behind it registers the block.
  function automatic int layer_phase(int t);
    int first;
    first = 0;
    for (int p = 1; p <= LOG_W; p++) begin
      if (t < first + p) begin
        return p;
      end
      first = first + p;
    end
    return LOG_W;
  endfunction

  function automatic int layer_step(int t);
    int p;
    p = layer_phase(t);
    return t - p * (p - 1) / 2;
  endfunction

  function automatic int layer_span(int t);
    return 1 << (layer_phase(t) - layer_step(t) - 1);
  endfunction

  for (genvar t = 3; t < LAYERS; t++) begin : g_layer
    localparam int PHASE      = layer_phase(t);
    localparam int STEP       = layer_step(t);
    localparam int SPAN       = layer_span(t);
    localparam bit OPENS_TWO  = STEP % 2 == 0 && STEP + 1 < PHASE;
    localparam bit CLOSES_TWO = STEP % 2 == 1;
    localparam bit REGISTERED = !OPENS_TWO && (CLOSES_TWO || t < LAYERS - 1);

    logic [W-1:0][31:0] keys_in;
    logic               valid_in;
    logic               end_in;
    logic [W-1:0][31:0] exchanged;
    logic [W-1:0][31:0] keys_out;
    logic               valid_out;
    logic               end_out;

    if (t == 3) begin : g_first
      assign keys_in  = block;
      assign valid_in = block_full;
      assign end_in   = block_end;
    end else begin : g_next
      assign keys_in  = g_layer[t-1].keys_out;
      assign valid_in = g_layer[t-1].valid_out;
      assign end_in   = g_layer[t-1].end_out;
    end

    if (OPENS_TWO) begin : g_open
      assign exchanged = keys_in;
    end else if (CLOSES_TWO) begin : g_two
      // Keys a, b, c, d lie d apart. The first layer orders (a, c) and
      // (b, d), the second the pairs that result. All six compares are
      // made on the inputs, and the first layer's outcome picks the
      // second layer's from them, so one compare lies on the path.
      for (genvar i = 0; i < W; i++) begin : g_key
        localparam bit ASCENDING = ((i >> PHASE) & 1) == 0;

        if ((i & (3 * SPAN)) == 0) begin : g_compare
          logic [31:0] a;
          logic [31:0] b;
          logic [31:0] c;
          logic [31:0] d;
          logic        a_above_c;
          logic        b_above_d;
          logic        a_above_b;
          logic        a_above_d;
          logic        c_above_b;
          logic        c_above_d;
          logic        swap_ac;
          logic        swap_bd;
          logic        first_above;
          logic        second_above;
          logic        swap_first;
          logic        swap_second;
          logic [31:0] a1;
          logic [31:0] b1;
          logic [31:0] c1;
          logic [31:0] d1;

          assign a = g_layer[t-1].keys_in[i];
          assign b = g_layer[t-1].keys_in[i + SPAN];
          assign c = g_layer[t-1].keys_in[i + 2 * SPAN];
          assign d = g_layer[t-1].keys_in[i + 3 * SPAN];

          assign a_above_c = a > c;
          assign b_above_d = b > d;
          assign a_above_b = a > b;
          assign a_above_d = a > d;
          assign c_above_b = c > b;
          assign c_above_d = c > d;

          assign swap_ac = ASCENDING ? a_above_c : !a_above_c;
          assign swap_bd = ASCENDING ? b_above_d : !b_above_d;

          assign a1 = swap_ac ? c : a;
          assign c1 = swap_ac ? a : c;
          assign b1 = swap_bd ? d : b;
          assign d1 = swap_bd ? b : d;

          // a1 > b1 and c1 > d1
          always_comb begin
            case ({swap_ac, swap_bd})
              2'b00:   first_above = a_above_b;
              2'b01:   first_above = a_above_d;
              2'b10:   first_above = c_above_b;
              default: first_above = c_above_d;
            endcase
            case ({swap_ac, swap_bd})
              2'b00:   second_above = c_above_d;
              2'b01:   second_above = c_above_b;
              2'b10:   second_above = a_above_d;
              default: second_above = a_above_b;
            endcase
          end

          assign swap_first  = ASCENDING ? first_above : !first_above;
          assign swap_second = ASCENDING ? second_above : !second_above;

          assign exchanged[i]            = swap_first ? b1 : a1;
          assign exchanged[i + SPAN]     = swap_first ? a1 : b1;
          assign exchanged[i + 2 * SPAN] = swap_second ? d1 : c1;
          assign exchanged[i + 3 * SPAN] = swap_second ? c1 : d1;
        end
      end
    end else begin : g_one
      for (genvar i = 0; i < W; i++) begin : g_key
        localparam int PARTNER   = i ^ SPAN;
        localparam bit ASCENDING = ((i >> PHASE) & 1) == 0;

        if (PARTNER > i) begin : g_compare
          logic greater;
          logic swap;

          assign greater = keys_in[i] > keys_in[PARTNER];
          assign swap    = ASCENDING ? greater : !greater;

          assign exchanged[i]       = swap ? keys_in[PARTNER] : keys_in[i];
          assign exchanged[PARTNER] = swap ? keys_in[i] : keys_in[PARTNER];
        end
      end
    end

    if (REGISTERED) begin : g_register
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_out <= 1'b0;
          end_out   <= 1'b0;
        end else begin
          valid_out <= valid_in;
          end_out   <= end_in;
        end
      end

      always_ff @(posedge clk) begin
        keys_out <= exchanged;
      end
    end else begin : g_pass
      assign keys_out  = exchanged;
      assign valid_out = valid_in;
      assign end_out   = end_in;
    end
  end

  if (LAYERS > 3) begin : g_network_out
    assign out_valid = g_layer[LAYERS-1].valid_out;
    assign out_end   = g_layer[LAYERS-1].end_out;
    assign out_keys  = g_layer[LAYERS-1].keys_out;
  end else begin : g_block_out
    assign out_valid = block_full;
    assign out_end   = block_end;
    assign out_keys  = block;
  end

endmodule
