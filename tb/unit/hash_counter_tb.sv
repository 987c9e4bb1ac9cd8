// ==============================================================
// hash_counter_tb.sv
// Pass-one counts, lookups and read-out against the rule
// ==============================================================

module hash_counter_tb;

  // ------------------------------------------------------------
  // Clock, reset and cycle count
  // ------------------------------------------------------------
  logic clk;
  logic rst_n;
  int   cycle;
  int   errors;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------
  logic         batch_start;
  logic         count_valid;
  logic         count_ready;
  logic [1:0]   count_present;
  logic [15:0]  count_group0;
  logic [15:0]  count_group1;
  logic [1:0]   count_continue;
  logic         counter_idle;
  logic         counter_lost;
  logic [3:0]   counter_lost_rows;
  logic [9:0]   list_size;
  logic [10:0]  list_max_count0;
  logic [10:0]  list_max_count1;
  logic [11:0]  list_max_rows;
  logic         list_continuing;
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
  logic [9:0]   read_entry;
  logic         read_end;
  logic         read_settle;
  logic [9:0]   read_settle_entry;

  // The register file data goes to the MBIST engine, not checked here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] bist_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  hash_counter u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .batch_start       (batch_start),
    .count_valid       (count_valid),
    .count_ready       (count_ready),
    .count_present     (count_present),
    .count_group0      (count_group0),
    .count_group1      (count_group1),
    .count_continue    (count_continue),
    .counter_idle      (counter_idle),
    .counter_lost      (counter_lost),
    .counter_lost_rows (counter_lost_rows),
    .list_size         (list_size),
    .list_max_count0   (list_max_count0),
    .list_max_count1   (list_max_count1),
    .list_max_rows     (list_max_rows),
    .list_continuing   (list_continuing),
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

  // ------------------------------------------------------------
  // Reference: the sequential placement rule
  // ------------------------------------------------------------
  typedef struct {
    int group;
    int count0;
    int count1;
    bit carry_on;
  } entry_t;

  typedef struct {
    bit [1:0] present;
    int       group0;
    int       group1;
    bit [1:0] carry_on;
  } beat_t;

  int     way_group [4][64][2];
  entry_t way_entry [4][64][2];
  entry_t overflow_entry[$];
  int     reference_lost;
  entry_t reference_list[$];

  function automatic int hash_of(int group);
    return (group & 'hFF00) | ((group & 'hFF) ^ (group >> 8));
  endfunction

  function automatic void reference_clear();
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 64; w++) begin
        way_group[b][w][0] = -1;
        way_group[b][w][1] = -1;
      end
    end
    overflow_entry.delete();
    reference_lost = 0;
  endfunction

  // Place of a group: bank*128 + word*2 + way, 512 + overflow entry, -1
  function automatic int reference_find(int group);
    int h;
    int b;
    int w;
    h = hash_of(group);
    b = h & 3;
    w = (h >> 2) & 63;
    for (int way = 0; way < 2; way++) begin
      if (way_group[b][w][way] == group) begin
        return b * 128 + w * 2 + way;
      end
    end
    b = b ^ 2;
    w = w ^ ((h >> 8) & 63);
    for (int way = 0; way < 2; way++) begin
      if (way_group[b][w][way] == group) begin
        return b * 128 + w * 2 + way;
      end
    end
    foreach (overflow_entry[e]) begin
      if (overflow_entry[e].group == group) begin
        return 512 + e;
      end
    end
    return -1;
  endfunction

  function automatic int reference_place(int group);
    int h;
    int b;
    int w;
    entry_t fresh;
    fresh = '{group, 0, 0, 1'b0};
    h = hash_of(group);
    b = h & 3;
    w = (h >> 2) & 63;
    for (int pass = 0; pass < 2; pass++) begin
      for (int way = 0; way < 2; way++) begin
        if (way_group[b][w][way] < 0) begin
          way_group[b][w][way] = group;
          way_entry[b][w][way] = fresh;
          return b * 128 + w * 2 + way;
        end
      end
      b = b ^ 2;
      w = w ^ ((h >> 8) & 63);
    end
    if (overflow_entry.size() < 32) begin
      overflow_entry.push_back(fresh);
      return 512 + overflow_entry.size() - 1;
    end
    return -1;
  endfunction

  function automatic void reference_count(int group, int add0, int add1, bit carry_on);
    int place;
    entry_t entry;
    place = reference_find(group);
    if (place < 0) begin
      place = reference_place(group);
    end
    if (place < 0) begin
      reference_lost += add0 + add1;
      return;
    end
    if (place >= 512) begin
      entry = overflow_entry[place - 512];
    end else begin
      entry = way_entry[place / 128][(place / 2) % 64][place % 2];
    end
    entry.count0   = entry.count0 + add0 > 2047 ? 2047 : entry.count0 + add0;
    entry.count1   = entry.count1 + add1 > 2047 ? 2047 : entry.count1 + add1;
    entry.carry_on = entry.carry_on | carry_on;
    if (place >= 512) begin
      overflow_entry[place - 512] = entry;
    end else begin
      way_entry[place / 128][(place / 2) % 64][place % 2] = entry;
    end
  endfunction

  function automatic void reference_beats(ref beat_t beats[$]);
    reference_clear();
    foreach (beats[i]) begin
      if (beats[i].present == 2'b11 && beats[i].group0 == beats[i].group1) begin
        reference_count(beats[i].group0, 1, 1, beats[i].carry_on[0] | beats[i].carry_on[1]);
      end else begin
        if (beats[i].present[0]) begin
          reference_count(beats[i].group0, 1, 0, beats[i].carry_on[0]);
        end
        if (beats[i].present[1]) begin
          reference_count(beats[i].group1, 0, 1, beats[i].carry_on[1]);
        end
      end
    end
    reference_list.delete();
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 64; w++) begin
        for (int way = 0; way < 2; way++) begin
          if (way_group[b][w][way] >= 0) begin
            reference_list.push_back(way_entry[b][w][way]);
          end
        end
      end
    end
    foreach (overflow_entry[e]) begin
      reference_list.push_back(overflow_entry[e]);
    end
  endfunction

  // ------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------
  int lost_seen;
  int dump;
  bit dump_entries;

  always @(posedge clk) begin
    if (counter_lost) begin
      lost_seen <= lost_seen + int'(counter_lost_rows);
    end
  end

  task automatic reset_dut();
    rst_n             = 1'b0;
    batch_start       = 1'b0;
    count_valid       = 1'b0;
    count_present     = 2'b00;
    count_group0      = '0;
    count_group1      = '0;
    count_continue    = 2'b00;
    lookup_valid      = 1'b0;
    lookup_group      = '0;
    read_start        = 1'b0;
    read_fast         = 1'b0;
    read_round        = '0;
    read_ready        = 1'b1;
    read_settle       = 1'b0;
    read_settle_entry = '0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);
  endtask

  // Beats as row_ingress gives them, returns the pass-one cycles from
  // the first accepted beat until the counter is idle
  task automatic count_pass(ref beat_t beats[$], output int cycles);
    int first;
    #1 batch_start = 1'b1;
    @(posedge clk);
    #1 batch_start = 1'b0;
    lost_seen = 0;
    first     = -1;
    foreach (beats[i]) begin
      count_valid    = 1'b1;
      count_present  = beats[i].present;
      count_group0   = 16'(beats[i].group0);
      count_group1   = 16'(beats[i].group1);
      count_continue = beats[i].carry_on & beats[i].present;
      @(posedge clk);
      while (!count_ready) begin
        @(posedge clk);
      end
      if (first < 0) begin
        first = cycle;
      end
      #1;
    end
    count_valid = 1'b0;
    @(posedge clk);
    while (!counter_idle) begin
      @(posedge clk);
    end
    cycles = cycle - first;
    repeat (4) @(posedge clk);
    #1;
  endtask

  // ------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------
  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %s", message);
      end
    end
  endtask

  function automatic entry_t slot_entry(int lane);
    entry_t entry;
    entry.group    = int'(read_group[16*lane +: 16]);
    entry.count0   = int'(read_count0[11*lane +: 11]);
    entry.count1   = int'(read_count1[11*lane +: 11]);
    entry.carry_on = read_continue[lane];
    return entry;
  endfunction

  function automatic bit same_entry(entry_t a, entry_t b);
    return a.group == b.group && a.count0 == b.count0 && a.count1 == b.count1
        && a.carry_on == b.carry_on;
  endfunction

  // List order read-out: entry i on lane (i + round) mod 4, one a cycle.
  // Entries in skip are settled and must not appear.
  task automatic check_list(input int round, ref bit skip[$], output int entry_ids[$]);
    int index;
    int seen;
    entry_ids.delete();
    read_start = 1'b1;
    read_fast  = 1'b0;
    read_round = 2'(round);
    @(posedge clk);
    #1 read_start = 1'b0;
    index = 0;
    seen  = 0;
    while (!read_end) begin
      @(posedge clk);
      #1;
      if (read_valid != 4'b0000) begin
        while (index < reference_list.size() && skip[index]) begin
          index++;
        end
        check($countones(read_valid) == 1, "list read-out gave more than one entry in a cycle");
        check(index < reference_list.size(), "list read-out gave too many entries");
        if (index < reference_list.size()) begin
          int lane;
          lane = (index + round) % 4;
          check(read_valid[lane], $sformatf("entry %0d on lane mask %b, expected lane %0d",
                                            index, read_valid, lane));
          check(same_entry(slot_entry(lane), reference_list[index]),
                $sformatf("entry %0d: got group %h %0d/%0d/%0d, expected %h %0d/%0d/%0d", index,
                          slot_entry(lane).group, slot_entry(lane).count0, slot_entry(lane).count1,
                          slot_entry(lane).carry_on, reference_list[index].group,
                          reference_list[index].count0, reference_list[index].count1,
                          reference_list[index].carry_on));
          entry_ids.push_back(int'(read_entry));
          if (dump != 0 && dump_entries) begin
            $fdisplay(dump, "entry %0d %0d %0d %0d", slot_entry(lane).group, slot_entry(lane).count0,
                      slot_entry(lane).count1, slot_entry(lane).carry_on);
          end
        end
        index++;
        seen++;
      end
    end
    while (index < reference_list.size() && skip[index]) begin
      index++;
    end
    check(index == reference_list.size(), $sformatf("list read-out gave %0d of %0d entries",
                                                    index, reference_list.size()));
    @(posedge clk);
    #1;
  endtask

  // Fast read-out: lane l gets exactly the entries i = l mod 4, in any
  // order, at most one a lane a cycle. Returns the cycles taken.
  task automatic check_fast(output int cycles);
    entry_t got[4][$];
    int     first;
    int     matched;
    read_start = 1'b1;
    read_fast  = 1'b1;
    read_round = 2'd0;
    first      = cycle;
    @(posedge clk);
    #1 read_start = 1'b0;
    while (!read_end) begin
      @(posedge clk);
      #1;
      for (int lane = 0; lane < 4; lane++) begin
        if (read_valid[lane]) begin
          got[lane].push_back(slot_entry(lane));
        end
      end
    end
    cycles = cycle - first;
    for (int lane = 0; lane < 4; lane++) begin
      int expected;
      expected = 0;
      for (int i = lane; i < reference_list.size(); i += 4) begin
        expected++;
        matched = 0;
        foreach (got[lane][k]) begin
          if (same_entry(got[lane][k], reference_list[i])) begin
            matched++;
          end
        end
        check(matched == 1, $sformatf("fast read-out: entry %0d (group %h) seen %0d times on lane %0d",
                                      i, reference_list[i].group, matched, lane));
      end
      check(got[lane].size() == expected, $sformatf("fast read-out: lane %0d got %0d entries, expected %0d",
                                                    lane, got[lane].size(), expected));
    end
    @(posedge clk);
    #1;
  endtask

  task automatic check_summary();
    int max0;
    int max1;
    int max_rows;
    bit carry_on;
    max0     = 0;
    max1     = 0;
    max_rows = 0;
    carry_on = 1'b0;
    foreach (reference_list[i]) begin
      max0     = reference_list[i].count0 > max0 ? reference_list[i].count0 : max0;
      max1     = reference_list[i].count1 > max1 ? reference_list[i].count1 : max1;
      max_rows = reference_list[i].count0 + reference_list[i].count1 > max_rows
               ? reference_list[i].count0 + reference_list[i].count1 : max_rows;
      carry_on |= reference_list[i].carry_on;
    end
    check(int'(list_size) == reference_list.size(), $sformatf("list size %0d, expected %0d",
                                                              list_size, reference_list.size()));
    check(int'(list_max_count0) == max0, $sformatf("max n0 %0d, expected %0d", list_max_count0, max0));
    check(int'(list_max_count1) == max1, $sformatf("max n1 %0d, expected %0d", list_max_count1, max1));
    check(int'(list_max_rows) == max_rows, $sformatf("max rows %0d, expected %0d", list_max_rows, max_rows));
    check(list_continuing == carry_on, "list continuing flag");
    check(lost_seen == reference_lost, $sformatf("lost rows %0d, expected %0d", lost_seen, reference_lost));
  endtask

  // One batch: count, check summary, both read-outs
  task automatic run_batch(input string name, ref beat_t beats[$], output int count_cycles,
                           output int fast_cycles);
    bit skip[$];
    int ids[$];
    reference_beats(beats);
    if (dump != 0) begin
      $fdisplay(dump, "batch %s", name);
      foreach (beats[i]) begin
        $fdisplay(dump, "beat %0d %0d %0d %0d", beats[i].present, beats[i].group0, beats[i].group1,
                  beats[i].carry_on);
      end
    end
    count_pass(beats, count_cycles);
    if (dump != 0) begin
      $fdisplay(dump, "lost %0d", lost_seen);
    end
    check_summary();
    skip.delete();
    foreach (reference_list[i]) begin
      skip.push_back(1'b0);
    end
    dump_entries = 1'b1;
    check_list(0, skip, ids);
    dump_entries = 1'b0;
    check_fast(fast_cycles);
    $display("%-34s %5d beats %4d entries %4d lost rows  pass one %5d cycles  fast read-out %3d cycles",
             name, beats.size(), reference_list.size(), reference_lost, count_cycles, fast_cycles);
  endtask

  // ------------------------------------------------------------
  // Batches
  // ------------------------------------------------------------
  function automatic void rows_to_beats(ref int rows[$], ref bit row_continue[$], ref beat_t beats[$]);
    beats.delete();
    for (int i = 0; i < rows.size(); i += 2) begin
      beat_t beat;
      beat.present  = 2'b01;
      beat.group0   = rows[i];
      beat.group1   = 0;
      beat.carry_on = {1'b0, row_continue[i]};
      if (i + 1 < rows.size()) begin
        beat.present     = 2'b11;
        beat.group1      = rows[i + 1];
        beat.carry_on[1] = row_continue[i + 1];
      end
      beats.push_back(beat);
    end
  endfunction

  function automatic void shuffle_rows(ref int rows[$], ref bit row_continue[$]);
    for (int i = rows.size() - 1; i > 0; i--) begin
      int j;
      int row;
      bit flag;
      j = $urandom_range(i, 0);
      row             = rows[i];
      rows[i]         = rows[j];
      rows[j]         = row;
      flag            = row_continue[i];
      row_continue[i] = row_continue[j];
      row_continue[j] = flag;
    end
  endfunction

  function automatic void groups_to_rows(ref int groups[$], input int rows_each, ref int rows[$],
                                         ref bit row_continue[$], input int continue_percent);
    rows.delete();
    row_continue.delete();
    foreach (groups[g]) begin
      for (int r = 0; r < rows_each; r++) begin
        rows.push_back(groups[g]);
        row_continue.push_back($urandom_range(99, 0) < continue_percent);
      end
    end
  endfunction

  function automatic void random_groups(input int count, ref int groups[$]);
    int taken[int];
    groups.delete();
    while (groups.size() < count) begin
      int group;
      group = int'($urandom_range(65535, 0));
      if (!taken.exists(group)) begin
        taken[group] = 1;
        groups.push_back(group);
      end
    end
  endfunction

  // Groups whose primary set is h[7:0] = low, tags from the list
  function automatic void set_groups(input int low, ref int tags[$], ref int groups[$]);
    groups.delete();
    foreach (tags[t]) begin
      groups.push_back((tags[t] << 8) | (low ^ tags[t]));
    end
  endfunction

  initial begin
    beat_t beats[$];
    int    groups[$];
    int    rows[$];
    bit    row_continue[$];
    int    tags[$];
    int    count_cycles;
    int    fast_cycles;
    int    seeds;
    int    seed;

    errors = 0;
    cycle  = 0;
    seeds  = 3;
    void'($value$plusargs("seeds=%d", seeds));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    dump         = 0;
    dump_entries = 1'b0;
    if ($test$plusargs("dump")) begin
      string dump_name;
      void'($value$plusargs("dump=%s", dump_name));
      dump = $fopen(dump_name, "w");
    end

    reset_dut();

    // 256 random groups of 16 rows, random order, several seeds
    for (int s = 0; s < seeds; s++) begin
      random_groups(256, groups);
      groups_to_rows(groups, 16, rows, row_continue, 0);
      shuffle_rows(rows, row_continue);
      rows_to_beats(rows, row_continue, beats);
      run_batch($sformatf("random 256 x 16, run %0d", s), beats, count_cycles, fast_cycles);
      check(count_cycles <= 2150, "pass one of 256 random groups of 16 takes more than 2150 cycles");
      check(fast_cycles <= 90, "fast read-out of 256 random groups takes more than 90 cycles");
    end

    // Groups 0 to 255, 16 rows each, in group order and shuffled
    groups.delete();
    for (int g = 0; g < 256; g++) begin
      groups.push_back(g);
    end
    groups_to_rows(groups, 16, rows, row_continue, 0);
    rows_to_beats(rows, row_continue, beats);
    run_batch("groups 0-255 x 16, in order", beats, count_cycles, fast_cycles);
    check(count_cycles <= 2060, "pass one of groups 0-255 in order takes more than 2060 cycles");
    check(fast_cycles <= 80, "fast read-out of groups 0-255 takes more than 80 cycles");
    shuffle_rows(rows, row_continue);
    rows_to_beats(rows, row_continue, beats);
    run_batch("groups 0-255 x 16, shuffled", beats, count_cycles, fast_cycles);

    // IDs 0x0005, 0x0105, 0x0205 and three of one primary set
    groups = '{'h0005, 'h0105, 'h0205, 'h0104, 'h0207};
    groups_to_rows(groups, 5, rows, row_continue, 20);
    shuffle_rows(rows, row_continue);
    rows_to_beats(rows, row_continue, beats);
    run_batch("0x0005/0x0105/0x0205 and one set", beats, count_cycles, fast_cycles);

    // One primary and second set filled: tags differ in bits 7:6 only
    tags = '{'h11, 'h51, 'h91, 'hD1};
    set_groups('h2C, tags, groups);
    groups.push_back(0);
    groups_to_rows(groups, 7, rows, row_continue, 10);
    shuffle_rows(rows, row_continue);
    rows_to_beats(rows, row_continue, beats);
    run_batch("one set and its second set filled", beats, count_cycles, fast_cycles);

    // 256 groups of one primary set: second sets, overflow, then lost
    tags.delete();
    for (int t = 0; t < 256; t++) begin
      tags.push_back(t);
    end
    set_groups('h5A, tags, groups);
    groups_to_rows(groups, 3, rows, row_continue, 5);
    shuffle_rows(rows, row_continue);
    rows_to_beats(rows, row_continue, beats);
    run_batch("256 groups on one set, full", beats, count_cycles, fast_cycles);

    // Every beat pairs two groups of one bank, first rotating over the
    // banks, then always bank 0, which halves the rate
    beats.delete();
    for (int i = 0; i < 1024; i++) begin
      beat_t beat;
      int bank;
      bank          = i % 4;
      beat.present  = 2'b11;
      beat.group0   = ((i % 32) * 8) | bank;
      beat.group1   = ((i % 32) * 8 + 4) | bank;
      beat.carry_on = 2'b00;
      beats.push_back(beat);
    end
    run_batch("two groups of one bank, rotating", beats, count_cycles, fast_cycles);
    check(count_cycles <= 1040, "pass one with rotating bank pairs is not at full rate");
    beats.delete();
    for (int i = 0; i < 1024; i++) begin
      beat_t beat;
      int bank;
      bank          = 0;
      beat.present  = 2'b11;
      beat.group0   = ((i % 32) * 8) | bank;
      beat.group1   = ((i % 32) * 8 + 4) | bank;
      beat.carry_on = 2'b00;
      beats.push_back(beat);
    end
    run_batch("two groups of bank 0 a beat", beats, count_cycles, fast_cycles);
    check(count_cycles <= 2070, "pass one with two groups of bank 0 a beat is below half rate");

    // Two rows of one group in a beat, continue on one slot only
    beats.delete();
    for (int i = 0; i < 600; i++) begin
      beat_t beat;
      beat.present  = i % 5 == 4 ? 2'b10 : 2'b11;
      beat.group0   = 'h4242 + (i % 3);
      beat.group1   = i % 2 == 0 ? beat.group0 : 'h0101;
      beat.carry_on = i == 300 ? 2'b10 : 2'b00;
      beats.push_back(beat);
    end
    run_batch("two rows of one group a beat", beats, count_cycles, fast_cycles);

    // Saturation at 2047 in slot 0, and continue bits
    beats.delete();
    for (int i = 0; i < 2100; i++) begin
      beat_t beat;
      beat.present  = 2'b11;
      beat.group0   = 'hBEEF;
      beat.group1   = int'($urandom_range(63, 0));
      beat.carry_on = 2'($urandom_range(3, 0) == 0);
      beats.push_back(beat);
    end
    run_batch("count saturation at 2047", beats, count_cycles, fast_cycles);

    // 600 random groups with continue bits, then lookups and rounds
    random_groups(600, groups);
    groups_to_rows(groups, 3, rows, row_continue, 10);
    shuffle_rows(rows, row_continue);
    rows_to_beats(rows, row_continue, beats);
    run_batch("600 random groups, continue bits", beats, count_cycles, fast_cycles);
    check_lookups_and_rounds(groups);

    if (dump != 0) begin
      $fclose(dump);
    end
    if (errors == 0) begin
      $display("PASS hash_counter_tb");
    end else begin
      $display("FAIL hash_counter_tb: %0d errors", errors);
    end
    $finish;
  end

  // ------------------------------------------------------------
  // Lookups, settles and later rounds
  // ------------------------------------------------------------
  task automatic check_lookups_and_rounds(ref int groups[$]);
    int     asked[$];
    entry_t expected[int];
    bit     skip[$];
    int     ids[$];
    int     done;
    int     issued;

    // Every fifth counted group, and some IDs that were never counted
    foreach (reference_list[i]) begin
      if (i % 5 == 2) begin
        asked.push_back(reference_list[i].group);
        expected[reference_list[i].group] = reference_list[i];
      end
    end
    for (int g = 0; g < 8; g++) begin
      int group;
      group = int'($urandom_range(65535, 0));
      if (reference_find(group) < 0) begin
        asked.push_back(group);
      end
    end

    done   = 0;
    issued = 0;
    fork
      begin
        foreach (asked[a]) begin
          lookup_valid = 1'b1;
          lookup_group = 16'(asked[a]);
          @(posedge clk);
          #1;
          issued++;
        end
        lookup_valid = 1'b0;
      end
      begin
        while (done < asked.size()) begin
          @(posedge clk);
          if (lookup_done) begin
            int group;
            group = asked[done];
            if (expected.exists(group)) begin
              check(lookup_found, $sformatf("lookup of %h not found", group));
              check(int'(lookup_count0) == expected[group].count0
                 && int'(lookup_count1) == expected[group].count1
                 && lookup_continue == expected[group].carry_on,
                    $sformatf("lookup of %h gave %0d/%0d/%0d", group, lookup_count0, lookup_count1,
                              lookup_continue));
            end else begin
              check(!lookup_found, $sformatf("lookup of %h found a group never counted", group));
            end
            done++;
          end
        end
      end
    join
    repeat (4) @(posedge clk);
    #1;

    // Taken entries leave the list
    for (int i = reference_list.size() - 1; i >= 0; i--) begin
      if (expected.exists(reference_list[i].group)) begin
        reference_list.delete(i);
      end
    end
    check(int'(list_size) == reference_list.size(), "list size after lookups");

    // Round 0, settle every entry but every third, round 1 gives the rest
    skip.delete();
    foreach (reference_list[i]) begin
      skip.push_back(1'b0);
    end
    check_list(0, skip, ids);
    foreach (ids[i]) begin
      if (i % 3 != 0) begin
        read_settle       = 1'b1;
        read_settle_entry = 10'(ids[i]);
        @(posedge clk);
        #1;
        skip[i] = 1'b1;
      end
    end
    read_settle = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    check_list(1, skip, ids);

    // Settle all but the last, round 3 gives only that one, with a
    // stall on the way
    for (int i = 0; i + 1 < ids.size(); i++) begin
      read_settle       = 1'b1;
      read_settle_entry = 10'(ids[i]);
      @(posedge clk);
      #1;
    end
    read_settle = 1'b0;
    for (int i = skip.size() - 1, kept = 0; i >= 0; i--) begin
      if (!skip[i] && kept == 0) begin
        kept = 1;
      end else begin
        skip[i] = 1'b1;
      end
    end
    repeat (4) @(posedge clk);
    #1;
    fork
      check_list(3, skip, ids);
      begin
        repeat (40) @(posedge clk);
        #1 read_ready = 1'b0;
        repeat (7) @(posedge clk);
        #1 read_ready = 1'b1;
      end
    join
    check(ids.size() == 1, "round 3 gave one entry");
    $display("lookups %0d, rounds 0, 1 and 3 checked, %0d entries left", asked.size(), ids.size());
  endtask

endmodule
