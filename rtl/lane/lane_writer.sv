// ==============================================================
// lane_writer.sv
// Side regions, fill counts and key-store writes
// ==============================================================

module lane_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Plan loads, from the lane port register
  input  logic        plan_clear,
  input  logic        plan_load,
  input  logic [5:0]  load_index,
  input  logic [10:0] plan_count0,
  input  logic [10:0] plan_count1,
  input  logic        plan_carried,
  input  logic [10:0] plan_carry_count,

  // Rows: keys from the port register (edge 4), match from group_match (edge 5)
  input  logic [63:0] row_key,
  input  logic [1:0]  match_valid,
  input  logic [63:0] match_select0,
  input  logic [63:0] match_select1,

  // Key-store writes from the edge-6 register, with the carry area added
  // to side 0 behind it. Side s writes lane word wr_word<s>.
  output logic [1:0]  wr_valid,
  output logic [9:0]  wr_word0,
  output logic [9:0]  wr_word1,
  output logic [63:0] wr_data0,
  output logic [63:0] wr_data1,

  // Carry-area words of the batch, sum of ceil(carry_count / 2)
  output logic [9:0]  carry_words,

  // Fill read for the final pass: fill_index in cycle t gives the
  // rows still missing per side and the overflow flags in cycle t + 2.
  // A side answers only in cycles without a matched row on it.
  input  logic [5:0]  fill_index,
  output logic [10:0] fill_missing0,
  output logic [10:0] fill_missing1,
  output logic [1:0]  fill_over
);

  localparam logic [31:0] PAD_KEY = 32'hFFFF_FFFF;

  // The region is full when no rows remain. A row beyond the count is
  // dropped and sets remaining to all ones, which no count reaches,
  // because a side holds at most 1,024 rows.
  typedef struct packed {
    logic [10:0] remaining;  // rows still expected, or OVER
    logic [8:0]  address;    // next word, side 0 relative to the carry area
    logic        half;       // the next word holds a pending key
  } group_state_t;

  localparam logic [10:0] OVER = '1;

  // ------------------------------------------------------------
  // Region bases in plan order
  // ------------------------------------------------------------
  // Words are ceil(count / 2), added as count[10:1] with count[0] as
  // the carry in, so that no incrementer stands ahead of the adder.
  logic [9:0]  side0_used;
  logic [9:0]  side1_used;

  always_ff @(posedge clk) begin
    if (!rst_n || plan_clear) begin
      side0_used  <= '0;
      side1_used  <= '0;
      carry_words <= '0;
    end else if (plan_load) begin
      side0_used <= side0_used + plan_count0[10:1] + 10'(plan_count0[0]);
      side1_used <= side1_used + plan_count1[10:1] + 10'(plan_count1[0]);
      if (plan_carried) begin
        carry_words <= carry_words + plan_carry_count[10:1] + 10'(plan_carry_count[0]);
      end
    end
  end

  // Side 0 regions are kept relative to the end of the carry area,
  // whose size is known only after the last carried group has loaded.
  // Side 1 regions count down from word 1023 (address 511 of side 1),
  // and each region fills downward from its top word.
  group_state_t [1:0] load_state;

  always_comb begin
    load_state[0].remaining = plan_count0;
    load_state[0].address   = side0_used[8:0];
    load_state[0].half      = 1'b0;
    load_state[1].remaining = plan_count1;
    load_state[1].address   = ~side1_used[8:0];
    load_state[1].half      = 1'b0;
  end

  logic [63:0] load_select;

  for (genvar g = 0; g < 64; g++) begin : g_load
    assign load_select[g] = plan_load && load_index == 6'(g);
  end

  // ------------------------------------------------------------
  // Key delay to the match stage
  // ------------------------------------------------------------
  logic [63:0] match_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_key <= '0;
    end else begin
      match_key <= row_key;
    end
  end

  // ------------------------------------------------------------
  // Fill read select
  // ------------------------------------------------------------
  // The index is decoded before its register, to keep the decoder off
  // the row multiplexer that it shares.
  logic [63:0] fill_select;

  for (genvar g = 0; g < 64; g++) begin : g_fill
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_select[g] <= 1'b0;
      end else begin
        fill_select[g] <= fill_index == 6'(g);
      end
    end
  end

  // ------------------------------------------------------------
  // Per side: group state and row stage
  // ------------------------------------------------------------
  logic [1:0][63:0] match_select;
  logic [1:0][8:0]  word;
  logic [1:0][63:0] data;
  logic [1:0][10:0] fill_missing;

  assign match_select[0] = match_select0;
  assign match_select[1] = match_select1;

  for (genvar s = 0; s < 2; s++) begin : g_side
    group_state_t [63:0] state_masked;
    logic [63:0][31:0]   pending_masked;
    logic [63:0]         select;
    logic [63:0]         group_write;
    group_state_t        read_state;
    logic [31:0]         read_pending;
    logic                row_over;
    logic                row_full;
    logic [31:0]         key;
    group_state_t        next_state;
    group_state_t        write_state;

    assign key = match_key[32*s +: 32];

    // The final pass reads fill counts through the row multiplexer,
    // because no rows arrive while it runs.
    assign select = match_valid[s] ? match_select[s] : fill_select;

    // Group state, one clock gate per group. A row's group is written
    // at the same edge as the row register, so the next row of the
    // group reads its new state.
    for (genvar g = 0; g < 64; g++) begin : g_group
      logic         gated_clk;
      group_state_t state;
      logic [31:0]  pending;

      assign group_write[g] = load_select[g] || match_select[s][g] || !rst_n;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (group_write[g]),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          state   <= '0;
          pending <= '0;
        end else begin
          state   <= write_state;
          pending <= key;
        end
      end

      assign state_masked[g]   = select[g] ? state : '0;
      assign pending_masked[g] = select[g] ? pending : '0;
    end

    // One-hot read
    always_comb begin
      read_state   = '0;
      read_pending = '0;
      for (int g = 0; g < 64; g++) begin
        read_state   = read_state | state_masked[g];
        read_pending = read_pending | pending_masked[g];
      end
    end

    // Counts stay at or below 1,024, so bits 10 and 9 are both set only in OVER
    assign row_over = read_state.remaining[10] && read_state.remaining[9];
    assign row_full = read_state.remaining == '0 || row_over;

    always_comb begin
      next_state = read_state;
      if (row_full) begin
        next_state.remaining = OVER;
      end else begin
        next_state.remaining = read_state.remaining - 11'd1;
        next_state.half      = !read_state.half;
        if (read_state.half) begin
          if (s == 0) begin
            next_state.address = read_state.address + 9'd1;
          end else begin
            next_state.address = read_state.address - 9'd1;
          end
        end
      end
    end

    // Loads and rows never meet, because rows arrive only after the
    // plan phase. A load leaves the pending key as it is, because the
    // first row of a group never reads it.
    assign write_state = plan_load ? load_state[s] : next_state;

    // Row stage: address and pair select
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_valid[s] <= 1'b0;
        word[s]     <= '0;
        data[s]     <= '0;
      end else begin
        wr_valid[s] <= match_valid[s] && !row_full;
        word[s]     <= read_state.address;
        if (read_state.half) begin
          data[s] <= {key, read_pending};
        end else begin
          data[s] <= {PAD_KEY, key};
        end
      end
    end

    // Fill read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_missing[s] <= '0;
        fill_over[s]    <= 1'b0;
      end else begin
        fill_missing[s] <= row_over ? '0 : read_state.remaining;
        fill_over[s]    <= row_over;
      end
    end

    // Row budget: a matched row with room is written at the next edge
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      match_valid[s] && !row_full |=> wr_valid[s]);
  end

  // The carry area is added behind the row register, where the key
  // store has slack, rather than behind the group multiplexer.
  assign wr_word0    = {1'b0, word[0] + carry_words[8:0]};
  assign wr_word1    = {1'b1, word[1]};
  assign wr_data0    = data[0];
  assign wr_data1    = data[1];
  assign fill_missing0 = fill_missing[0];
  assign fill_missing1 = fill_missing[1];

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(plan_load && match_valid != '0));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    plan_load |-> plan_count0 <= 11'd1024 && plan_count1 <= 11'd1024);

endmodule
