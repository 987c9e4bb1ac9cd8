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
  // carried group takes the place of slot 0 after pass one.
  logic        take_beat;
  logic [1:0]  present;
  logic        same_group;
  logic        older_valid;
  logic        younger_valid;
  logic [26:0] older_request;
  logic [26:0] younger_request;
  logic        older_pair;
  logic        younger_pair;
  logic [6:0]  order;

  assign take_beat  = count_valid && count_ready;
  assign present    = take_beat ? count_present : 2'b00;
  assign same_group = count_present == 2'b11 && count_group0 == count_group1;

  always_comb begin
    older_valid     = 1'b0;
    younger_valid   = 1'b0;
    older_request   = '0;
    younger_request = '0;
    if (lookup_valid) begin
      older_valid   = 1'b1;
      older_request = {lookup_group, 4'b0001, order};
    end else if (present[0]) begin
      older_valid   = 1'b1;
      older_request = {count_group0, 1'b1, same_group,
                       count_continue[0] || (same_group && count_continue[1]), 1'b0, order};
      if (present[1] && !same_group) begin
        younger_valid   = 1'b1;
        younger_request = {count_group1, 2'b01, count_continue[1], 1'b0, 7'(order + 7'd1)};
      end
    end else if (present[1]) begin
      older_valid   = 1'b1;
      older_request = {count_group1, 2'b01, count_continue[1], 1'b0, order};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order <= '0;
    end else begin
      order <= order + 7'(older_valid) + 7'(younger_valid);
    end
  end

  // The pair is h[0] = g[0] ^ g[8]
  assign older_pair   = older_request[11] ^ older_request[19];
  assign younger_pair = younger_request[11] ^ younger_request[19];

  // ------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------
  // The requests of a beat are registered before they reach the queues.
  // The port takes a beat while both queues have room for it and for
  // the requests in the register.
  logic [1:0][1:0]  push_count;
  logic [1:0][26:0] push_first;
  logic [1:0][26:0] push_second;
  logic [1:0][4:0]  queue_free;
  logic [1:0]       pair_room;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_room[p] = queue_free[p] >= 5'd2 + 5'(push_count[p]);
    end
  end

  assign count_ready = &pair_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_count  <= '0;
      push_first  <= '0;
      push_second <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        logic older_here;
        logic younger_here;
        older_here     = older_valid && older_pair == 1'(p);
        younger_here   = younger_valid && younger_pair == 1'(p);
        push_count[p]  <= 2'(older_here) + 2'(younger_here);
        push_first[p]  <= older_here ? older_request : younger_request;
        push_second[p] <= younger_request;
      end
    end
  end

  // ------------------------------------------------------------
  // Bank pairs 0/2 and 1/3
  // ------------------------------------------------------------
  logic [1:0]        pair_idle;
  logic [1:0]        head_valid;
  logic [1:0][6:0]   head_order;
  logic [1:0]        overflow_insert;
  logic [1:0]        overflow_update;
  logic [1:0]        overflow_take;
  logic [1:0][4:0]   overflow_index;
  logic [1:0][38:0]  overflow_entry;
  logic [1:0][1:0]   pair_ren;
  logic [1:0][11:0]  pair_raddr;
  logic [1:0][127:0] pair_rdata;
  logic [1:0][1:0]   pair_wen;
  logic [1:0][11:0]  pair_waddr;
  logic [1:0][127:0] pair_wdata;
  logic [1:0][127:0] pair_wmask;
  logic [1:0][255:0] pair_way_valid;
  logic [1:0][15:0]  pair_entries;
  logic [1:0]        pair_lost;
  logic [1:0][2:0]   pair_lost_rows;
  logic [1:0][1:0]   update_valid;
  logic [1:0][21:0]  update_count0;
  logic [1:0][21:0]  update_count1;
  logic [1:0][1:0]   update_continue;
  logic [1:0]        pair_lookup_done;
  logic [1:0]        pair_lookup_found;
  logic [1:0][10:0]  pair_lookup_count0;
  logic [1:0][10:0]  pair_lookup_count1;
  logic [1:0]        pair_lookup_continue;

  logic [31:0]       overflow_valid;
  logic [511:0]      overflow_group;
  logic [351:0]      overflow_count0;
  logic [351:0]      overflow_count1;
  logic [31:0]       overflow_continue;
  logic              overflow_full;
  logic [4:0]        overflow_free;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    counter_pair u_pair (
      .clk               (clk),
      .rst_n             (rst_n),
      .batch_start       (batch_start),
      .push_count        (push_count[p]),
      .push_request0     (push_first[p]),
      .push_request1     (push_second[p]),
      .queue_free        (queue_free[p]),
      .pair_idle         (pair_idle[p]),
      .head_valid        (head_valid[p]),
      .head_order        (head_order[p]),
      .other_valid       (head_valid[1-p]),
      .other_order       (head_order[1-p]),
      .overflow_valid    (overflow_valid),
      .overflow_group    (overflow_group),
      .overflow_count0   (overflow_count0),
      .overflow_count1   (overflow_count1),
      .overflow_continue (overflow_continue),
      .overflow_full     (overflow_full),
      .overflow_insert   (overflow_insert[p]),
      .overflow_update   (overflow_update[p]),
      .overflow_take     (overflow_take[p]),
      .overflow_index    (overflow_index[p]),
      .overflow_entry    (overflow_entry[p]),
      .bank_ren          (pair_ren[p]),
      .bank_raddr        (pair_raddr[p]),
      .bank_rdata        (pair_rdata[p]),
      .bank_wen          (pair_wen[p]),
      .bank_waddr        (pair_waddr[p]),
      .bank_wdata        (pair_wdata[p]),
      .bank_wmask        (pair_wmask[p]),
      .way_valid         (pair_way_valid[p]),
      .bank_entries      (pair_entries[p]),
      .lost              (pair_lost[p]),
      .lost_rows         (pair_lost_rows[p]),
      .update_valid      (update_valid[p]),
      .update_count0     (update_count0[p]),
      .update_count1     (update_count1[p]),
      .update_continue   (update_continue[p]),
      .lookup_done       (pair_lookup_done[p]),
      .lookup_found      (pair_lookup_found[p]),
      .lookup_count0     (pair_lookup_count0[p]),
      .lookup_count1     (pair_lookup_count1[p]),
      .lookup_continue   (pair_lookup_continue[p])
    );
  end

  assign counter_idle = &pair_idle && push_count == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_lost      <= 1'b0;
      counter_lost_rows <= '0;
    end else begin
      counter_lost      <= |pair_lost;
      counter_lost_rows <= 4'(pair_lost_rows[0]) + 4'(pair_lost_rows[1]);
    end
  end

  // Lookups go one at a time, so at most one pair answers in a cycle
  always_comb begin
    lookup_done     = |pair_lookup_done;
    lookup_found    = pair_lookup_done[1] ? pair_lookup_found[1] : pair_lookup_found[0];
    lookup_count0   = pair_lookup_done[1] ? pair_lookup_count0[1] : pair_lookup_count0[0];
    lookup_count1   = pair_lookup_done[1] ? pair_lookup_count1[1] : pair_lookup_count1[0];
    lookup_continue = pair_lookup_done[1] ? pair_lookup_continue[1] : pair_lookup_continue[0];
  end

  // ------------------------------------------------------------
  // Overflow store
  // ------------------------------------------------------------
  // Entry: [15:0] group, [26:16] n0, [37:27] n1, [38] continue
  logic [5:0] overflow_entries;
  logic       settle_overflow;
  logic [4:0] settle_entry;

  assign settle_overflow = read_settle && read_settle_entry[9];
  assign settle_entry    = read_settle_entry[4:0];

  always_comb begin
    overflow_full = &overflow_valid;
    overflow_free = '0;
    for (int e = 31; e >= 0; e--) begin
      if (!overflow_valid[e]) begin
        overflow_free = 5'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || batch_start) begin
      overflow_valid    <= '0;
      overflow_group    <= '0;
      overflow_count0   <= '0;
      overflow_count1   <= '0;
      overflow_continue <= '0;
      overflow_entries  <= '0;
    end else begin
      // One insert a cycle at most: overflow entries go in arrival order
      for (int p = 0; p < 2; p++) begin
        if (overflow_insert[p]) begin
          overflow_valid[overflow_free]           <= 1'b1;
          overflow_group[16*overflow_free +: 16]  <= overflow_entry[p][15:0];
          overflow_count0[11*overflow_free +: 11] <= overflow_entry[p][26:16];
          overflow_count1[11*overflow_free +: 11] <= overflow_entry[p][37:27];
          overflow_continue[overflow_free]        <= overflow_entry[p][38];
        end
        if (overflow_update[p]) begin
          overflow_count0[11*overflow_index[p] +: 11] <= overflow_entry[p][26:16];
          overflow_count1[11*overflow_index[p] +: 11] <= overflow_entry[p][37:27];
          overflow_continue[overflow_index[p]]        <= overflow_entry[p][38];
        end
        if (overflow_take[p]) begin
          overflow_valid[overflow_index[p]] <= 1'b0;
        end
      end
      if (settle_overflow) begin
        overflow_count0[11*settle_entry +: 11] <= '0;
        overflow_count1[11*settle_entry +: 11] <= '0;
      end
      overflow_entries <= overflow_entries + 6'(|overflow_insert) - 6'(overflow_take[0]) - 6'(overflow_take[1]);
    end
  end

  // ------------------------------------------------------------
  // List summary
  // ------------------------------------------------------------
  // Running maxima of n0, n1 and n0 + n1 over every count, which are
  // the maxima over the entries because counts only grow. Entries taken
  // by carried groups stay in them, which only makes the planner's fast
  // check stricter.
  logic [3:0][10:0] candidate_count0;
  logic [3:0][10:0] candidate_count1;
  logic [3:0][11:0] candidate_rows;
  logic [1:0][10:0] pair_max_count0;
  logic [1:0][10:0] pair_max_count1;
  logic [1:0][11:0] pair_max_rows;
  logic [9:0]       continuing;
  logic [2:0]       continue_rises;

  always_ff @(posedge clk) begin
    if (!rst_n || batch_start) begin
      candidate_count0 <= '0;
      candidate_count1 <= '0;
      candidate_rows   <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        candidate_count0[c] <= update_valid[c/2][c%2] ? update_count0[c/2][11*(c%2) +: 11] : '0;
        candidate_count1[c] <= update_valid[c/2][c%2] ? update_count1[c/2][11*(c%2) +: 11] : '0;
        candidate_rows[c]   <= update_valid[c/2][c%2] ? 12'(update_count0[c/2][11*(c%2) +: 11])
                                                      + 12'(update_count1[c/2][11*(c%2) +: 11]) : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || batch_start) begin
      pair_max_count0 <= '0;
      pair_max_count1 <= '0;
      pair_max_rows   <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        pair_max_count0[p] <= candidate_count0[2*p] > candidate_count0[2*p+1] ? candidate_count0[2*p]
                                                                               : candidate_count0[2*p+1];
        pair_max_count1[p] <= candidate_count1[2*p] > candidate_count1[2*p+1] ? candidate_count1[2*p]
                                                                               : candidate_count1[2*p+1];
        pair_max_rows[p]   <= candidate_rows[2*p] > candidate_rows[2*p+1] ? candidate_rows[2*p]
                                                                           : candidate_rows[2*p+1];
      end
    end
  end

  function automatic logic [11:0] max3(input logic [11:0] a, input logic [11:0] b, input logic [11:0] c);
    logic a_b;
    logic a_c;
    logic b_c;
    a_b = a >= b;
    a_c = a >= c;
    b_c = b >= c;
    if (a_b && a_c) begin
      max3 = a;
    end else if (!a_b && b_c) begin
      max3 = b;
    end else begin
      max3 = c;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || batch_start) begin
      list_max_count0 <= '0;
      list_max_count1 <= '0;
      list_max_rows   <= '0;
    end else begin
      list_max_count0 <= 11'(max3(12'(list_max_count0), 12'(pair_max_count0[0]), 12'(pair_max_count0[1])));
      list_max_count1 <= 11'(max3(12'(list_max_count1), 12'(pair_max_count1[0]), 12'(pair_max_count1[1])));
      list_max_rows   <= max3(list_max_rows, pair_max_rows[0], pair_max_rows[1]);
    end
  end

  // Continuing entries still in the list
  assign continue_rises = 3'(update_continue[0][0]) + 3'(update_continue[0][1])
                        + 3'(update_continue[1][0]) + 3'(update_continue[1][1]);

  always_ff @(posedge clk) begin
    if (!rst_n || batch_start) begin
      continuing <= '0;
    end else begin
      continuing <= continuing + 10'(continue_rises) - 10'(lookup_done && lookup_found && lookup_continue);
    end
  end

  assign list_continuing = continuing != '0;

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
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (read_start),
    .fast              (read_fast),
    .round             (read_round),
    .advance           (read_ready),
    .finished          (read_end),
    .way_valid         (way_valid),
    .bank_entries      ({pair_entries[1][15:8], pair_entries[0][15:8], pair_entries[1][7:0], pair_entries[0][7:0]}),
    .overflow_entries  (overflow_entries),
    .overflow_valid    (overflow_valid),
    .overflow_group    (overflow_group),
    .overflow_count0   (overflow_count0),
    .overflow_count1   (overflow_count1),
    .overflow_continue (overflow_continue),
    .bank_ren          (readout_ren),
    .bank_raddr        (readout_raddr),
    .bank_rdata        (bank_rdata),
    .entry_valid       (read_valid),
    .entry_group       (read_group),
    .entry_count0      (read_count0),
    .entry_count1      (read_count1),
    .entry_continue    (read_continue),
    .entry_index       (read_entry)
  );

  // ------------------------------------------------------------
  // Register files
  // ------------------------------------------------------------
  // A settled entry has its counts cleared, so later rounds pass it by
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
    assign wmask  = settle ? (read_settle_entry[0] ? 64'h3FFF_FF00_0000_0000 : 64'h0000_0000_3FFF_FF00)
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
