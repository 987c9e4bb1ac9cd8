// ==============================================================
// hash_counter.sv
// Pass-one group counts in four banked register files
// ==============================================================

module hash_counter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         batch_start,

  // Pass-one rows
  input  logic         count_valid,
  output logic         count_ready,
  input  logic [1:0]   count_present,
  input  logic [15:0]  count_group0,
  input  logic [15:0]  count_group1,
  input  logic [1:0]   count_continue,
  output logic         counter_idle,

  // Groups without an entry
  output logic         counter_lost,
  output logic [3:0]   counter_lost_rows,

  // List summary for the planner
  output logic [9:0]   list_size,
  output logic [10:0]  list_max_count0,
  output logic [10:0]  list_max_count1,
  output logic [11:0]  list_max_rows,
  output logic         list_continuing,

  // Carried-group lookup
  input  logic         lookup_valid,
  input  logic [15:0]  lookup_group,
  output logic         lookup_done,
  output logic         lookup_found,
  output logic [10:0]  lookup_count0,
  output logic [10:0]  lookup_count1,
  output logic         lookup_continue,

  // Entry read-out, one slot a lane
  input  logic         read_start,
  input  logic         read_fast,
  input  logic [1:0]   read_round,
  output logic [3:0]   read_valid,
  input  logic         read_ready,
  output logic [63:0]  read_group,
  output logic [43:0]  read_count0,
  output logic [43:0]  read_count1,
  output logic [3:0]   read_continue,
  output logic [9:0]   read_entry,
  output logic         read_end,
  input  logic         read_settle,
  input  logic [9:0]   read_settle_entry,

  // MBIST access to the four banks
  input  logic         bist_mode,
  input  logic [3:0]   bist_ren,
  input  logic [23:0]  bist_raddr,
  input  logic [3:0]   bist_wen,
  input  logic [23:0]  bist_waddr,
  input  logic [255:0] bist_wdata,
  output logic [255:0] bist_rdata
);

  // ------------------------------------------------------------
  // Requests of a beat
  // ------------------------------------------------------------
  // Two rows of one group in a beat make one request. A lookup of a
  // carried group takes the place of slot 0 after pass one. A request
  // holds the group's hash h = {g[15:8], g[7:0] ^ g[15:8]} without
  // h[0], which is its pair. The requests of a beat go straight to the
  // queues, and the port takes a beat while both queues have room for
  // two.
  function automatic logic [15:0] hash_of(input logic [15:0] group);
    hash_of = {group[15:8], group[7:0] ^ group[15:8]};
  endfunction

  logic             take_beat;
  logic [1:0]       present;
  logic             same_group;
  logic [15:0]      older_hash;
  logic [15:0]      younger_hash;
  logic             older_valid;
  logic             younger_valid;
  logic [24:0]      older_request;
  logic [24:0]      younger_request;
  logic [6:0]       order;
  logic [1:0][1:0]  push_count;
  logic [1:0][24:0] push_first;
  logic [1:0]       push_lookup;
  logic [1:0][4:0]  queue_free;

  assign count_ready = queue_free[0] >= 5'd2 && queue_free[1] >= 5'd2;
  assign take_beat   = count_valid && count_ready;
  assign present     = take_beat ? count_present : 2'b00;
  assign same_group  = count_present == 2'b11 && count_group0 == count_group1;

  always_comb begin
    older_valid     = 1'b0;
    younger_valid   = 1'b0;
    older_hash      = hash_of(count_group0);
    younger_hash    = hash_of(count_group1);
    older_request   = {older_hash[15:1], 3'b000, order};
    younger_request = {younger_hash[15:1], 2'b01, count_continue[1], 7'(order + 7'd1)};
    if (lookup_valid) begin
      older_valid   = 1'b1;
      older_hash    = hash_of(lookup_group);
      older_request = {older_hash[15:1], 3'b000, order};
    end else if (present[0]) begin
      older_valid   = 1'b1;
      older_request = {older_hash[15:1], 1'b1, same_group,
                       count_continue[0] || (same_group && count_continue[1]), order};
      younger_valid = present[1] && !same_group;
    end else if (present[1]) begin
      older_valid   = 1'b1;
      older_hash    = younger_hash;
      older_request = {younger_hash[15:1], 2'b01, count_continue[1], order};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order <= '0;
    end else begin
      order <= order + 7'(older_valid) + 7'(younger_valid);
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      push_count[p]  = 2'(older_valid && older_hash[0] == 1'(p))
                     + 2'(younger_valid && younger_hash[0] == 1'(p));
      push_first[p]  = older_valid && older_hash[0] == 1'(p) ? older_request : younger_request;
      push_lookup[p] = lookup_valid && older_hash[0] == 1'(p);
    end
  end

  // ------------------------------------------------------------
  // Bank pairs 0/2 and 1/3
  // ------------------------------------------------------------
  logic [1:0]        pair_idle;
  logic [1:0]        head_valid;
  logic [1:0][6:0]   head_order;
  logic [1:0]        overflow_write;
  logic [1:0]        overflow_insert;
  logic [1:0]        overflow_take;
  logic [1:0]        overflow_found;
  logic [1:0][4:0]   overflow_index;
  logic [1:0][22:0]  overflow_counts;
  logic [1:0][15:0]  overflow_group_hash;
  logic [1:0]        overflow_rise;
  logic [1:0]        overflow_need;
  logic [22:0]       overflow_read;
  logic [1:0][1:0]   pair_ren;
  logic [1:0][11:0]  pair_raddr;
  logic [1:0][127:0] pair_rdata;
  logic [1:0][1:0]   pair_wen;
  logic [1:0][11:0]  pair_waddr;
  logic [1:0][127:0] pair_wdata;
  logic [1:0][127:0] pair_wmask;
  logic [1:0][255:0] pair_way_valid;
  logic [1:0][15:0]  pair_entries;
  logic [1:0][1:0]   written;
  logic [1:0][21:0]  written_count0;
  logic [1:0][21:0]  written_count1;
  logic [1:0][1:0]   written_rise;
  logic [1:0][1:0]   written_continue;
  logic [1:0]        pair_lost;
  logic [1:0][1:0]   pair_lost_rows;
  logic [1:0]        pair_lookup_done;
  logic [1:0]        pair_lookup_found;
  logic [1:0]        pair_lookup_bank;
  logic [1:0]        pair_lookup_overflow;

  logic [31:0]       overflow_valid;
  logic [31:0][15:0] overflow_hash;
  logic [31:0][22:0] overflow_counts_held;
  logic              overflow_full;
  logic              overflow_reading;
  logic [4:0]        readout_overflow_index;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    counter_pair #(
      .PAIR (1'(p))
    ) u_pair (
      .clk                 (clk),
      .rst_n               (rst_n),
      .batch_start         (batch_start),
      .push_count          (push_count[p]),
      .push_request0       (push_first[p]),
      .push_request1       (younger_request),
      .push_lookup         (push_lookup[p]),
      .queue_free          (queue_free[p]),
      .pair_idle           (pair_idle[p]),
      .head_valid          (head_valid[p]),
      .head_order          (head_order[p]),
      .other_valid         (head_valid[1-p]),
      .other_order         (head_order[1-p]),
      .overflow_valid      (overflow_valid),
      .overflow_hash       (overflow_hash),
      .overflow_read       (overflow_read),
      .overflow_full       (overflow_full),
      .overflow_load       (p == 0 && overflow_reading),
      .overflow_load_index (readout_overflow_index),
      .overflow_yield      (p == 1 && overflow_need[0]),
      .overflow_need       (overflow_need[p]),
      .overflow_write      (overflow_write[p]),
      .overflow_insert     (overflow_insert[p]),
      .overflow_take       (overflow_take[p]),
      .overflow_found      (overflow_found[p]),
      .overflow_index      (overflow_index[p]),
      .overflow_counts     (overflow_counts[p]),
      .overflow_group_hash (overflow_group_hash[p]),
      .overflow_rise       (overflow_rise[p]),
      .bank_ren            (pair_ren[p]),
      .bank_raddr          (pair_raddr[p]),
      .bank_rdata          (pair_rdata[p]),
      .bank_wen            (pair_wen[p]),
      .bank_waddr          (pair_waddr[p]),
      .bank_wdata          (pair_wdata[p]),
      .bank_wmask          (pair_wmask[p]),
      .way_valid           (pair_way_valid[p]),
      .bank_entries        (pair_entries[p]),
      .written             (written[p]),
      .written_count0      (written_count0[p]),
      .written_count1      (written_count1[p]),
      .written_rise        (written_rise[p]),
      .written_continue    (written_continue[p]),
      .lost                (pair_lost[p]),
      .lost_rows           (pair_lost_rows[p]),
      .lookup_done         (pair_lookup_done[p]),
      .lookup_found        (pair_lookup_found[p]),
      .lookup_bank         (pair_lookup_bank[p]),
      .lookup_overflow     (pair_lookup_overflow[p])
    );
  end

  assign counter_idle = &pair_idle && !older_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_lost      <= 1'b0;
      counter_lost_rows <= '0;
    end else begin
      counter_lost      <= |pair_lost;
      counter_lost_rows <= (pair_lost[0] ? 4'(pair_lost_rows[0]) : 4'd0)
                         + (pair_lost[1] ? 4'(pair_lost_rows[1]) : 4'd0);
    end
  end

  // ------------------------------------------------------------
  // Overflow store
  // ------------------------------------------------------------
  // Entry: hashed group ID, and {continue, n1, n0}. Entries are given in
  // order and freed only by the lookups after pass one, so the next
  // insert goes to the entry after the last one given. The store has
  // one port for counts, which pair 1 takes only when pair 0 needs none.
  // Its read side follows the matches alone, which come from registers,
  // so that no path runs from one pair's outcome into the read-out. A
  // settle clears the counts through the port in the plan phase.
  logic [5:0]  overflow_next;
  logic [5:0]  overflow_entries;
  logic        settle_overflow;
  logic        port_pair;
  logic        read_pair;
  logic [4:0]  read_index;
  logic        port_write;
  logic [4:0]  port_write_index;
  logic [22:0] port_counts;

  assign overflow_full   = overflow_next[5];
  assign settle_overflow = read_settle && read_settle_entry[9];
  assign port_pair       = overflow_need[1] && !overflow_need[0];
  assign read_pair       = overflow_found[1] && !overflow_found[0];
  assign read_index      = overflow_index[read_pair];

  always_comb begin
    port_write       = |overflow_write;
    port_write_index = overflow_found[port_pair] ? overflow_index[port_pair] : overflow_next[4:0];
    port_counts      = overflow_counts[port_pair];
    if (settle_overflow) begin
      port_write       = 1'b1;
      port_write_index = read_settle_entry[4:0];
      port_counts      = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || batch_start) begin
      overflow_valid   <= '0;
      overflow_next    <= '0;
      overflow_entries <= '0;
    end else begin
      if (|overflow_insert) begin
        overflow_valid[overflow_next[4:0]] <= 1'b1;
      end
      if (|overflow_take) begin
        overflow_valid[read_index] <= 1'b0;
      end
      overflow_next    <= overflow_next + 6'(|overflow_insert);
      overflow_entries <= overflow_entries + 6'(|overflow_insert) - 6'(|overflow_take);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (|overflow_insert && overflow_next[4:0] == 5'(e)) begin
        overflow_hash[e] <= overflow_group_hash[port_pair];
      end
      if (port_write && port_write_index == 5'(e)) begin
        overflow_counts_held[e] <= port_counts;
      end
    end
  end

  // Pair 0's entry also serves the read-out, which runs after the last
  // lookup and sets it through the pair a cycle ahead
  assign overflow_read = overflow_counts_held[read_index];

  // ------------------------------------------------------------
  // List summary
  // ------------------------------------------------------------
  // Maxima of n0, n1 and n0 + n1 over every count written. A count
  // grows by one a request and n0 + n1 by at most two, so no count
  // passes the maximum of the cycle before by more, and each maximum
  // steps on an equal compare. The sums take a cycle of their own,
  // which delays every candidate alike. Entries taken by carried groups
  // stay in the maxima, which only makes the planner's fast check
  // stricter.
  logic [4:0]       candidate;
  logic [4:0][10:0] candidate_count0;
  logic [4:0][10:0] candidate_count1;
  logic [4:0]       candidate_rise;
  logic [4:0]       summed;
  logic [4:0][11:0] summed_rows;
  logic             overflow_written;
  logic [10:0]      overflow_written_count0;
  logic [10:0]      overflow_written_count1;
  logic             overflow_written_rise;
  logic             overflow_written_continue;
  logic [9:0]       continuing;
  logic [2:0]       continue_rises;
  logic [4:0]       step_count0;
  logic [4:0]       step_count1;
  logic [4:0]       step_rows;
  logic [4:0]       jump_rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_written <= 1'b0;
    end else begin
      overflow_written <= |overflow_write;
    end
  end

  always_ff @(posedge clk) begin
    overflow_written_count0   <= overflow_counts[port_pair][10:0];
    overflow_written_count1   <= overflow_counts[port_pair][21:11];
    overflow_written_rise     <= overflow_rise[port_pair];
    overflow_written_continue <= overflow_counts[port_pair][22];
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      candidate[c]        = written[c/2][c%2];
      candidate_count0[c] = written_count0[c/2][11*(c%2) +: 11];
      candidate_count1[c] = written_count1[c/2][11*(c%2) +: 11];
      candidate_rise[c]   = written_rise[c/2][c%2];
    end
    candidate[4]        = overflow_written;
    candidate_count0[4] = overflow_written_count0;
    candidate_count1[4] = overflow_written_count1;
    candidate_rise[4]   = overflow_written && overflow_written_rise;
    for (int c = 0; c < 5; c++) begin
      step_count0[c] = candidate[c] && 12'(candidate_count0[c]) == 12'(list_max_count0) + 12'd1;
      step_count1[c] = candidate[c] && 12'(candidate_count1[c]) == 12'(list_max_count1) + 12'd1;
      step_rows[c]   = summed[c] && summed_rows[c] == list_max_rows + 12'd1;
      jump_rows[c]   = summed[c] && summed_rows[c] == list_max_rows + 12'd2;
    end
    continue_rises = 3'(candidate_rise[0]) + 3'(candidate_rise[1]) + 3'(candidate_rise[2])
                   + 3'(candidate_rise[3]) + 3'(candidate_rise[4]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || batch_start) begin
      summed <= '0;
    end else begin
      summed <= candidate;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 5; c++) begin
      summed_rows[c] <= 12'(candidate_count0[c]) + 12'(candidate_count1[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || batch_start) begin
      list_max_count0 <= '0;
      list_max_count1 <= '0;
      list_max_rows   <= '0;
      continuing      <= '0;
    end else begin
      list_max_count0 <= list_max_count0 + 11'(|step_count0);
      list_max_count1 <= list_max_count1 + 11'(|step_count1);
      list_max_rows   <= list_max_rows + (|jump_rows ? 12'd2 : 12'(|step_rows));
      continuing      <= continuing + 10'(continue_rises) - 10'(lookup_done && lookup_found && lookup_continue);
    end
  end

  assign list_continuing = continuing != '0;

  // Lookups go one at a time, so at most one pair answers in a cycle.
  // The answer is the way written to its bank's history or the counts
  // that the overflow store's port took.
  logic lookup_pair;
  logic lookup_bank;

  assign lookup_pair = pair_lookup_done[1];
  assign lookup_bank = pair_lookup_bank[lookup_pair];

  always_comb begin
    lookup_done  = |pair_lookup_done;
    lookup_found = pair_lookup_found[lookup_pair];
    if (pair_lookup_overflow[lookup_pair]) begin
      lookup_count0   = overflow_written_count0;
      lookup_count1   = overflow_written_count1;
      lookup_continue = overflow_written_continue;
    end else begin
      lookup_count0   = written_count0[lookup_pair][11*lookup_bank +: 11];
      lookup_count1   = written_count1[lookup_pair][11*lookup_bank +: 11];
      lookup_continue = written_continue[lookup_pair][lookup_bank];
    end
  end

  logic [8:0] pair_sum0;
  logic [8:0] pair_sum1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_sum0 <= '0;
      pair_sum1 <= '0;
      list_size <= '0;
    end else begin
      pair_sum0 <= 9'(pair_entries[0][7:0]) + 9'(pair_entries[0][15:8]);
      pair_sum1 <= 9'(pair_entries[1][7:0]) + 9'(pair_entries[1][15:8]);
      list_size <= 10'(pair_sum0) + 10'(pair_sum1) + 10'(overflow_entries);
    end
  end

  // ------------------------------------------------------------
  // Read-out
  // ------------------------------------------------------------
  logic [3:0]   readout_ren;
  logic [23:0]  readout_raddr;
  logic [255:0] bank_rdata;
  logic [511:0] way_valid;

  // Physical bank b belongs to pair b % 2 as its bank b / 2
  assign way_valid = {pair_way_valid[1][255:128], pair_way_valid[0][255:128],
                      pair_way_valid[1][127:0], pair_way_valid[0][127:0]};

  counter_readout u_readout (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (read_start),
    .fast             (read_fast),
    .round            (read_round),
    .advance          (read_ready),
    .finished         (read_end),
    .way_valid        (way_valid),
    .bank_entries     ({pair_entries[1][15:8], pair_entries[0][15:8], pair_entries[1][7:0], pair_entries[0][7:0]}),
    .overflow_entries (overflow_entries),
    .overflow_valid   (overflow_valid),
    .overflow_reading (overflow_reading),
    .overflow_index   (readout_overflow_index),
    .overflow_hash    (overflow_hash[read_index]),
    .overflow_counts  (overflow_read),
    .bank_ren         (readout_ren),
    .bank_raddr       (readout_raddr),
    .bank_rdata       (bank_rdata),
    .entry_valid      (read_valid),
    .entry_group      (read_group),
    .entry_count0     (read_count0),
    .entry_count1     (read_count1),
    .entry_continue   (read_continue),
    .entry_index      (read_entry)
  );

  // ------------------------------------------------------------
  // Register files
  // ------------------------------------------------------------
  // A settled entry is cleared whole, so later rounds pass it by for its
  // zero counts. Nothing reads its tag after the lookups.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam int P = b % 2;
    localparam int K = b / 2;

    logic        settle;
    logic        ren;
    logic [5:0]  raddr;
    logic        wen;
    logic [5:0]  waddr;
    logic [63:0] wdata;
    logic [63:0] wmask;

    assign settle = read_settle && !read_settle_entry[9] && read_settle_entry[8:7] == 2'(b);
    assign ren    = pair_ren[P][K] || readout_ren[b];
    assign raddr  = readout_ren[b] ? readout_raddr[6*b +: 6] : pair_raddr[P][6*K +: 6];
    assign wen    = pair_wen[P][K] || settle;
    assign waddr  = settle ? read_settle_entry[6:1] : pair_waddr[P][6*K +: 6];
    assign wdata  = settle ? 64'd0 : pair_wdata[P][64*K +: 64];
    assign wmask  = settle ? {{32{read_settle_entry[0]}}, {32{!read_settle_entry[0]}}}
                           : pair_wmask[P][64*K +: 64];

    regfile_64x64 u_bank (
      .clk        (clk),
      .ren        (ren),
      .raddr      (raddr),
      .rdata      (bank_rdata[64*b +: 64]),
      .wen        (wen),
      .waddr      (waddr),
      .wdata      (wdata),
      .wmask      (wmask),
      .bist_mode  (bist_mode),
      .bist_ren   (bist_ren[b]),
      .bist_raddr (bist_raddr[6*b +: 6]),
      .bist_wen   (bist_wen[b]),
      .bist_waddr (bist_waddr[6*b +: 6]),
      .bist_wdata (bist_wdata[64*b +: 64])
    );

    assign pair_rdata[P][64*K +: 64] = bank_rdata[64*b +: 64];
  end

  assign bist_rdata = bank_rdata;

endmodule
