// ==============================================================
// hash_counter_tb.sv
// Pass-one counts and list read-out against references
// ==============================================================

module hash_counter_tb;

  localparam int ENTRIES      = 48;
  localparam int BUCKETS      = 64;
  localparam int WAYS         = 3;
  localparam int COUNT_LIMIT  = 2047;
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

  hash_counter u_counter (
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
  // Hash
  // ------------------------------------------------------------
  // Tag function, bit by bit from its masks (linear, left, right)
  function automatic logic [5:0] tag_value(logic [9:0] tag);
    logic [9:0] masks [6][3];
    masks = '{'{10'h150, 10'h322, 10'h01A}, '{10'h1B4, 10'h003, 10'h001}, '{10'h0C6, 10'h005, 10'h322},
              '{10'h199, 10'h040, 10'h020}, '{10'h19A, 10'h248, 10'h020}, '{10'h110, 10'h21A, 10'h140}};
    for (int i = 0; i < 6; i++) begin
      tag_value[i] = ^(tag & masks[i][0]) ^ (^(tag & masks[i][1]) & ^(tag & masks[i][2]));
    end
  endfunction

  function automatic logic [15:0] hash_of(logic [15:0] group);
    return {group[15:6], group[5:0] ^ tag_value(group[15:6])};
  endfunction

  function automatic int bucket_of(logic [15:0] group);
    logic [15:0] hash;
    hash = hash_of(group);
    return int'(hash[5:0]);
  endfunction

  function automatic logic [9:0] tag_of(logic [15:0] group);
    logic [15:0] hash;
    hash = hash_of(group);
    return hash[15:6];
  endfunction

  function automatic logic [15:0] group_of(int bucket, logic [9:0] tag);
    logic [15:0] hash;
    hash = {tag, 6'(bucket)};
    return {hash[15:6], hash[5:0] ^ tag_value(tag)};
  endfunction

  // ------------------------------------------------------------
  // Simple reference: rows of each group in each slot
  // ------------------------------------------------------------
  int row_count0 [int];
  int row_count1 [int];
  bit row_continue0 [int];
  bit row_continue1 [int];

  // ------------------------------------------------------------
  // Placement reference: tables, store and the sequential rule
  // ------------------------------------------------------------
  bit         way_valid [2][2][BUCKETS][WAYS];
  logic [9:0] way_tag [2][2][BUCKETS][WAYS];
  int         way_count [2][2][BUCKETS][WAYS];
  bit         way_continue [2][2][BUCKETS][WAYS];
  int         store_group [ENTRIES];
  int         store_count [ENTRIES][2];
  bit         store_continue [ENTRIES];
  int         store_used;
  int         merge_visits;
  bit         lost_in [int];
  int         lost_rows;

  function automatic void model_clear();
    for (int s = 0; s < 2; s++) begin
      for (int m = 0; m < 2; m++) begin
        for (int b = 0; b < BUCKETS; b++) begin
          for (int w = 0; w < WAYS; w++) begin
            way_valid[s][m][b][w]    = 1'b0;
            way_tag[s][m][b][w]      = '0;
            way_count[s][m][b][w]    = 0;
            way_continue[s][m][b][w] = 1'b0;
          end
        end
      end
    end
    lost_in.delete();
    store_used   = 0;
    merge_visits = 0;
    lost_rows    = 0;
    row_count0.delete();
    row_count1.delete();
    row_continue0.delete();
    row_continue1.delete();
  endfunction

  function automatic int saturate(int count);
    return count >= COUNT_LIMIT ? COUNT_LIMIT : count + 1;
  endfunction

  // Returns 1 when the row is counted
  function automatic bit model_count(int slot, logic [15:0] group, bit continues);
    int         bucket;
    logic [9:0] tag;
    int         primary;
    bucket  = bucket_of(group);
    tag     = tag_of(group);
    primary = int'(tag[0]);

    // Valid way of the group
    for (int m = 0; m < 2; m++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (way_valid[slot][m][bucket][w] && way_tag[slot][m][bucket][w] == tag) begin
          way_count[slot][m][bucket][w]    = saturate(way_count[slot][m][bucket][w]);
          way_continue[slot][m][bucket][w] = way_continue[slot][m][bucket][w] | continues;
          return 1'b1;
        end
      end
    end

    // Overflow entry of the group
    for (int e = 0; e < store_used; e++) begin
      if (store_group[e] == int'(group)) begin
        store_count[e][slot] = saturate(store_count[e][slot]);
        store_continue[e]    = store_continue[e] | continues;
        return 1'b1;
      end
    end

    // New way, primary macro first
    for (int k = 0; k < 2; k++) begin
      int m;
      m = k == 0 ? primary : 1 - primary;
      for (int w = 0; w < WAYS; w++) begin
        if (!way_valid[slot][m][bucket][w]) begin
          way_valid[slot][m][bucket][w]    = 1'b1;
          way_tag[slot][m][bucket][w]      = tag;
          way_count[slot][m][bucket][w]    = 1;
          way_continue[slot][m][bucket][w] = continues;
          return 1'b1;
        end
      end
    end

    // New overflow entry
    if (store_used < ENTRIES) begin
      store_group[store_used]       = int'(group);
      store_count[store_used][0]    = 0;
      store_count[store_used][1]    = 0;
      store_count[store_used][slot] = 1;
      store_continue[store_used]    = continues;
      store_used++;
      return 1'b1;
    end

    lost_in[slot << 16 | int'(group)] = 1'b1;
    lost_rows++;
    return 1'b0;
  endfunction

  function automatic void model_merge();
    merge_visits = 0;
    for (int e = 0; e < store_used; e++) begin
      logic [15:0] group;
      int          bucket;
      logic [9:0]  tag;
      group  = 16'(store_group[e]);
      bucket = bucket_of(group);
      tag    = tag_of(group);
      if (store_count[e][0] == 0 || store_count[e][1] == 0) begin
        merge_visits++;
      end
      for (int s = 0; s < 2; s++) begin
        if (store_count[e][s] == 0) begin
          for (int m = 0; m < 2; m++) begin
            for (int w = 0; w < WAYS; w++) begin
              if (way_valid[s][m][bucket][w] && way_tag[s][m][bucket][w] == tag) begin
                store_count[e][s]     = way_count[s][m][bucket][w];
                store_continue[e]     = store_continue[e] | way_continue[s][m][bucket][w];
                way_valid[s][m][bucket][w] = 1'b0;
              end
            end
          end
        end
      end
    end
  endfunction

  // ------------------------------------------------------------
  // Expected list after the merge
  // ------------------------------------------------------------
  typedef struct {
    int          group;
    int          count0;
    int          count1;
    bit          continues;
    logic [10:0] handle;
  } entry_t;

  entry_t list [$];
  int     list_index [int];
  int     bucket_cycles;
  int     overflow_cycles;

  function automatic void model_list();
    list.delete();
    list_index.delete();
    bucket_cycles = 0;
    for (int b = 0; b < BUCKETS; b++) begin
      int size;
      size = list.size();
      for (int m = 0; m < 2; m++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (way_valid[0][m][b][w]) begin
            entry_t entry;
            entry.group     = int'(group_of(b, way_tag[0][m][b][w]));
            entry.count0    = way_count[0][m][b][w];
            entry.count1    = 0;
            entry.continues = way_continue[0][m][b][w];
            entry.handle    = {1'b0, 2'(m), 6'(b), 2'(w)};
            for (int p = 0; p < 2; p++) begin
              for (int v = 0; v < WAYS; v++) begin
                if (way_valid[1][p][b][v] && way_tag[1][p][b][v] == way_tag[0][m][b][w]) begin
                  entry.count1    = way_count[1][p][b][v];
                  entry.continues = entry.continues | way_continue[1][p][b][v];
                end
              end
            end
            list.push_back(entry);
          end
        end
      end
      for (int m = 0; m < 2; m++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (way_valid[1][m][b][w]) begin
            bit partnered;
            partnered = 1'b0;
            for (int p = 0; p < 2; p++) begin
              for (int v = 0; v < WAYS; v++) begin
                if (way_valid[0][p][b][v] && way_tag[0][p][b][v] == way_tag[1][m][b][w]) begin
                  partnered = 1'b1;
                end
              end
            end
            if (!partnered) begin
              entry_t entry;
              entry.group     = int'(group_of(b, way_tag[1][m][b][w]));
              entry.count0    = 0;
              entry.count1    = way_count[1][m][b][w];
              entry.continues = way_continue[1][m][b][w];
              entry.handle    = {1'b0, 2'(2 + m), 6'(b), 2'(w)};
              list.push_back(entry);
            end
          end
        end
      end
      bucket_cycles += (list.size() - size + 3) / 4;
    end
    for (int e = 0; e < store_used; e++) begin
      entry_t entry;
      entry.group     = store_group[e];
      entry.count0    = store_count[e][0];
      entry.count1    = store_count[e][1];
      entry.continues = store_continue[e];
      entry.handle    = {1'b1, 4'b0000, 6'(e)};
      list.push_back(entry);
    end
    overflow_cycles = (store_used + 3) / 4;
    for (int i = 0; i < list.size(); i++) begin
      list_index[list[i].group] = i;
    end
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
      if (!row_count0.exists(int'(group0))) begin
        row_count0[int'(group0)] = 0;
      end
      row_count0[int'(group0)]++;
      if (model_count(0, group0, continues[0]) && continues[0]) begin
        row_continue0[int'(group0)] = 1'b1;
      end
    end
    if (present[1]) begin
      if (!row_count1.exists(int'(group1))) begin
        row_count1[int'(group1)] = 0;
      end
      row_count1[int'(group1)]++;
      if (model_count(1, group1, continues[1]) && continues[1]) begin
        row_continue1[int'(group1)] = 1'b1;
      end
    end
  endfunction

  // Rows of a group list, shuffled and packed two a beat
  function automatic void add_rows(int groups [$], int rows_each, int continue_percent);
    int rows [$];
    bit marks [$];
    foreach (groups[g]) begin
      bit continues;
      continues = $urandom_range(0, 99) < continue_percent;
      for (int r = 0; r < rows_each; r++) begin
        rows.push_back(groups[g]);
        marks.push_back(continues && $urandom_range(0, 3) == 0);
      end
    end
    for (int i = rows.size() - 1; i > 0; i--) begin
      int j;
      int swap_row;
      bit swap_mark;
      j         = $urandom_range(0, i);
      swap_row  = rows[i];
      rows[i]   = rows[j];
      rows[j]   = swap_row;
      swap_mark = marks[i];
      marks[i]  = marks[j];
      marks[j]  = swap_mark;
    end
    for (int i = 0; i < rows.size(); i += 2) begin
      if (i + 1 < rows.size()) begin
        add_beat(2'b11, 16'(rows[i]), 16'(rows[i + 1]), {marks[i + 1], marks[i]});
      end else begin
        add_beat(2'b01, 16'(rows[i]), 16'h0, {1'b0, marks[i]});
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

  // Distinct groups of one bucket
  function automatic void bucket_groups(int bucket, int count, ref int groups [$]);
    bit taken [int];
    groups.delete();
    while (groups.size() < count) begin
      logic [9:0] tag;
      tag = 10'($urandom_range(0, 1023));
      if (!taken.exists(int'(tag))) begin
        taken[int'(tag)] = 1'b1;
        groups.push_back(int'(group_of(bucket, tag)));
      end
    end
  endfunction

  // ------------------------------------------------------------
  // Drivers
  // ------------------------------------------------------------
  int lost_seen;
  int pass_end_cycle;
  int merge_cycles;

  task automatic idle_inputs();
    batch_start       = 1'b0;
    pass_one_end      = 1'b0;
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
    merge_cycles = cycle - pass_end_cycle;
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
  bit settled [int];

  task automatic check_lookup(logic [15:0] group);
    int  guard;
    bit  found;
    int  count0;
    int  count1;
    bit  continues;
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
    // Read an index only once it is known, so that no index is made
    found     = list_index.exists(int'(group));
    count0    = 0;
    count1    = 0;
    continues = 1'b0;
    if (found) begin
      count0    = list[list_index[int'(group)]].count0;
      count1    = list[list_index[int'(group)]].count1;
      continues = list[list_index[int'(group)]].continues;
    end
    if (lookup_found != found || (found && (int'(lookup_count0) != count0 || int'(lookup_count1) != count1
                                            || lookup_continue != continues))) begin
      fail($sformatf("lookup of %h: found %b n0 %0d n1 %0d c %b, expected %b %0d %0d %b", group,
                     lookup_found, lookup_count0, lookup_count1, lookup_continue, found, count0, count1,
                     continues));
    end
    if (found) begin
      settled[int'(group)] = 1'b1;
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
      for (int l = 0; l < 4; l++) begin
        if (read_valid[l] && $urandom_range(0, 1) == 1) begin
          settles[44 + l]        = 1'b1;
          settles[11*l +: 11]    = read_entry[11*l +: 11];
          settled[int'(read_group[16*l +: 16])] = 1'b1;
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
        for (int l = 0; l < 4; l++) begin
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

  // One pass of the read-out. Every entry not settled before it must come
  // once, in list order, at the lane of its index plus the round.
  task automatic read_round_check(int round, bit fast, bit settle_some, output int cycles);
    bit settled_before [int];
    bit seen [int];
    int start_cycle;
    int guard;
    int last_index;
    int cycle_index;
    int last_cycle;
    int cycle_count;
    settled_before = settled;
    records.delete();
    end_cycle = -1;
    @(negedge clk);
    read_start  = 1'b1;
    read_fast   = fast;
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
      if (!fast && cycle_count > 1) begin
        fail($sformatf("round %0d: %0d entries in one cycle", round, cycle_count));
      end
      if (!list_index.exists(record.group)) begin
        fail($sformatf("round %0d: group %h is not in the list", round, record.group));
        continue;
      end
      index = list_index[record.group];
      if (seen.exists(index)) begin
        fail($sformatf("round %0d: group %h read twice", round, record.group));
      end
      seen[index] = 1'b1;
      if (settled_before.exists(record.group)) begin
        fail($sformatf("round %0d: settled group %h read", round, record.group));
      end
      if (record.lane != (index + round) % 4) begin
        fail($sformatf("round %0d: group %h of index %0d at lane %0d", round, record.group, index,
                       record.lane));
      end
      if (index <= last_index) begin
        fail($sformatf("round %0d: group %h of index %0d after index %0d", round, record.group, index,
                       last_index));
      end
      if (record.count0 != list[index].count0 || record.count1 != list[index].count1
          || record.continues != list[index].continues || record.handle != list[index].handle) begin
        fail($sformatf("round %0d: group %h n0 %0d n1 %0d c %b entry %h, expected %0d %0d %b %h", round,
                       record.group, record.count0, record.count1, record.continues, record.handle,
                       list[index].count0, list[index].count1, list[index].continues,
                       list[index].handle));
      end
      cycle_index = index > cycle_index ? index : cycle_index;
      last_cycle  = record.cycle;
      checked++;
    end
    for (int i = 0; i < list.size(); i++) begin
      if (!seen.exists(i) && !settled_before.exists(list[i].group)) begin
        fail($sformatf("round %0d: group %h of index %0d never read", round, list[i].group, i));
      end
    end
  endtask

  // ------------------------------------------------------------
  // Batch check against the simple reference
  // ------------------------------------------------------------
  // A group that loses its rows in a slot is listed with a count of zero
  // there, and one that loses both is not listed. Its rows are in the
  // lost count instead.
  task automatic check_counts(string name, bit lookups);
    int groups [int];
    int rounds_cycles;
    int round_one_cycles;

    model_merge();
    model_list();
    settled.delete();

    if (inject_miss) begin
      foreach (row_count0[group]) begin
        row_count0[group]++;
        break;
      end
    end

    // Lost rows and COUNTER_FULL
    if (lost_seen != lost_rows) begin
      fail($sformatf("%s: %0d rows lost, expected %0d", name, lost_seen, lost_rows));
    end

    // Lookups: a few listed groups, one lost in both slots, one absent
    if (lookups) begin
      for (int k = 0; k < 4 && list.size() > 4; k++) begin
        int pick;
        do begin
          pick = list[$urandom_range(0, list.size() - 1)].group;
        end while (settled.exists(pick));
        check_lookup(16'(pick));
      end
      foreach (row_count0[group]) begin
        if (lost_in.exists(group) && !list_index.exists(group)) begin
          check_lookup(16'(group));
          break;
        end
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

    // First round, four a cycle, with settles
    ready_percent = 100;
    read_round_check(0, 1'b1, 1'b1, rounds_cycles);

    // Every group against the simple reference
    foreach (row_count0[group]) begin
      groups[group] = 1;
    end
    foreach (row_count1[group]) begin
      groups[group] = 1;
    end
    foreach (groups[group]) begin
      int want0;
      int want1;
      bit want_continue;
      want0 = 0;
      want1 = 0;
      if (row_count0.exists(group) && !lost_in.exists(group)) begin
        want0 = row_count0[group];
      end
      if (row_count1.exists(group) && !lost_in.exists(1 << 16 | group)) begin
        want1 = row_count1[group];
      end
      want0 = want0 > COUNT_LIMIT ? COUNT_LIMIT : want0;
      want1 = want1 > COUNT_LIMIT ? COUNT_LIMIT : want1;
      want_continue = (row_continue0.exists(group) && want0 != 0) || (row_continue1.exists(group) && want1 != 0);
      if (want0 == 0 && want1 == 0) begin
        if (list_index.exists(group)) begin
          fail($sformatf("%s: group %h lost in both slots is listed", name, group));
        end
      end else if (!list_index.exists(group)) begin
        fail($sformatf("%s: group %h is not listed", name, group));
      end else begin
        entry_t entry;
        entry = list[list_index[group]];
        if (entry.count0 != want0 || entry.count1 != want1 || entry.continues != want_continue) begin
          fail($sformatf("%s: group %h n0 %0d n1 %0d c %b, expected %0d %0d %b", name, group,
                         entry.count0, entry.count1, entry.continues, want0, want1, want_continue));
        end
      end
      checked++;
    end

    // Second round, one a cycle, at lane index + 1, with stalls
    repeat (4) @(negedge clk);
    ready_percent = 60;
    read_round_check(1, 1'b0, 1'b0, round_one_cycles);
    ready_percent = 100;

    $display("FIGURE %s groups %0d entries %0d lost_rows %0d idle_after %0d", name, groups.size(), store_used,
             lost_rows, merge_cycles);
    $display("FIGURE %s readout_round0 %0d readout_round1 %0d buckets %0d overflow %0d", name, rounds_cycles,
             round_one_cycles, bucket_cycles, overflow_cycles);
  endtask

  task automatic run_batch(string name, bit lookups, bit start_now = 1'b0);
    drive_pass(-1, start_now);
    wait_idle();
    check_counts(name, lookups);
    beats.delete();
  endtask

  // ------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------
  task automatic case_random();
    int groups [$];
    model_clear();
    random_groups(256, groups);
    add_rows(groups, 16, 10);
    run_batch("random", 1'b1);
  endtask

  // Slot 0 holds one group in all 2,048 beats, so its count saturates,
  // and slot 1 the other 255 groups
  task automatic case_one_group(int slot);
    int groups [$];
    int others [$];
    int rows [$];
    model_clear();
    random_groups(256, groups);
    for (int g = 1; g < 256; g++) begin
      for (int r = 0; r < 8; r++) begin
        others.push_back(groups[g]);
      end
    end
    for (int i = others.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j         = $urandom_range(0, i);
      swap      = others[i];
      others[i] = others[j];
      others[j] = swap;
    end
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
    run_batch(slot == 0 ? "one_group_slot0" : "one_group_slot1", 1'b1);
  endtask

  // Both rows of every beat fall in one bucket. With spread set, 64
  // buckets of four groups. Without, one bucket holds 16 groups, so
  // both slots take entries in the same beats.
  task automatic case_same_bucket(bit spread);
    int by_bucket [BUCKETS][$];
    int pairs [$];
    model_clear();
    for (int b = 0; b < BUCKETS; b++) begin
      int groups [$];
      int count;
      count = spread ? 4 : (b == 9 ? 16 : (b < 49 ? 5 : 0));
      if (count != 0) begin
        bucket_groups(b, count, groups);
        foreach (groups[g]) begin
          for (int r = 0; r < 16; r++) begin
            by_bucket[b].push_back(groups[g]);
          end
        end
        for (int i = by_bucket[b].size() - 1; i > 0; i--) begin
          int j;
          int swap;
          j               = $urandom_range(0, i);
          swap            = by_bucket[b][i];
          by_bucket[b][i] = by_bucket[b][j];
          by_bucket[b][j] = swap;
        end
        for (int i = 0; i < by_bucket[b].size(); i += 2) begin
          pairs.push_back(b * 4096 + i);
        end
      end
    end
    for (int i = pairs.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j        = $urandom_range(0, i);
      swap     = pairs[i];
      pairs[i] = pairs[j];
      pairs[j] = swap;
    end
    foreach (pairs[p]) begin
      int b;
      int i;
      b = pairs[p] / 4096;
      i = pairs[p] % 4096;
      add_beat(2'b11, 16'(by_bucket[b][i]), 16'(by_bucket[b][i + 1]), {1'b0, $urandom_range(0, 31) == 0});
    end
    run_batch(spread ? "same_bucket_spread" : "same_bucket_heavy", 1'b1);
  endtask

  // Slot 0 fills the ways of 24 buckets and then the whole store, and
  // the last groups to arrive lose their rows, while slot 1 repeats one
  // group of a filled bucket in every beat
  task automatic case_fill();
    int groups [$];
    int rows [$];
    int repeated;
    model_clear();
    for (int b = 0; b < 24; b++) begin
      int bucket [$];
      bucket_groups(b * 2 + 1, 10, bucket);
      foreach (bucket[g]) begin
        groups.push_back(bucket[g]);
      end
    end
    begin
      int spare [$];
      bit clash;
      do begin
        bucket_groups(1, 1, spare);
        clash = 1'b0;
        foreach (groups[g]) begin
          clash = clash || groups[g] == spare[0];
        end
      end while (clash);
      repeated = spare[0];
    end
    foreach (groups[g]) begin
      for (int r = 0; r < 8; r++) begin
        rows.push_back(groups[g]);
      end
    end
    for (int i = rows.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j       = $urandom_range(0, i);
      swap    = rows[i];
      rows[i] = rows[j];
      rows[j] = swap;
    end
    foreach (rows[i]) begin
      add_beat(2'b11, 16'(rows[i]), 16'(repeated), 2'b00);
    end
    run_batch("fill", 1'b1);
    if (lost_rows == 0) begin
      fail("fill: the case lost no rows");
    end
  endtask

  // Four buckets of 64 groups, so both slots lose rows and some groups
  // keep no count at all
  task automatic case_four_buckets();
    int groups [$];
    model_clear();
    for (int x = 0; x < 256; x++) begin
      groups.push_back(int'(group_of(x % 4, 10'(x / 4))));
    end
    add_rows(groups, 16, 10);
    run_batch("four_buckets", 1'b1);
    if (lost_rows == 0) begin
      fail("four_buckets: the case lost no rows");
    end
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
    run_batch("after_reset", 1'b0, 1'b1);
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

    case_random();
    case_random();
    case_one_group(0);
    case_one_group(1);
    case_same_bucket(1'b1);
    case_same_bucket(1'b0);
    case_fill();
    case_four_buckets();
    case_reset();

    if (errors == 0) begin
      $display("PASS hash_counter_tb, %0d checks", checked);
    end else begin
      $fatal(1, "FAIL hash_counter_tb: %0d errors in %0d checks", errors, checked);
    end
    $finish;
  end

endmodule
