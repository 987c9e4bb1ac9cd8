// ==============================================================
// counter_readout.sv
// Counter entries to the planner, one stream a bank
// ==============================================================

// Each bank streams its entries in word and way order, one a step, and
// bank 3 goes on with the overflow store. The i-th entry of the list
// goes to lane (i + round) mod 4. In the fast order every stream starts
// at a step that puts the four streams on four different lanes. In the
// list order each stream starts where the previous one ends.
module counter_readout (
  input  logic          clk,
  input  logic          rst_n,

  // Control from the planner
  input  logic          start,
  input  logic          fast,
  input  logic [1:0]    round,
  input  logic          advance,
  output logic          finished,

  // Entries in the counter
  input  logic [511:0]  way_valid,
  input  logic [31:0]   bank_entries,
  input  logic [5:0]    overflow_entries,
  input  logic [31:0]   overflow_valid,

  // Overflow store read, entry a cycle ahead of its data
  output logic          overflow_reading,
  output logic [4:0]    overflow_index,
  input  logic [15:0]   overflow_hash,
  input  logic [22:0]   overflow_counts,

  // Register file reads
  output logic [3:0]    bank_ren,
  output logic [23:0]   bank_raddr,
  input  logic [255:0]  bank_rdata,

  // One entry slot a lane
  output logic [3:0]    entry_valid,
  output logic [63:0]   entry_group,
  output logic [43:0]   entry_count0,
  output logic [43:0]   entry_count1,
  output logic [3:0]    entry_continue,
  output logic [9:0]    entry_index
);

  typedef struct packed {
    logic       second;
    logic       carry_on;
    logic [10:0] count1;
    logic [10:0] count0;
    logic [7:0]  tag;
  } way_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] lane;
    logic       overflow;
    logic [5:0] word;
    logic       way;
  } slot_t;

  // Lowest set bit as a one-hot vector: the lowest non-empty group of
  // eight, then the lowest bit in it, two short priority chains
  function automatic logic [63:0] lowest_one64(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [7:0] group_first;
    logic       seen;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
    end
    seen = 1'b0;
    for (int g = 0; g < 8; g++) begin
      group_first[g] = group_any[g] && !seen;
      seen           = seen || group_any[g];
    end
    for (int g = 0; g < 8; g++) begin
      logic earlier;
      earlier = 1'b0;
      for (int i = 0; i < 8; i++) begin
        lowest_one64[8*g + i] = group_first[g] && bits[8*g + i] && !earlier;
        earlier                = earlier || bits[8*g + i];
      end
    end
  endfunction

  function automatic logic [31:0] lowest_one32(input logic [31:0] bits);
    lowest_one32 = 32'(lowest_one64({32'd0, bits}));
  endfunction

  function automatic logic [5:0] index64(input logic [63:0] one);
    index64 = '0;
    for (int i = 0; i < 64; i++) begin
      index64 = index64 | (one[i] ? 6'(i) : 6'd0);
    end
  endfunction

  // ------------------------------------------------------------
  // Stream starts
  // ------------------------------------------------------------
  // In the list order a stream starts once every stream below it has
  // ended. In the fast order stream b waits (base - b) mod 4 steps,
  // where base, the list index of its bank's first entry, is needed
  // only mod 4. The bases follow the entry counts one cycle late, which
  // settle long before a start.
  logic [3:0][1:0] base;
  logic [3:0][1:0] first_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= '0;
    end else begin
      base[0] <= '0;
      base[1] <= bank_entries[1:0];
      base[2] <= bank_entries[1:0] + bank_entries[9:8];
      base[3] <= bank_entries[1:0] + bank_entries[9:8] + bank_entries[17:16];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      first_step[b] = fast ? base[b] - 2'(b) : 2'd0;
    end
  end

  // ------------------------------------------------------------
  // Streams
  // ------------------------------------------------------------
  logic            running;
  logic            fast_order;
  logic [9:0]      step;
  logic [3:0][63:0] pending;
  logic [3:0]      second_pending;
  logic [3:0][5:0] current_word;
  logic [31:0]     overflow_pending;
  logic [3:0][7:0] word_slots;
  logic [5:0]      overflow_slots;
  logic [3:0][1:0] stream_wait;
  logic [3:0]      stream_busy;
  logic [3:0]      stream_ready;
  logic [3:0]      stream_on;
  slot_t [3:0]     slot;

  // Slots left are counted, so that no stream needs a wide OR in front
  // of its step
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      stream_busy[b] = word_slots[b] != '0 || (b == 3 && overflow_slots != '0);
    end
    for (int b = 0; b < 4; b++) begin
      stream_ready[b] = stream_wait[b] == '0;
      for (int lower = 0; lower < b; lower++) begin
        stream_ready[b] = stream_ready[b] && (fast_order || !stream_busy[lower]);
      end
      stream_on[b] = running && advance && stream_busy[b] && stream_ready[b];
    end
  end

  // Lowest pending word as a one-hot vector, so that its way bits are
  // an AND-OR rather than a multiplexer behind the encoder
  logic [3:0][63:0] next_one;
  logic [31:0]      overflow_next;

  assign overflow_next = lowest_one32(overflow_pending);
  logic [3:0]       next_way0;
  logic [3:0]       next_double;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      next_one[b]    = lowest_one64(pending[b]);
      next_way0[b]   = 1'b0;
      next_double[b] = 1'b0;
      for (int w = 0; w < 64; w++) begin
        next_way0[b]   = next_way0[b] | (next_one[b][w] & way_valid[128*b + 2*w]);
        next_double[b] = next_double[b] | (next_one[b][w] & way_valid[128*b + 2*w] & way_valid[128*b + 2*w + 1]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      slot[b]        = '0;
      slot[b].valid  = stream_on[b];
      slot[b].lane   = step[1:0] + (fast_order ? 2'(b) : 2'd0) + round;
      // The second way of a word reads the word again
      if (second_pending[b]) begin
        slot[b].word = current_word[b];
        slot[b].way  = 1'b1;
      end else if (word_slots[b] != '0) begin
        slot[b].word = index64(next_one[b]);
        slot[b].way  = !next_way0[b];
      end else if (b == 3) begin
        slot[b].overflow = 1'b1;
        slot[b].word     = index64({32'd0, overflow_next});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running          <= 1'b0;
      fast_order       <= 1'b0;
      step             <= '0;
      stream_wait      <= '0;
      word_slots       <= '0;
      overflow_slots   <= '0;
      pending          <= '0;
      second_pending   <= '0;
      current_word     <= '0;
      overflow_pending <= '0;
    end else if (start) begin
      running          <= 1'b1;
      fast_order       <= fast;
      step             <= '0;
      stream_wait      <= first_step;
      word_slots       <= bank_entries;
      overflow_slots   <= overflow_entries;
      second_pending   <= '0;
      overflow_pending <= overflow_valid;
      for (int b = 0; b < 4; b++) begin
        for (int w = 0; w < 64; w++) begin
          pending[b][w] <= |way_valid[128*b + 2*w +: 2];
        end
      end
    end else if (running && !(|stream_busy)) begin
      running <= 1'b0;
    end else if (running && advance) begin
      step <= step + 10'd1;
      for (int b = 0; b < 4; b++) begin
        if (stream_wait[b] != '0) begin
          stream_wait[b] <= stream_wait[b] - 2'd1;
        end
        if (stream_on[b]) begin
          if (word_slots[b] != '0) begin
            word_slots[b] <= word_slots[b] - 8'd1;
          end else begin
            overflow_slots <= overflow_slots - 6'd1;
          end
          if (second_pending[b]) begin
            second_pending[b] <= 1'b0;
          end else if (|pending[b]) begin
            pending[b]        <= pending[b] & ~next_one[b];
            current_word[b]   <= slot[b].word;
            second_pending[b] <= next_double[b];
          end else if (b == 3) begin
            overflow_pending <= overflow_pending & ~overflow_next;
          end
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ren[b]          = slot[b].valid && !slot[b].overflow;
      bank_raddr[6*b +: 6] = slot[b].word;
    end
  end

  // ------------------------------------------------------------
  // Macro read and entry decode
  // ------------------------------------------------------------
  slot_t [3:0]      read_slot;
  slot_t [3:0]      data_slot;
  logic             read_busy;
  logic             running_end;
  logic             draining;

  assign read_busy = (|{read_slot[0].valid, read_slot[1].valid, read_slot[2].valid, read_slot[3].valid})
                  || (|{data_slot[0].valid, data_slot[1].valid, data_slot[2].valid, data_slot[3].valid});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= '0;
      data_slot <= '0;
    end else begin
      read_slot <= slot;
      data_slot <= read_slot;
    end
  end

  // Group ID from place and tag: h[7:0] = {word, bank} in the primary
  // set and {word ^ tag[5:0], bank ^ 2} in the second set
  logic [3:0]       decoded_open;
  logic [3:0][15:0] decoded_group;
  logic [3:0][10:0] decoded_count0;
  logic [3:0][10:0] decoded_count1;
  logic [3:0]       decoded_continue;
  logic [3:0][9:0]  decoded_index;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [63:0] word_data;
      way_t        way;
      logic [7:0]  hash_low;
      logic [4:0]  entry;
      word_data = bank_rdata[64*b +: 64];
      way       = way_t'(data_slot[b].way ? word_data[63:32] : word_data[31:0]);
      entry     = data_slot[b].word[4:0];
      if (way.second) begin
        hash_low = {data_slot[b].word ^ way.tag[5:0], 2'(b) ^ 2'd2};
      end else begin
        hash_low = {data_slot[b].word, 2'(b)};
      end
      if (b == 3 && data_slot[b].overflow) begin
        decoded_group[b]    = {overflow_hash[15:8], overflow_hash[7:0] ^ overflow_hash[15:8]};
        decoded_count0[b]   = overflow_counts[10:0];
        decoded_count1[b]   = overflow_counts[21:11];
        decoded_continue[b] = overflow_counts[22];
        decoded_index[b]    = {5'b10000, entry};
      end else begin
        decoded_group[b]    = {way.tag, hash_low ^ way.tag};
        decoded_count0[b]   = way.count0;
        decoded_count1[b]   = way.count1;
        decoded_continue[b] = way.carry_on;
        decoded_index[b]    = {1'b0, 2'(b), data_slot[b].word, data_slot[b].way};
      end
      // A settled entry has both counts cleared
      decoded_open[b] = data_slot[b].valid && (decoded_count0[b] != '0 || decoded_count1[b] != '0);
    end
  end

  // ------------------------------------------------------------
  // Lane slots
  // ------------------------------------------------------------
  // The entries leave straight from the macro data. No two streams
  // give the same lane in a cycle, and the list order has one stream.
  always_comb begin
    entry_valid    = '0;
    entry_group    = '0;
    entry_count0   = '0;
    entry_count1   = '0;
    entry_continue = '0;
    entry_index    = '0;
    for (int l = 0; l < 4; l++) begin
      for (int b = 0; b < 4; b++) begin
        logic here;
        here                     = decoded_open[b] && data_slot[b].lane == 2'(l);
        entry_valid[l]           = entry_valid[l] | here;
        entry_group[16*l +: 16]  = entry_group[16*l +: 16] | (here ? decoded_group[b] : 16'd0);
        entry_count0[11*l +: 11] = entry_count0[11*l +: 11] | (here ? decoded_count0[b] : 11'd0);
        entry_count1[11*l +: 11] = entry_count1[11*l +: 11] | (here ? decoded_count1[b] : 11'd0);
        entry_continue[l]        = entry_continue[l] | (here && decoded_continue[b]);
      end
    end
    for (int b = 0; b < 4; b++) begin
      entry_index = entry_index | (data_slot[b].valid ? decoded_index[b] : 10'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= 1'b0;
    end else begin
      finished <= running_end;
    end
  end

  // Finished once the streams are empty and the last entry is out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
    end else if (start) begin
      draining <= 1'b1;
    end else if (running_end) begin
      draining <= 1'b0;
    end
  end

  assign running_end = draining && !running && !read_busy && !start;

  assign overflow_reading = draining;
  assign overflow_index   = read_slot[3].word[4:0];

endmodule
