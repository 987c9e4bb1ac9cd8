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
  // which sort last.
  logic [PAIRS-1:0][63:0] block;
  logic [PAIR_W-1:0]      pair_index;
  logic                   block_full;
  logic                   block_end;
  logic                   launch;

  assign launch = in_valid && (in_end || pair_index == PAIR_W'(PAIRS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block      <= '0;
      pair_index <= '0;
      block_full <= 1'b0;
      block_end  <= 1'b0;
    end else begin
      block_full <= launch;
      block_end  <= in_valid && in_end;
      if (in_valid) begin
        pair_index <= launch ? '0 : pair_index + 1'b1;
        for (int p = 0; p < PAIRS; p++) begin
          if (PAIR_W'(p) == pair_index) begin
            block[p] <= in_single ? {PAD_KEY, in_keys[31:0]} : in_keys;
          end else if (PAIR_W'(p) > pair_index && in_end) begin
            block[p] <= {PAD_KEY, PAD_KEY};
          end
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Network, a register after every layer
  // ------------------------------------------------------------
  // One compare-exchange layer is a 32-bit compare and a select that
  // drives 64 multiplexers, which takes most of a cycle.
  // Layer t belongs to merge phase p (blocks of 2^p keys) and
  // compares keys 2^(p-s-1) apart, s being its step in the phase.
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

  function automatic int layer_span(int t);
    int p;
    p = layer_phase(t);
    return 1 << (p - (t - p * (p - 1) / 2) - 1);
  endfunction

  for (genvar t = 0; t < LAYERS; t++) begin : g_layer
    localparam int PHASE = layer_phase(t);
    localparam int SPAN  = layer_span(t);

    logic [W-1:0][31:0] keys_in;
    logic               valid_in;
    logic               end_in;
    logic [W-1:0][31:0] exchanged;
    logic [W-1:0][31:0] keys_out;
    logic               valid_out;
    logic               end_out;

    if (t == 0) begin : g_first
      assign keys_in  = block;
      assign valid_in = block_full;
      assign end_in   = block_end;
    end else begin : g_next
      assign keys_in  = g_layer[t-1].keys_out;
      assign valid_in = g_layer[t-1].valid_out;
      assign end_in   = g_layer[t-1].end_out;
    end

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

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        keys_out  <= '0;
        valid_out <= 1'b0;
        end_out   <= 1'b0;
      end else begin
        keys_out  <= exchanged;
        valid_out <= valid_in;
        end_out   <= end_in;
      end
    end
  end

  assign out_valid = g_layer[LAYERS-1].valid_out;
  assign out_end   = g_layer[LAYERS-1].end_out;
  assign out_keys  = g_layer[LAYERS-1].keys_out;

endmodule
