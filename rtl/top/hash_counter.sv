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
  output logic [10:0]  read_entry,
  output logic         read_beyond,
  output logic         read_end,
  input  logic         read_settle,
  input  logic [10:0]  read_settle_entry,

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
  // Entry: valid, group, n0, n1, continue. Entries are given from 0 up
  // and freed only by the next batch, so the lowest free entry is the
  // count of entries given.
  logic [ENTRIES-1:0]       store_valid;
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
  logic                        migrating;
  logic                        migrate_issue;
  logic [1:0]                  migrate_zero;
  logic [15:0]                 migrate_group;
  logic [INDEX:0]              migrate_entry;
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
  logic [1:0]                  counted;
  logic [1:0][10:0]            counted_value;
  logic [1:0]                  counted_continue;
  logic [1:0]                  lost;
  logic [1:0]                  way_insert;
  logic [1:0]                  way_remove;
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
      .issue_entry            (migrate_entry[INDEX-1:0]),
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
      .counted                (counted[s]),
      .counted_value          (counted_value[s]),
      .counted_continue       (counted_continue[s]),
      .lost                   (lost[s]),
      .way_insert             (way_insert[s]),
      .way_remove             (way_remove[s]),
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
  // in it in the same cycle. A settle clears both counts.
  logic settle_overflow;

  assign settle_overflow = read_settle && read_settle_entry[10];

  always_ff @(posedge clk) begin
    if (!rst_n || batch_start) begin
      store_valid <= '0;
      store_used  <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (entry_alloc[s]) begin
          store_valid[entry_index[s]] <= 1'b1;
        end
      end
      if (entry_take[0]) begin
        store_valid[entry_index[0]] <= 1'b0;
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
      end else if (made[1] || (settle_overflow && read_settle_entry[INDEX-1:0] == INDEX'(e))) begin
        store_count0[e] <= '0;
      end
      if (here[1]) begin
        store_count1[e] <= entry_value[1];
      end else if (made[0] || (settle_overflow && read_settle_entry[INDEX-1:0] == INDEX'(e))) begin
        store_count1[e] <= '0;
      end
      if (|made) begin
        store_continue[e] <= |carry_on;
      end else if (|carry_on) begin
        store_continue[e] <= 1'b1;
      end
    end
  end

  // Four entries at a time, for the moves and the read-out
  logic [QUAD_BITS-1:0] quad_index;
  logic [QUAD_BITS-1:0] readout_quad;
  logic [3:0]           quad_valid;
  logic [63:0]          quad_group;
  logic [91:0]          quad_counts;

  assign quad_index = migrating ? QUAD_BITS'(migrate_entry[INDEX:2]) : readout_quad;

  always_comb begin
    quad_valid  = '0;
    quad_group  = '0;
    quad_counts = '0;
    for (int q = 0; q < QUADS; q++) begin
      if (quad_index == QUAD_BITS'(q)) begin
        for (int c = 0; c < 4; c++) begin
          if (4*q + c < ENTRIES) begin
            quad_valid[c]           = store_valid[4*q + c];
            quad_group[16*c +: 16]  = store_group[4*q + c];
            quad_counts[23*c +: 23] = store_counts[4*q + c];
          end
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Moves after pass one
  // ------------------------------------------------------------
  // A group can hold a way in one slot and an entry that the other slot
  // made. Once the last row is counted, every entry looks in the table
  // of each slot whose count it lacks, one entry a cycle, and takes the
  // way it finds there.
  logic migration_pending;

  always_comb begin
    migrate_group = quad_group[16*migrate_entry[1:0] +: 16];
    for (int s = 0; s < 2; s++) begin
      migrate_zero[s] = quad_counts[23*migrate_entry[1:0] + 11*s +: 11] == '0;
    end
  end

  assign migrate_issue = migrating && migrate_entry != store_used && |migrate_zero;

  always_ff @(posedge clk) begin
    if (!rst_n || batch_start) begin
      migration_pending <= 1'b0;
      migrating         <= 1'b0;
      migrate_entry     <= '0;
    end else if (pass_one_end) begin
      migration_pending <= 1'b1;
    end else if (migration_pending && !(|slot_busy)) begin
      migration_pending <= 1'b0;
      migrating         <= 1'b1;
      migrate_entry     <= '0;
    end else if (migrating) begin
      if (migrate_entry == store_used) begin
        migrating <= 1'b0;
      end else begin
        migrate_entry <= migrate_entry + (INDEX+1)'(1);
      end
    end
  end

  assign counter_idle = !migration_pending && !migrating && !(|slot_busy);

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
  // List summary
  // ------------------------------------------------------------
  // A slot's count grows by one a row, so each maximum steps up when
  // the count written in the cycle before passes it. The largest
  // n0 + n1 is taken as the sum of the two maxima. The size is a bound:
  // every way and entry, with a group that has ways in both slots
  // counted twice.
  logic [1:0]       summed;
  logic [1:0][10:0] summed_value;
  logic [8:0]       ways0;
  logic [8:0]       ways1;
  logic [INDEX:0]   entries;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summed <= '0;
    end else begin
      summed <= counted & ~{2{batch_start}};
    end
  end

  always_ff @(posedge clk) begin
    summed_value <= counted_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || batch_start) begin
      list_max_count0 <= '0;
      list_max_count1 <= '0;
      list_continuing <= 1'b0;
      ways0           <= '0;
      ways1           <= '0;
      entries         <= '0;
    end else begin
      if (summed[0] && 12'(summed_value[0]) == 12'(list_max_count0) + 12'd1) begin
        list_max_count0 <= summed_value[0];
      end
      if (summed[1] && 12'(summed_value[1]) == 12'(list_max_count1) + 12'd1) begin
        list_max_count1 <= summed_value[1];
      end
      if (|(counted & counted_continue)) begin
        list_continuing <= 1'b1;
      end
      ways0   <= ways0 + 9'(way_insert[0]) - 9'(way_remove[0]);
      ways1   <= ways1 + 9'(way_insert[1]) - 9'(way_remove[1]);
      entries <= entries + (INDEX+1)'(entry_alloc[0]) + (INDEX+1)'(entry_alloc[1]) - (INDEX+1)'(entry_take[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_max_rows <= '0;
      list_size     <= '0;
    end else begin
      list_max_rows <= 12'(list_max_count0) + 12'(list_max_count1);
      list_size     <= 10'(ways0) + 10'(ways1) + 10'(entries);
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
    .quad_index     (readout_quad),
    .quad_valid     (quad_valid),
    .quad_group     (quad_group),
    .quad_counts    (quad_counts),
    .entry_valid    (read_valid),
    .entry_group    (read_group),
    .entry_count0   (read_count0),
    .entry_count1   (read_count1),
    .entry_continue (read_continue),
    .entry_handle   (read_entry),
    .entry_beyond   (read_beyond)
  );

  // ------------------------------------------------------------
  // Register files
  // ------------------------------------------------------------
  // Bank 2s + m is macro m of slot s. A settle clears the count of the
  // way that heads a planned entry, which later rounds then pass by. The
  // tag stays, so that the join finds the same pairs.
  logic [3:0] settle_bank;

  always_comb begin
    settle_bank = '0;
    if (read_settle && !read_settle_entry[10]) begin
      settle_bank[read_settle_entry[9:8]] = 1'b1;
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
        waddr = read_settle_entry[7:2];
        wdata = '0;
        wmask = 64'(11'h7FF) << (21*read_settle_entry[1:0] + 10);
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
