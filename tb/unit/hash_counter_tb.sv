// ==============================================================
// hash_counter_tb.sv
// Pass-one directory and list read-out against references
// ==============================================================

module hash_counter_tb;

  localparam int ENTRIES      = 256;
  localparam int COUNT_LIMIT  = 2047;
  localparam int LANES        = 4;
  localparam int RESET_CYCLES = 16;

  // ------------------------------------------------------------
  // Clock, reset and cycle count
  // ------------------------------------------------------------
  logic clk;
  logic rst_n;
  int   cycle;
  int   errors;
  int   checked;
  bit   inject_miss;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------
  logic         batch_start;
  logic         pass_one_end;
  logic         count_valid;
  logic         count_ready;
  logic [1:0]   count_present;
  logic [15:0]  count_group0;
  logic [15:0]  count_group1;
  logic [1:0]   count_continue;
  logic         counter_idle;
  logic         counter_lost;
  logic [3:0]   counter_lost_rows;
  logic         lookup_valid;
  logic [15:0]  lookup_group;
  logic         lookup_done;
  logic         lookup_found;
  logic [10:0]  lookup_count0;
  logic [10:0]  lookup_count1;
  logic         lookup_continue;
  logic         read_start;
  logic         read_fast;
  logic [1:0]   read_round;
  logic [3:0]   read_valid;
  logic         read_ready;
  logic [63:0]  read_group;
  logic [43:0]  read_count0;
  logic [43:0]  read_count1;
  logic [3:0]   read_continue;
  logic [43:0]  read_entry;
  logic         read_end;
  logic [3:0]   read_settle;
  logic [43:0]  read_settle_entry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] bist_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  hash_counter #(
    .ENTRIES (ENTRIES)
  ) u_counter (
    .clk               (clk),
    .rst_n             (rst_n),
    .batch_start       (batch_start),
    .pass_one_end      (pass_one_end),
    .count_valid       (count_valid),
    .count_ready       (count_ready),
    .count_present     (count_present),
    .count_group0      (count_group0),
    .count_group1      (count_group1),
    .count_continue    (count_continue),
    .counter_idle      (counter_idle),
    .counter_lost      (counter_lost),
    .counter_lost_rows (counter_lost_rows),
    .lookup_valid      (lookup_valid),
    .lookup_group      (lookup_group),
    .lookup_done       (lookup_done),
    .lookup_found      (lookup_found),
    .lookup_count0     (lookup_count0),
    .lookup_count1     (lookup_count1),
    .lookup_continue   (lookup_continue),
    .read_start        (read_start),
    .read_fast         (read_fast),
    .read_round        (read_round),
    .read_valid        (read_valid),
    .read_ready        (read_ready),
    .read_group        (read_group),
    .read_count0       (read_count0),
    .read_count1       (read_count1),
    .read_continue     (read_continue),
    .read_entry        (read_entry),
    .read_end          (read_end),
    .read_settle       (read_settle),
    .read_settle_entry (read_settle_entry),
    .bist_mode         (1'b0),
    .bist_ren          (4'b0000),
    .bist_raddr        (24'd0),
    .bist_wen          (4'b0000),
    .bist_waddr        (24'd0),
    .bist_wdata        (256'd0),
    .bist_rdata        (bist_rdata)
  );

  task automatic fail(string message);
    $error("cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // ------------------------------------------------------------
  // Simple reference: rows of each group in each slot
  // ------------------------------------------------------------
  int row_count0 [int];
  int row_count1 [int];
  bit row_continue [int];

  // ------------------------------------------------------------
  // Directory reference: entries in order of first arrival
  // ------------------------------------------------------------
  int entry_of       [int];
  int entry_group    [$];
  int entry_count0   [$];
  int entry_count1   [$];
  bit entry_continue [$];
  bit lost_group     [int];
  int lost_rows;

  function automatic void model_clear();
    entry_of.delete();
    entry_group.delete();
    entry_count0.delete();
    entry_count1.delete();
    entry_continue.delete();
    lost_group.delete();
    lost_rows = 0;
    row_count0.delete();
    row_count1.delete();
    row_continue.delete();
  endfunction

  function automatic int saturate(int count);
    return count >= COUNT_LIMIT ? COUNT_LIMIT : count + 1;
  endfunction

  // A group without an entry takes the next one while any is left, and
  // every row of a group beyond the last entry is lost
  function automatic void model_count(int slot, logic [15:0] group, bit continues);
    int key;
    int entry;
    key = int'(group);
    if (!entry_of.exists(key)) begin
      if (entry_group.size() == ENTRIES) begin
        lost_group[key] = 1'b1;
        lost_rows++;
        return;
      end
      entry_of[key] = entry_group.size();
      entry_group.push_back(key);
      entry_count0.push_back(0);
      entry_count1.push_back(0);
      entry_continue.push_back(1'b0);
    end
    entry = entry_of[key];
    if (slot == 0) begin
      entry_count0[entry] = saturate(entry_count0[entry]);
    end else begin
      entry_count1[entry] = saturate(entry_count1[entry]);
    end
    entry_continue[entry] = entry_continue[entry] | continues;
  endfunction

  // ------------------------------------------------------------
  // Beats of a batch
  // ------------------------------------------------------------
  typedef struct packed {
    logic [1:0]  present;
    logic [15:0] group0;
    logic [15:0] group1;
    logic [1:0]  continues;
  } beat_t;

  beat_t beats [$];

  function automatic void note_row(int slot, int group, bit continues);
    if (slot == 0) begin
      if (!row_count0.exists(group)) begin
        row_count0[group] = 0;
      end
      row_count0[group]++;
    end else begin
      if (!row_count1.exists(group)) begin
        row_count1[group] = 0;
      end
      row_count1[group]++;
    end
    if (continues) begin
      row_continue[group] = 1'b1;
    end
  endfunction

  // Both references take the beat in arrival order, slot 0 first
  function automatic void add_beat(logic [1:0] present, logic [15:0] group0, logic [15:0] group1,
                                   logic [1:0] continues);
    beat_t beat;
    beat.present   = present;
    beat.group0    = group0;
    beat.group1    = group1;
    beat.continues = continues & present;
    beats.push_back(beat);
    if (present[0]) begin
      note_row(0, int'(group0), beat.continues[0]);
      model_count(0, group0, beat.continues[0]);
    end
    if (present[1]) begin
      note_row(1, int'(group1), beat.continues[1]);
      model_count(1, group1, beat.continues[1]);
    end
  endfunction

  function automatic void shuffle(ref int values [$]);
    for (int i = values.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j         = $urandom_range(0, i);
      swap      = values[i];
      values[i] = values[j];
      values[j] = swap;
    end
  endfunction

  // Rows of a group list, shuffled and packed two a beat. A continuing
  // group sets the continue bit on about a quarter of its rows.
  function automatic void add_rows(int groups [$], int rows_each, int continue_percent);
    int rows [$];
    bit marks [int];
    foreach (groups[g]) begin
      bit continues;
      continues = $urandom_range(0, 99) < continue_percent;
      for (int r = 0; r < rows_each; r++) begin
        rows.push_back(groups[g] << 1 | int'(continues && $urandom_range(0, 3) == 0));
      end
    end
    shuffle(rows);
    for (int i = 0; i < rows.size(); i += 2) begin
      if (i + 1 < rows.size()) begin
        add_beat(2'b11, 16'(rows[i] >> 1), 16'(rows[i + 1] >> 1), {1'(rows[i + 1]), 1'(rows[i])});
      end else begin
        add_beat(2'b01, 16'(rows[i] >> 1), 16'h0, {1'b0, 1'(rows[i])});
      end
    end
  endfunction

  function automatic void random_groups(int count, ref int groups [$]);
    bit taken [int];
    groups.delete();
    while (groups.size() < count) begin
      int group;
      group = int'($urandom_range(0, 65535));
      if (!taken.exists(group)) begin
        taken[group] = 1'b1;
        groups.push_back(group);
      end
    end
  endfunction

  // ------------------------------------------------------------
  // Drivers
  // ------------------------------------------------------------
  int lost_seen;
  int pass_end_cycle;
  int idle_cycles;

  task automatic idle_inputs();
    batch_start    = 1'b0;
    pass_one_end   = 1'b0;
    count_valid    = 1'b0;
    count_present  = 2'b00;
    count_group0   = '0;
    count_group1   = '0;
    count_continue = 2'b00;
    lookup_valid   = 1'b0;
    lookup_group   = '0;
    read_start     = 1'b0;
    read_fast      = 1'b0;
    read_round     = '0;
  endtask

  // Inputs change on the falling edge. A beat is taken every cycle,
  // batch_start comes the cycle before the first and pass_one_end the
  // cycle after the last, as the row ingress gives them.
  task automatic drive_pass(int stop_after, bit start_now);
    if (!start_now) begin
      @(negedge clk);
    end
    batch_start = 1'b1;
    @(negedge clk);
    batch_start = 1'b0;
    lost_seen   = 0;
    for (int i = 0; i < beats.size(); i++) begin
      if (i == stop_after) begin
        break;
      end
      if (!count_ready) begin
        fail("count_ready low in pass one");
      end
      count_valid    = 1'b1;
      count_present  = beats[i].present;
      count_group0   = beats[i].group0;
      count_group1   = beats[i].group1;
      count_continue = beats[i].continues;
      @(negedge clk);
    end
    count_valid   = 1'b0;
    count_present = 2'b00;
    if (stop_after < 0) begin
      pass_one_end   = 1'b1;
      pass_end_cycle = cycle;
      @(negedge clk);
      pass_one_end = 1'b0;
    end
  endtask

  // The plan phase starts once the counter is idle, at least two cycles
  // after pass_one_end
  task automatic wait_idle();
    int guard;
    repeat (2) @(negedge clk);
    guard = 0;
    while (!counter_idle && guard < 1000) begin
      @(negedge clk);
      guard++;
    end
    if (!counter_idle) begin
      fail("counter not idle 1,000 cycles after pass one");
    end
    idle_cycles = cycle - pass_end_cycle;
  endtask

  always @(posedge clk) begin
    if (rst_n && counter_lost) begin
      lost_seen <= lost_seen + int'(counter_lost_rows);
    end
    if (rst_n && counter_lost != (counter_lost_rows != 4'd0)) begin
      fail($sformatf("counter_lost %b with %0d rows", counter_lost, counter_lost_rows));
    end
  end

  // ------------------------------------------------------------
  // Lookups
  // ------------------------------------------------------------
  // A found group is settled at once, so it keeps its list index but is
  // not read out again
  bit settled [int];

  task automatic check_lookup(logic [15:0] group);
    int guard;
    bit found;
    int count0;
    int count1;
    bit continues;
    @(negedge clk);
    lookup_valid = 1'b1;
    lookup_group = group;
    @(negedge clk);
    lookup_valid = 1'b0;
    guard = 0;
    while (!lookup_done && guard < 50) begin
      @(negedge clk);
      guard++;
    end
    if (!lookup_done) begin
      fail($sformatf("lookup of %h not answered", group));
      return;
    end
    if ($isunknown({lookup_found, lookup_count0, lookup_count1, lookup_continue})) begin
      fail($sformatf("lookup of %h answers unknown bits: found %b n0 %h n1 %h c %b", group, lookup_found,
                     lookup_count0, lookup_count1, lookup_continue));
    end
    found     = entry_of.exists(int'(group));
    count0    = 0;
    count1    = 0;
    continues = 1'b0;
    if (found) begin
      count0    = entry_count0[entry_of[int'(group)]];
      count1    = entry_count1[entry_of[int'(group)]];
      continues = entry_continue[entry_of[int'(group)]];
    end
    if (lookup_found != found || (found && (int'(lookup_count0) != count0 || int'(lookup_count1) != count1
                                            || lookup_continue != continues))) begin
      fail($sformatf("lookup of %h: found %b n0 %0d n1 %0d c %b, expected %b %0d %0d %b", group,
                     lookup_found, lookup_count0, lookup_count1, lookup_continue, found, count0, count1,
                     continues));
    end
    if (found) begin
      settled[entry_of[int'(group)]] = 1'b1;
    end
    checked++;
  endtask

  // ------------------------------------------------------------
  // Read-out monitor and settles
  // ------------------------------------------------------------
  typedef struct {
    int          cycle;
    int          lane;
    int          group;
    int          count0;
    int          count1;
    bit          continues;
    logic [10:0] handle;
  } record_t;

  record_t     records [$];
  bit          reading;
  bit          settling;
  int          ready_percent;
  logic [3:0]  settle_next;
  logic [43:0] settle_next_entry;
  int          end_cycle;
  logic [10:0] handle_of [int];

  function automatic record_t record_of(int lane);
    record_t record;
    record.cycle     = cycle;
    record.lane      = lane;
    record.group     = int'(read_group[16*lane +: 16]);
    record.count0    = int'(read_count0[11*lane +: 11]);
    record.count1    = int'(read_count1[11*lane +: 11]);
    record.continues = read_continue[lane];
    record.handle    = read_entry[11*lane +: 11];
    return record;
  endfunction

  // Settles of one read cycle: a random part of its entries
  function automatic logic [47:0] settles_of();
    logic [47:0] settles;
    settles = '0;
    if (settling && read_valid != '0 && $urandom_range(0, 2) == 0) begin
      for (int l = 0; l < LANES; l++) begin
        if (read_valid[l] && $urandom_range(0, 1) == 1) begin
          int group;
          group                = int'(read_group[16*l +: 16]);
          settles[44 + l]      = 1'b1;
          settles[11*l +: 11]  = read_entry[11*l +: 11];
          if (entry_of.exists(group)) begin
            settled[entry_of[group]] = 1'b1;
          end
        end
      end
    end
    return settles;
  endfunction

  // Settles reach the counter two cycles after their entries
  always @(posedge clk) begin
    if (!rst_n) begin
      read_ready  <= 1'b1;
      read_settle <= '0;
      settle_next <= '0;
    end else begin
      if (reading) begin
        for (int l = 0; l < LANES; l++) begin
          if (read_valid[l] && $isunknown({read_group[16*l +: 16], read_count0[11*l +: 11],
                                           read_count1[11*l +: 11], read_continue[l], read_entry[11*l +: 11]})) begin
            fail($sformatf("lane %0d reads out unknown bits: group %h n0 %h n1 %h c %b", l,
                           read_group[16*l +: 16], read_count0[11*l +: 11], read_count1[11*l +: 11],
                           read_continue[l]));
          end
          if (read_valid[l]) begin
            records.push_back(record_of(l));
          end
        end
        if (read_end) begin
          end_cycle <= cycle;
        end
      end
      {settle_next, settle_next_entry} <= settles_of();
      read_settle       <= settle_next;
      read_settle_entry <= settle_next_entry;
      read_ready        <= $urandom_range(0, 99) < ready_percent;
    end
  end

  // Entries of each first-round cycle, from the entries settled before the
  // round. A quad of entries 4k to 4k + 3 leaves in one cycle and its
  // settled entries are passed by. While the carry table is open
  // (read_fast low) a cycle also ends ahead of its second continuing
  // entry.
  function automatic void first_round_cycles(bit table_full, bit settled_before [int], ref int sizes [$],
                                             ref int starts [$], output int cycles);
    sizes.delete();
    starts.delete();
    cycles = 0;
    for (int first = 0; first < entry_group.size(); first += LANES) begin
      int  pending [$];
      for (int e = first; e < first + LANES && e < entry_group.size(); e++) begin
        if (!settled_before.exists(e)) begin
          pending.push_back(e);
        end
      end
      if (pending.size() == 0) begin
        cycles++;
      end
      while (pending.size() != 0) begin
        int size;
        int continuing;
        size       = 0;
        continuing = 0;
        foreach (pending[p]) begin
          if (!table_full && entry_continue[pending[p]]) begin
            if (continuing != 0) begin
              break;
            end
            continuing++;
          end
          size++;
        end
        starts.push_back(pending[0]);
        sizes.push_back(size);
        pending = pending[size:$];
        cycles++;
      end
    end
  endfunction

  // One pass of the read-out. Every entry not settled before it must come
  // once, in entry order, at the lane of its index plus the round, with
  // the counts of the reference and the same handle in every round.
  task automatic read_round_check(int round, bit table_full, bit settle_some, output int cycles);
    bit settled_before [int];
    bit seen [int];
    int start_cycle;
    int guard;
    int last_index;
    int cycle_index;
    int last_cycle;
    int cycle_count;
    int cycle_starts [$];
    int cycle_sizes [$];
    int want_starts [$];
    int want_sizes [$];
    int estimate;
    settled_before = settled;
    records.delete();
    end_cycle = -1;
    @(negedge clk);
    read_start  = 1'b1;
    read_fast   = table_full;
    read_round  = 2'(round);
    reading     = 1'b1;
    settling    = settle_some;
    start_cycle = cycle;
    @(negedge clk);
    read_start = 1'b0;
    guard      = 0;
    while (end_cycle < 0 && guard < 5000) begin
      @(negedge clk);
      guard++;
    end
    reading  = 1'b0;
    settling = 1'b0;
    if (end_cycle < 0) begin
      fail($sformatf("round %0d read-out did not end", round));
    end
    cycles = end_cycle - start_cycle;
    repeat (4) @(negedge clk);

    last_index  = -1;
    cycle_index = -1;
    last_cycle  = -1;
    cycle_count = 0;
    foreach (records[r]) begin
      record_t record;
      int      index;
      record = records[r];
      if (record.cycle != last_cycle) begin
        cycle_count = 0;
        last_index  = cycle_index;
      end
      cycle_count++;
      if (round != 0 && cycle_count > 1) begin
        fail($sformatf("round %0d: %0d entries in one cycle", round, cycle_count));
      end
      if (!entry_of.exists(record.group)) begin
        fail($sformatf("round %0d: group %h has no entry", round, record.group));
        continue;
      end
      index = entry_of[record.group];
      if (record.cycle != last_cycle) begin
        cycle_starts.push_back(index);
        cycle_sizes.push_back(0);
      end
      cycle_sizes[cycle_sizes.size() - 1]++;
      if (seen.exists(index)) begin
        fail($sformatf("round %0d: group %h read twice", round, record.group));
      end
      seen[index] = 1'b1;
      if (settled_before.exists(index)) begin
        fail($sformatf("round %0d: settled group %h read", round, record.group));
      end
      if (record.lane != (index + round) % LANES) begin
        fail($sformatf("round %0d: group %h of entry %0d at lane %0d", round, record.group, index,
                       record.lane));
      end
      if (index <= last_index) begin
        fail($sformatf("round %0d: group %h of entry %0d after entry %0d", round, record.group, index,
                       last_index));
      end
      if (record.count0 != entry_count0[index] || record.count1 != entry_count1[index]
          || record.continues != entry_continue[index]) begin
        fail($sformatf("round %0d: group %h n0 %0d n1 %0d c %b, expected %0d %0d %b", round, record.group,
                       record.count0, record.count1, record.continues, entry_count0[index],
                       entry_count1[index], entry_continue[index]));
      end
      if (!handle_of.exists(index)) begin
        foreach (handle_of[other]) begin
          if (handle_of[other] == record.handle) begin
            fail($sformatf("round %0d: entries %0d and %0d share handle %h", round, other, index,
                           record.handle));
          end
        end
        handle_of[index] = record.handle;
      end else if (handle_of[index] != record.handle) begin
        fail($sformatf("round %0d: group %h of entry %0d has handle %h, earlier %h", round, record.group,
                       index, record.handle, handle_of[index]));
      end
      cycle_index = index > cycle_index ? index : cycle_index;
      last_cycle  = record.cycle;
      checked++;
    end
    for (int i = 0; i < entry_group.size(); i++) begin
      if (!seen.exists(i) && !settled_before.exists(i)) begin
        fail($sformatf("round %0d: group %h of entry %0d never read", round, entry_group[i], i));
      end
    end

    // First-round pace, cycle by cycle
    if (round == 0) begin
      first_round_cycles(table_full, settled_before, want_sizes, want_starts, estimate);
      for (int c = 0; c < cycle_starts.size() || c < want_starts.size(); c++) begin
        int got_start;
        int got_size;
        int want_start;
        int want_size;
        got_start  = c < cycle_starts.size() ? cycle_starts[c] : -1;
        got_size   = c < cycle_sizes.size() ? cycle_sizes[c] : 0;
        want_start = c < want_starts.size() ? want_starts[c] : -1;
        want_size  = c < want_sizes.size() ? want_sizes[c] : 0;
        if (got_start != want_start || got_size != want_size) begin
          fail($sformatf("round 0, table %s: read cycle %0d gives %0d entries from entry %0d, expected %0d from %0d",
                         table_full ? "full" : "open", c, got_size, got_start, want_size, want_start));
          break;
        end
      end
      $display("FIGURE round0_%s cycles %0d estimate %0d", table_full ? "full" : "open", cycles, estimate);
    end
  endtask

  // ------------------------------------------------------------
  // Batch check against both references
  // ------------------------------------------------------------
  // A group beyond the last entry has no entry and no count, and its rows
  // are in the lost count instead
  task automatic check_counts(string name, bit lookups, bit table_full);
    int groups [int];
    int round0_cycles;
    int round1_cycles;
    int round2_cycles;

    settled.delete();
    handle_of.delete();

    if (inject_miss) begin
      foreach (row_count0[group]) begin
        row_count0[group]++;
        break;
      end
    end

    // Lost rows
    if (lost_seen != lost_rows) begin
      fail($sformatf("%s: %0d rows lost, expected %0d", name, lost_seen, lost_rows));
    end

    // Lookups: a few groups with entries, a lost group and an absent one
    if (lookups) begin
      for (int k = 0; k < 4 && entry_group.size() > 4; k++) begin
        int pick;
        do begin
          pick = $urandom_range(0, entry_group.size() - 1);
        end while (settled.exists(pick));
        check_lookup(16'(entry_group[pick]));
      end
      foreach (lost_group[group]) begin
        check_lookup(16'(group));
        break;
      end
      begin
        logic [15:0] absent;
        do begin
          absent = 16'($urandom_range(0, 65535));
        end while (row_count0.exists(int'(absent)) || row_count1.exists(int'(absent)));
        check_lookup(absent);
      end
      repeat (4) @(negedge clk);
    end

    // First round without stalls or settles, so that its pace is exact
    ready_percent = 100;
    read_round_check(0, table_full, 1'b0, round0_cycles);

    // Every group against the simple reference
    foreach (row_count0[group]) begin
      groups[group] = 1;
    end
    foreach (row_count1[group]) begin
      groups[group] = 1;
    end
    if (entry_group.size() != (groups.size() < ENTRIES ? groups.size() : ENTRIES)) begin
      fail($sformatf("%s: %0d entries for %0d groups", name, entry_group.size(), groups.size()));
    end
    foreach (groups[group]) begin
      int want0;
      int want1;
      want0 = row_count0.exists(group) ? row_count0[group] : 0;
      want1 = row_count1.exists(group) ? row_count1[group] : 0;
      want0 = want0 > COUNT_LIMIT ? COUNT_LIMIT : want0;
      want1 = want1 > COUNT_LIMIT ? COUNT_LIMIT : want1;
      if (lost_group.exists(group)) begin
        if (entry_of.exists(group)) begin
          fail($sformatf("%s: lost group %h has entry %0d", name, group, entry_of[group]));
        end
      end else if (!entry_of.exists(group)) begin
        fail($sformatf("%s: group %h has no entry", name, group));
      end else begin
        int entry;
        entry = entry_of[group];
        if (entry_count0[entry] != want0 || entry_count1[entry] != want1
            || entry_continue[entry] != bit'(row_continue.exists(group))) begin
          fail($sformatf("%s: group %h n0 %0d n1 %0d c %b, rows give %0d %0d %b", name, group,
                         entry_count0[entry], entry_count1[entry], entry_continue[entry], want0, want1,
                         bit'(row_continue.exists(group))));
        end
      end
      checked++;
    end

    // Second round, one a cycle, at lane index + 1, with stalls and settles
    repeat (4) @(negedge clk);
    ready_percent = 60;
    read_round_check(1, 1'b1, 1'b1, round1_cycles);

    // Third round passes the entries settled in the second
    repeat (4) @(negedge clk);
    ready_percent = 80;
    read_round_check(2, 1'b1, 1'b0, round2_cycles);
    ready_percent = 100;

    $display("FIGURE %s groups %0d entries %0d lost_rows %0d idle_after %0d", name, groups.size(),
             entry_group.size(), lost_rows, idle_cycles);
    $display("FIGURE %s readout_round0 %0d readout_round1 %0d readout_round2 %0d", name, round0_cycles,
             round1_cycles, round2_cycles);
  endtask

  task automatic run_batch(string name, bit lookups, bit table_full, bit start_now = 1'b0);
    drive_pass(-1, start_now);
    wait_idle();
    check_counts(name, lookups, table_full);
    beats.delete();
  endtask

  // ------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------
  task automatic case_random(string name, int count, int rows_each, int continue_percent, bit table_full);
    int groups [$];
    model_clear();
    random_groups(count, groups);
    add_rows(groups, rows_each, continue_percent);
    run_batch(name, 1'b1, table_full);
  endtask

  // 300 groups: the first 256 to arrive take the entries and the other
  // 44 lose every row in both slots
  task automatic case_beyond();
    int groups [$];
    model_clear();
    random_groups(300, groups);
    add_rows(groups, 6, 20);
    run_batch("beyond_256", 1'b1, 1'b0);
    if (lost_group.size() != 44) begin
      fail($sformatf("beyond_256: %0d groups lost, the case needs 44", lost_group.size()));
    end
  endtask

  // Slot 0 holds one group in all 2,048 beats, so its count saturates,
  // and slot 1 the other 255 groups
  task automatic case_one_group(int slot);
    int groups [$];
    int others [$];
    model_clear();
    random_groups(256, groups);
    for (int g = 1; g < 256; g++) begin
      for (int r = 0; r < 8; r++) begin
        others.push_back(groups[g]);
      end
    end
    shuffle(others);
    for (int i = 0; i < 2048; i++) begin
      logic [1:0] present;
      int         other;
      present = i < others.size() ? 2'b11 : (slot == 0 ? 2'b01 : 2'b10);
      other   = i < others.size() ? others[i] : 0;
      if (slot == 0) begin
        add_beat(present, 16'(groups[0]), 16'(other), 2'b00);
      end else begin
        add_beat(present, 16'(other), 16'(groups[0]), 2'b00);
      end
    end
    run_batch(slot == 0 ? "one_group_slot0" : "one_group_slot1", 1'b1, 1'b1);
  endtask

  // Two rows of one new group in a beat, two new groups in a beat, and
  // the same at the last entry: with one entry left the slot-0 row takes
  // it and a new group in slot 1 is lost, and with none left both rows
  // of a new group are lost while groups with entries still count
  task automatic case_pairs();
    int groups [$];
    model_clear();
    random_groups(262, groups);
    for (int g = 0; g < 254; g += 2) begin
      add_beat(2'b11, 16'(groups[g]), 16'(groups[g]), {1'b0, g % 16 == 0});
      add_beat(2'b11, 16'(groups[g + 1]), 16'(groups[g]), {g % 16 == 2, 1'b0});
    end
    add_beat(2'b11, 16'(groups[254]), 16'(groups[3]), 2'b00);
    add_beat(2'b11, 16'(groups[255]), 16'(groups[256]), 2'b00);
    add_beat(2'b11, 16'(groups[256]), 16'(groups[255]), 2'b00);
    add_beat(2'b11, 16'(groups[257]), 16'(groups[257]), 2'b00);
    add_beat(2'b11, 16'(groups[0]), 16'(groups[258]), 2'b10);
    add_beat(2'b01, 16'(groups[259]), 16'h0, 2'b00);
    add_beat(2'b10, 16'h0, 16'(groups[100]), 2'b10);
    add_beat(2'b11, 16'(groups[255]), 16'(groups[255]), 2'b00);
    run_batch("pairs", 1'b1, 1'b0);
    if (lost_group.size() != 4 || entry_group.size() != ENTRIES) begin
      fail($sformatf("pairs: %0d groups lost and %0d entries, the case needs 4 and %0d", lost_group.size(),
                     entry_group.size(), ENTRIES));
    end
  endtask

  // A group comes back 1 to 6 beats after its first row, in the same slot
  // or the other, with new groups between, and again in the next beats
  task automatic case_repeats();
    int groups [$];
    int next;
    model_clear();
    random_groups(240, groups);
    next = 0;
    for (int distance = 1; distance <= 6; distance++) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int other = 0; other < 2; other++) begin
          int group;
          int back;
          group = groups[next];
          next++;
          add_beat(slot == 0 ? 2'b01 : 2'b10, 16'(group), 16'(group), 2'b00);
          for (int d = 1; d < distance; d++) begin
            add_beat(2'b11, 16'(groups[next]), 16'(groups[next + 1]), 2'b00);
            next += 2;
          end
          back = slot ^ other;
          add_beat(back == 0 ? 2'b01 : 2'b10, 16'(group), 16'(group), {1'(back), 1'(back == 0)});
          add_beat(2'b11, 16'(group), 16'(group), 2'b00);
        end
      end
    end
    run_batch("repeats", 1'b1, 1'b0);
  endtask

  // IDs with regular structure: one low byte, one high byte, and a stride
  task automatic case_structured();
    int shapes [3][$];
    string names [3];
    names = '{"same_low_byte", "same_high_byte", "stride_257"};
    for (int i = 0; i < 256; i++) begin
      shapes[0].push_back(i << 8 | 32'h5A);
      shapes[1].push_back(32'h3300 | i);
      shapes[2].push_back((i * 257) & 32'hFFFF);
    end
    for (int s = 0; s < 3; s++) begin
      model_clear();
      add_rows(shapes[s], 8, 15);
      run_batch(names[s], 1'b1, s != 1);
    end
  endtask

  // Entries e and e ^ 2 share a bank word. Eight groups take entries 0
  // to 7, then each slot gets rows whose read meets the write of the
  // other entry of its word: P Q R P with P at entry 2, Q at 0 and R at
  // 1, in slot 0, slot 1 and both, the two entries of a word alternating
  // back to back, and random rows of the eight groups with gaps
  task automatic case_shared_words();
    int groups [$];
    int order [4];
    model_clear();
    random_groups(8, groups);
    for (int g = 0; g < 8; g += 2) begin
      add_beat(2'b11, 16'(groups[g]), 16'(groups[g + 1]), 2'b00);
    end
    order = '{2, 0, 1, 2};
    for (int slot = 0; slot < 3; slot++) begin
      logic [1:0] present;
      present = slot == 2 ? 2'b11 : 2'b01 << slot;
      for (int repeats = 0; repeats < 3; repeats++) begin
        foreach (order[k]) begin
          add_beat(present, 16'(groups[order[k]]), 16'(groups[order[(k + repeats) % 4]]),
                   {1'b0, k == 3});
        end
        add_beat(2'b00, 16'h0, 16'h0, 2'b00);
      end
    end
    for (int word = 0; word < 4; word++) begin
      for (int k = 0; k < 12; k++) begin
        int low;
        low = (word % 2) + 4 * (word / 2);
        add_beat(2'b11, 16'(groups[low + 2 * (k % 2)]), 16'(groups[(low ^ 1) + 2 * ((k + word) % 2)]),
                 {1'(k == 7), 1'b0});
      end
    end
    for (int k = 0; k < 400; k++) begin
      add_beat(2'($urandom_range(0, 3)), 16'(groups[$urandom_range(0, 7)]), 16'(groups[$urandom_range(0, 7)]),
               2'($urandom_range(0, 99) < 3));
    end
    run_batch("shared_words", 1'b1, 1'b1);
  endtask

  // Reset of the minimum length in the middle of pass one, with rows
  // still in the pipeline, then a batch of the same groups with other
  // counts, started in the first cycle after the reset
  task automatic case_reset();
    int groups [$];
    model_clear();
    random_groups(256, groups);
    add_rows(groups, 16, 10);
    drive_pass(700 + $urandom_range(0, 300), 1'b0);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    beats.delete();
    model_clear();
    for (int g = 0; g < 128; g++) begin
      groups[g] = groups[2 * g + 1];
    end
    groups = groups[0:127];
    add_rows(groups, 12, 10);
    rst_n     = 1'b1;
    lost_seen = 0;
    run_batch("after_reset", 1'b0, 1'b1, 1'b1);
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  initial begin
    errors        = 0;
    checked       = 0;
    reading       = 1'b0;
    settling      = 1'b0;
    ready_percent = 100;
    inject_miss   = $test$plusargs("inject_miss");
    idle_inputs();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    case_random("random_full", 256, 16, 10, 1'b1);
    case_random("random_open", 256, 16, 30, 1'b0);
    case_random("small", 37, 5, 50, 1'b0);
    case_beyond();
    case_one_group(0);
    case_one_group(1);
    case_pairs();
    case_repeats();
    case_structured();
    case_shared_words();
    case_reset();

    if (errors == 0) begin
      $display("PASS hash_counter_tb, %0d checks", checked);
    end else begin
      $fatal(1, "FAIL hash_counter_tb: %0d errors in %0d checks", errors, checked);
    end
    $finish;
  end

endmodule
