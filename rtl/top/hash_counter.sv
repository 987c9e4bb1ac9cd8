// ==============================================================
// hash_counter.sv
// Pass-one group counts, one bank pair a beat slot
// ==============================================================

module hash_counter #(
  parameter int ENTRIES = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         batch_start,
  input  logic         pass_one_end,

  // Pass-one rows
  input  logic         count_valid,
  output logic         count_ready,
  input  logic [1:0]   count_present,
  input  logic [15:0]  count_group0,
  input  logic [15:0]  count_group1,
  input  logic [1:0]   count_continue,
  output logic         counter_idle,

  // Rows without a place
  output logic         counter_lost,
  output logic [3:0]   counter_lost_rows,

  // Carried-group lookup
  input  logic         lookup_valid,
  input  logic [15:0]  lookup_group,
  output logic         lookup_done,
  output logic         lookup_found,
  output logic [10:0]  lookup_count0,
  output logic [10:0]  lookup_count1,
  output logic         lookup_continue,

  // List read-out, one entry slot a lane
  input  logic         read_start,
  input  logic         read_fast,
  input  logic [1:0]   read_round,
  output logic [3:0]   read_valid,
  input  logic         read_ready,
  output logic [63:0]  read_group,
  output logic [43:0]  read_count0,
  output logic [43:0]  read_count1,
  output logic [3:0]   read_continue,
  output logic [43:0]  read_entry,
  output logic         read_end,
  input  logic [3:0]   read_settle,
  input  logic [43:0]  read_settle_entry,

  // MBIST access to the four banks
  input  logic         bist_mode,
  input  logic [3:0]   bist_ren,
  input  logic [23:0]  bist_raddr,
  input  logic [3:0]   bist_wen,
  input  logic [23:0]  bist_waddr,
  input  logic [255:0] bist_wdata,
  output logic [255:0] bist_rdata
);

  localparam int INDEX     = $clog2(ENTRIES);
  localparam int QUADS     = (ENTRIES + 3) / 4;
  localparam int QUAD_BITS = $clog2(QUADS + 1);

  localparam logic [1:0] KIND_ROW     = 2'd0;
  localparam logic [1:0] KIND_MIGRATE = 2'd1;
  localparam logic [1:0] KIND_LOOKUP  = 2'd2;
  localparam logic [1:0] KIND_WALK    = 2'd3;

  // Each slot takes its row in the cycle it arrives
  assign count_ready = 1'b1;

  // ------------------------------------------------------------
  // Overflow store
  // ------------------------------------------------------------
  // Entries are given from 0 up and freed only by the next batch, so
  // the lowest free entry is the count of entries given. store_has
  // marks the slots that have counted in an entry, and store_settled an
  // entry whose counts a settle has cleared.
  logic [ENTRIES-1:0]       store_valid;
  logic [ENTRIES-1:0][1:0]  store_has;
  logic [ENTRIES-1:0]       store_settled;
  logic [ENTRIES-1:0][15:0] store_group;
  logic [ENTRIES-1:0][10:0] store_count0;
  logic [ENTRIES-1:0][10:0] store_count1;
  logic [ENTRIES-1:0]       store_continue;
  logic [INDEX:0]           store_used;
  logic [ENTRIES-1:0][22:0] store_counts;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      store_counts[e] = {store_continue[e], store_count1[e], store_count0[e]};
    end
  end

  // ------------------------------------------------------------
  // Issue
  // ------------------------------------------------------------
  // Rows in pass one, then moves into the overflow store, then lookups
  // of carried groups and bucket reads for the list
  logic                        migrate_issue;
  logic [1:0]                  migrate_zero;
  logic [15:0]                 migrate_group;
  logic [INDEX-1:0]            migrate_entry;
  logic                        walk_issue;
  logic [5:0]                  walk_bucket;
  logic                        same_group;

  logic [1:0]                  issue_valid;
  logic [1:0][1:0]             issue_kind;
  logic [1:0][15:0]            issue_group;
  logic [1:0]                  issue_continue;

  assign same_group = count_present == 2'b11 && count_group0 == count_group1;

  always_comb begin
    issue_valid    = {2{count_valid}} & count_present;
    issue_kind     = {KIND_ROW, KIND_ROW};
    issue_group    = {count_group1, count_group0};
    issue_continue = count_continue;
    if (lookup_valid) begin
      issue_valid = 2'b11;
      issue_kind  = {KIND_LOOKUP, KIND_LOOKUP};
      issue_group = {lookup_group, lookup_group};
    end else if (migrate_issue) begin
      issue_valid = migrate_zero;
      issue_kind  = {KIND_MIGRATE, KIND_MIGRATE};
      issue_group = {migrate_group, migrate_group};
    end else if (walk_issue) begin
      issue_valid = 2'b11;
      issue_kind  = {KIND_WALK, KIND_WALK};
    end
  end

  // ------------------------------------------------------------
  // Slot pipelines
  // ------------------------------------------------------------
  logic [1:0]                  slot_busy;
  logic [1:0][1:0]             slot_ren;
  logic [1:0][5:0]             slot_raddr;
  logic [3:0][63:0]            bank_rdata;
  logic [1:0][1:0]             slot_wen;
  logic [1:0][5:0]             slot_waddr;
  logic [1:0][63:0]            slot_wdata;
  logic [1:0][63:0]            slot_wmask;
  logic [1:0]                  entry_write;
  logic [1:0][INDEX-1:0]       entry_index;
  logic [1:0][10:0]            entry_value;
  logic [1:0]                  entry_alloc;
  logic [1:0][15:0]            entry_group;
  logic [1:0]                  entry_continue;
  logic [1:0]                  entry_take;
  logic [1:0]                  count_row;
  logic [1:0][15:0]            count_group;
  logic [1:0]                  alloc_now;
  logic [1:0][INDEX-1:0]       alloc_index;
  logic [1:0]                  last_alloc;
  logic [1:0][INDEX-1:0]       last_alloc_index;
  logic [1:0]                  lost;
  logic [1:0]                  lookup_answer;
  logic [1:0]                  lookup_way;
  logic [1:0][10:0]            lookup_count;
  logic [1:0]                  lookup_carry_on;
  logic [1:0]                  lookup_entry;
  logic [1:0][22:0]            lookup_entry_counts;
  logic [1:0]                  merge_walk;
  logic [1:0][5:0]             merge_valid_bits;
  logic [1:0][5:0]             merge_continue_bits;
  logic [1:0][5:0]             peek_valid_bits;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    counter_slot #(
      .SLOT    (s),
      .ENTRIES (ENTRIES),
      .INDEX   (INDEX)
    ) u_slot (
      .clk                    (clk),
      .rst_n                  (rst_n),
      .batch_start            (batch_start),
      .issue_valid            (issue_valid[s]),
      .issue_kind             (issue_kind[s]),
      .issue_group            (issue_group[s]),
      .issue_bucket           (walk_bucket),
      .issue_continue         (issue_continue[s]),
      .issue_entry            (migrate_entry),
      .issue_pair             (same_group),
      .slot_busy              (slot_busy[s]),
      .bank_ren               (slot_ren[s]),
      .bank_raddr             (slot_raddr[s]),
      .bank_rdata             ({bank_rdata[2*s+1], bank_rdata[2*s]}),
      .bank_wen               (slot_wen[s]),
      .bank_waddr             (slot_waddr[s]),
      .bank_wdata             (slot_wdata[s]),
      .bank_wmask             (slot_wmask[s]),
      .overflow_valid         (store_valid),
      .overflow_group         (store_group),
      .overflow_counts        (store_counts),
      .overflow_used          (store_used),
      .alloc_before           (s == 1 && alloc_now[0]),
      .entry_write            (entry_write[s]),
      .entry_index            (entry_index[s]),
      .entry_value            (entry_value[s]),
      .entry_alloc            (entry_alloc[s]),
      .entry_group            (entry_group[s]),
      .entry_continue         (entry_continue[s]),
      .entry_take             (entry_take[s]),
      .count_row              (count_row[s]),
      .count_group            (count_group[s]),
      .alloc_now              (alloc_now[s]),
      .alloc_index            (alloc_index[s]),
      .last_alloc             (last_alloc[s]),
      .last_alloc_index       (last_alloc_index[s]),
      .other_count_row        (count_row[1-s]),
      .other_count_group      (count_group[1-s]),
      .other_alloc_now        (alloc_now[1-s]),
      .other_alloc_index      (alloc_index[1-s]),
      .other_last_alloc       (last_alloc[1-s]),
      .other_last_alloc_index (last_alloc_index[1-s]),
      .other_lookup_way       (lookup_way[1-s]),
      .lost                   (lost[s]),
      .lookup_answer          (lookup_answer[s]),
      .lookup_way             (lookup_way[s]),
      .lookup_count           (lookup_count[s]),
      .lookup_carry_on        (lookup_carry_on[s]),
      .lookup_entry           (lookup_entry[s]),
      .lookup_entry_counts    (lookup_entry_counts[s]),
      .merge_walk             (merge_walk[s]),
      .merge_valid_bits       (merge_valid_bits[s]),
      .merge_continue_bits    (merge_continue_bits[s]),
      .peek_bucket            (walk_bucket),
      .peek_valid_bits        (peek_valid_bits[s])
    );
  end

  // ------------------------------------------------------------
  // Overflow store writes
  // ------------------------------------------------------------
  // Each slot writes its own count field. An entry made by one slot
  // starts with the other field at zero, unless the other slot counts
  // in it in the same cycle. A settle clears both counts, from a
  // carried lookup or from up to four planner decisions.
  logic [ENTRIES-1:0] settle_entry;

  always_comb begin
    settle_entry = '0;
    if (entry_take[0]) begin
      settle_entry[entry_index[0]] = 1'b1;
    end
    for (int l = 0; l < 4; l++) begin
      if (read_settle[l] && read_settle_entry[11*l + 10]) begin
        settle_entry[read_settle_entry[11*l +: INDEX]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || batch_start) begin
      store_valid   <= '0;
      store_has     <= '0;
      store_settled <= '0;
      store_used    <= '0;
    end else begin
      store_settled <= store_settled | settle_entry;
      for (int s = 0; s < 2; s++) begin
        if (entry_alloc[s]) begin
          store_valid[entry_index[s]] <= 1'b1;
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        for (int s = 0; s < 2; s++) begin
          if (entry_write[s] && entry_index[s] == INDEX'(e)) begin
            store_has[e][s] <= 1'b1;
          end
        end
      end
      store_used <= store_used + (INDEX+1)'(entry_alloc[0]) + (INDEX+1)'(entry_alloc[1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [1:0] here;
      logic [1:0] made;
      logic [1:0] carry_on;
      for (int s = 0; s < 2; s++) begin
        here[s]     = entry_write[s] && entry_index[s] == INDEX'(e);
        made[s]     = here[s] && entry_alloc[s];
        carry_on[s] = here[s] && entry_continue[s];
      end
      if (made[0]) begin
        store_group[e] <= entry_group[0];
      end
      if (made[1]) begin
        store_group[e] <= entry_group[1];
      end
      if (here[0]) begin
        store_count0[e] <= entry_value[0];
      end else if (made[1] || settle_entry[e]) begin
        store_count0[e] <= '0;
      end
      if (here[1]) begin
        store_count1[e] <= entry_value[1];
      end else if (made[0] || settle_entry[e]) begin
        store_count1[e] <= '0;
      end
      if (|made) begin
        store_continue[e] <= |carry_on;
      end else if (|carry_on) begin
        store_continue[e] <= 1'b1;
      end
    end
  end

  // Four entries at a time for the read-out
  logic [QUAD_BITS-1:0] quad_index;
  logic [3:0]           quad_valid;
  logic [3:0]           quad_settled;
  logic [63:0]          quad_group;
  logic [91:0]          quad_counts;

  always_comb begin
    quad_valid   = '0;
    quad_settled = '0;
    quad_group   = '0;
    quad_counts = '0;
    for (int q = 0; q < QUADS; q++) begin
      if (quad_index == QUAD_BITS'(q)) begin
        for (int c = 0; c < 4; c++) begin
          if (4*q + c < ENTRIES) begin
            quad_valid[c]           = store_valid[4*q + c];
            quad_settled[c]         = store_settled[4*q + c];
            quad_group[16*c +: 16]  = store_group[4*q + c];
            quad_counts[23*c +: 23] = store_counts[4*q + c];
          end
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Merge of split groups
  // ------------------------------------------------------------
  // Once the last row is counted, every entry that only one slot has
  // counted in looks for the group's way in the other slot, lowest
  // entry first, one a cycle. The entry is picked two cycles ahead of
  // its issue, and its group one cycle ahead.
  logic                     merge_pending;
  logic [ENTRIES-1:0]       visit_flags;
  logic [ENTRIES-1:0]       visit_next;
  logic                     visit_picked;
  logic [ENTRIES-1:0]       visit_pick;
  logic                     visit_valid;
  logic [INDEX-1:0]         visit_entry;
  logic [15:0]              visit_group;
  logic [1:0]               visit_zero;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      visit_next[e] = visit_flags[e] && !taken;
      taken         = taken || visit_flags[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || batch_start) begin
      merge_pending <= 1'b0;
      visit_flags   <= '0;
      visit_picked  <= 1'b0;
      visit_valid   <= 1'b0;
    end else begin
      if (pass_one_end) begin
        merge_pending <= 1'b1;
      end else if (merge_pending && !(|slot_busy)) begin
        merge_pending <= 1'b0;
        for (int e = 0; e < ENTRIES; e++) begin
          visit_flags[e] <= store_valid[e] && store_has[e] != 2'b11;
        end
      end else begin
        visit_flags <= visit_flags & ~visit_next;
      end
      visit_picked <= |visit_next;
      visit_valid  <= visit_picked;
    end
  end

  always_ff @(posedge clk) begin
    visit_pick <= visit_next;
  end

  always_ff @(posedge clk) begin
    logic [INDEX-1:0] index;
    logic [15:0]      group;
    logic [1:0]       zero;
    index = '0;
    group = '0;
    zero  = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (visit_pick[e]) begin
        index = index | INDEX'(e);
        group = group | store_group[e];
        zero  = zero | ~store_has[e];
      end
    end
    visit_entry <= index;
    visit_group <= group;
    visit_zero  <= zero;
  end

  assign migrate_issue = visit_valid;
  assign migrate_entry = visit_entry;
  assign migrate_group = visit_group;
  assign migrate_zero  = visit_zero;

  assign counter_idle = !merge_pending && visit_flags == '0 && !visit_picked && !visit_valid && !(|slot_busy);

  // ------------------------------------------------------------
  // Lookup answers
  // ------------------------------------------------------------
  // After the moves a group is wholly in the store or wholly in ways.
  // Both slots answer a lookup in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_done <= 1'b0;
    end else begin
      lookup_done <= lookup_answer[0];
    end
  end

  always_ff @(posedge clk) begin
    lookup_found <= lookup_way[0] || lookup_way[1] || lookup_entry[0];
    if (lookup_entry[0]) begin
      lookup_count0   <= lookup_entry_counts[0][10:0];
      lookup_count1   <= lookup_entry_counts[0][21:11];
      lookup_continue <= lookup_entry_counts[0][22];
    end else begin
      lookup_count0   <= lookup_way[0] ? lookup_count[0] : 11'd0;
      lookup_count1   <= lookup_way[1] ? lookup_count[1] : 11'd0;
      lookup_continue <= (lookup_way[0] && lookup_carry_on[0]) || (lookup_way[1] && lookup_carry_on[1]);
    end
  end

  // ------------------------------------------------------------
  // Lost rows
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_lost      <= 1'b0;
      counter_lost_rows <= '0;
    end else begin
      counter_lost      <= |lost;
      counter_lost_rows <= 4'(lost[0]) + 4'(lost[1]);
    end
  end

  // ------------------------------------------------------------
  // Read-out
  // ------------------------------------------------------------
  logic [255:0] merge_rdata;

  assign merge_rdata = bank_rdata;

  counter_readout #(
    .ENTRIES   (ENTRIES),
    .INDEX     (INDEX),
    .QUAD_BITS (QUAD_BITS)
  ) u_readout (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (read_start),
    .fast           (read_fast),
    .round          (read_round),
    .advance        (read_ready),
    .finished       (read_end),
    .walk_issue     (walk_issue),
    .walk_bucket    (walk_bucket),
    .peek_valid     ({peek_valid_bits[1], peek_valid_bits[0]}),
    .merge_walk     (merge_walk[0]),
    .merge_rdata    (merge_rdata),
    .merge_valid    ({merge_valid_bits[1], merge_valid_bits[0]}),
    .merge_continue ({merge_continue_bits[1], merge_continue_bits[0]}),
    .overflow_used  (store_used),
    .quad_index     (quad_index),
    .quad_valid     (quad_valid),
    .quad_settled   (quad_settled),
    .quad_group     (quad_group),
    .quad_counts    (quad_counts),
    .entry_valid    (read_valid),
    .entry_group    (read_group),
    .entry_count0   (read_count0),
    .entry_count1   (read_count1),
    .entry_continue (read_continue),
    .entry_handle   (read_entry)
  );

  // ------------------------------------------------------------
  // Register files
  // ------------------------------------------------------------
  // Bank 2s + m is macro m of slot s. A settle clears the count of the
  // way that heads a planned entry, which later rounds then pass by. The
  // tag stays, so that the join finds the same pairs. The settles of one
  // cycle come from one bucket, so each bank takes them as one masked
  // write.
  logic [3:0]       settle_bank;
  logic [5:0]       settle_bucket;
  logic [3:0][63:0] settle_mask;

  always_comb begin
    settle_bank   = '0;
    settle_bucket = '0;
    settle_mask   = '0;
    for (int l = 0; l < 4; l++) begin
      logic [10:0] handle;
      handle = read_settle_entry[11*l +: 11];
      if (read_settle[l] && !handle[10]) begin
        settle_bank[handle[9:8]]  = 1'b1;
        settle_bucket             = settle_bucket | handle[7:2];
        settle_mask[handle[9:8]]  = settle_mask[handle[9:8]] | (64'(11'h7FF) << (21*handle[1:0] + 10));
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam int S = b / 2;
    localparam int M = b % 2;

    logic        wen;
    logic [5:0]  waddr;
    logic [63:0] wdata;
    logic [63:0] wmask;

    always_comb begin
      wen   = slot_wen[S][M] || settle_bank[b];
      waddr = slot_waddr[S];
      wdata = slot_wdata[S];
      wmask = slot_wmask[S];
      if (settle_bank[b]) begin
        waddr = settle_bucket;
        wdata = '0;
        wmask = settle_mask[b];
      end
    end

    regfile_64x64 u_bank (
      .clk        (clk),
      .ren        (slot_ren[S][M]),
      .raddr      (slot_raddr[S]),
      .rdata      (bank_rdata[b]),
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
  end

  assign bist_rdata = bank_rdata;

endmodule
