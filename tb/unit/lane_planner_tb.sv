// ==============================================================
// lane_planner_tb.sv
// Counter, planner and carry table against the plan rule
// ==============================================================

module lane_planner_tb;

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
  // Devices under test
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
  logic         carry_read;
  logic [5:0]   carry_read_index;
  logic [27:0]  carry_read_data;
  logic         carry_write;
  logic [5:0]   carry_write_index;
  logic [27:0]  carry_write_data;
  logic         carry_commit;
  logic [6:0]   carry_commit_count;
  logic [39:0]  carry_commit_lane_words;
  logic [6:0]   carry_count;
  logic [39:0]  carry_lane_words;
  logic         plan_start;
  logic         plan_done;
  logic         plan_clear;
  logic [3:0]   plan_load;
  logic [63:0]  plan_group;
  logic [43:0]  plan_count0;
  logic [43:0]  plan_count1;
  logic [3:0]   plan_carried;
  logic [43:0]  plan_carry_count;
  logic [3:0]   plan_continue;
  logic [7:0]   plan_status;
  logic         unplaced_valid;
  logic         unplaced_ready;
  logic [15:0]  unplaced_group;
  logic [9:0]   group_count;
  logic         unplaced_event;
  logic         carry_full_event;
  logic         table_clear;

  // MBIST data is read by the MBIST engine, not checked here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] counter_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  hash_counter u_counter (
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
    .bist_rdata        (counter_rdata)
  );

  lane_planner u_planner (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .plan_start              (plan_start),
    .plan_done               (plan_done),
    .list_size               (list_size),
    .list_max_count0         (list_max_count0),
    .list_max_count1         (list_max_count1),
    .list_max_rows           (list_max_rows),
    .list_continuing         (list_continuing),
    .lookup_valid            (lookup_valid),
    .lookup_group            (lookup_group),
    .lookup_done             (lookup_done),
    .lookup_found            (lookup_found),
    .lookup_count0           (lookup_count0),
    .lookup_count1           (lookup_count1),
    .lookup_continue         (lookup_continue),
    .read_start              (read_start),
    .read_fast               (read_fast),
    .read_round              (read_round),
    .read_valid              (read_valid),
    .read_ready              (read_ready),
    .read_group              (read_group),
    .read_count0             (read_count0),
    .read_count1             (read_count1),
    .read_continue           (read_continue),
    .read_entry              (read_entry),
    .read_end                (read_end),
    .read_settle             (read_settle),
    .read_settle_entry       (read_settle_entry),
    .carry_read              (carry_read),
    .carry_read_index        (carry_read_index),
    .carry_read_data         (carry_read_data),
    .carry_write             (carry_write),
    .carry_write_index       (carry_write_index),
    .carry_write_data        (carry_write_data),
    .carry_commit            (carry_commit),
    .carry_commit_count      (carry_commit_count),
    .carry_commit_lane_words (carry_commit_lane_words),
    .carry_count             (carry_count),
    .carry_lane_words        (carry_lane_words),
    .plan_clear              (plan_clear),
    .plan_load               (plan_load),
    .plan_group              (plan_group),
    .plan_count0             (plan_count0),
    .plan_count1             (plan_count1),
    .plan_carried            (plan_carried),
    .plan_carry_count        (plan_carry_count),
    .plan_continue           (plan_continue),
    .plan_status             (plan_status),
    .unplaced_valid          (unplaced_valid),
    .unplaced_ready          (unplaced_ready),
    .unplaced_group          (unplaced_group),
    .group_count             (group_count),
    .unplaced_event          (unplaced_event),
    .carry_full_event        (carry_full_event)
  );

  carry_table u_carry (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (table_clear),
    .read              (carry_read),
    .read_index        (carry_read_index),
    .read_data         (carry_read_data),
    .write             (carry_write),
    .write_index       (carry_write_index),
    .write_data        (carry_write_data),
    .commit            (carry_commit),
    .commit_count      (carry_commit_count),
    .commit_lane_words (carry_commit_lane_words),
    .carry_count       (carry_count),
    .lane_words        (carry_lane_words),
    .bist_mode         (1'b0),
    .bist_req          (1'b0),
    .bist_write        (1'b0),
    .bist_addr         (6'd0),
    .bist_wdata        (28'd0)
  );

  // ------------------------------------------------------------
  // Reference: placement, then plan
  // ------------------------------------------------------------
  typedef struct {
    int group;
    int count0;
    int count1;
    bit carry_on;
  } entry_t;

  typedef struct {
    int group;
    int lane;
    int rows;
  } carry_t;

  typedef struct {
    int group;
    int count0;
    int count1;
    bit carried;
    int carry_count;
    bit carry_on;
    int status;
  } load_t;

  typedef struct {
    bit [1:0] present;
    int       group0;
    int       group1;
    bit [1:0] carry_on;
  } beat_t;

  int     way_group [4][64][2];
  entry_t way_entry [4][64][2];
  entry_t overflow_entry[$];
  entry_t counted[$];
  int     expected_lost;
  int     got_lost;
  carry_t carry_table_model[$];

  load_t  expected_carried[4][$];
  load_t  expected_list[4][$];
  int     expected_unplaced[$];
  carry_t expected_carry[$];
  int     expected_groups;
  int     expected_unplaced_events;
  int     expected_carry_full_events;
  int     dump;

  function automatic int hash_of(int group);
    return (group & 'hFF00) | ((group & 'hFF) ^ (group >> 8));
  endfunction

  function automatic int place_of(int group, bit insert);
    int h;
    int b;
    int w;
    h = hash_of(group);
    for (int pass = 0; pass < 2; pass++) begin
      b = pass == 0 ? h & 3 : (h & 3) ^ 2;
      w = pass == 0 ? (h >> 2) & 63 : ((h >> 2) & 63) ^ ((h >> 8) & 63);
      for (int way = 0; way < 2; way++) begin
        if (way_group[b][w][way] == group) begin
          return b * 128 + w * 2 + way;
        end
      end
    end
    foreach (overflow_entry[e]) begin
      if (overflow_entry[e].group == group) begin
        return 512 + e;
      end
    end
    if (!insert) begin
      return -1;
    end
    for (int pass = 0; pass < 2; pass++) begin
      b = pass == 0 ? h & 3 : (h & 3) ^ 2;
      w = pass == 0 ? (h >> 2) & 63 : ((h >> 2) & 63) ^ ((h >> 8) & 63);
      for (int way = 0; way < 2; way++) begin
        if (way_group[b][w][way] < 0) begin
          way_group[b][w][way] = group;
          way_entry[b][w][way] = '{group, 0, 0, 1'b0};
          return b * 128 + w * 2 + way;
        end
      end
    end
    if (overflow_entry.size() < 32) begin
      overflow_entry.push_back('{group, 0, 0, 1'b0});
      return 512 + overflow_entry.size() - 1;
    end
    return -1;
  endfunction

  function automatic void count_row(int group, int add0, int add1, bit carry_on);
    int     place;
    entry_t entry;
    place = place_of(group, 1'b1);
    if (place < 0) begin
      expected_lost += add0 + add1;
      return;
    end
    entry = place >= 512 ? overflow_entry[place - 512] : way_entry[place / 128][(place / 2) % 64][place % 2];
    entry.count0   = entry.count0 + add0 > 2047 ? 2047 : entry.count0 + add0;
    entry.count1   = entry.count1 + add1 > 2047 ? 2047 : entry.count1 + add1;
    entry.carry_on = entry.carry_on | carry_on;
    if (place >= 512) begin
      overflow_entry[place - 512] = entry;
    end else begin
      way_entry[place / 128][(place / 2) % 64][place % 2] = entry;
    end
  endfunction

  function automatic void reference_count(ref beat_t beats[$]);
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 64; w++) begin
        way_group[b][w][0] = -1;
        way_group[b][w][1] = -1;
      end
    end
    overflow_entry.delete();
    expected_lost = 0;
    foreach (beats[i]) begin
      if (beats[i].present == 2'b11 && beats[i].group0 == beats[i].group1) begin
        count_row(beats[i].group0, 1, 1, beats[i].carry_on[0] | beats[i].carry_on[1]);
      end else begin
        if (beats[i].present[0]) begin
          count_row(beats[i].group0, 1, 0, beats[i].carry_on[0]);
        end
        if (beats[i].present[1]) begin
          count_row(beats[i].group1, 0, 1, beats[i].carry_on[1]);
        end
      end
    end
    counted.delete();
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 64; w++) begin
        for (int way = 0; way < 2; way++) begin
          if (way_group[b][w][way] >= 0) begin
            counted.push_back(way_entry[b][w][way]);
          end
        end
      end
    end
    foreach (overflow_entry[e]) begin
      counted.push_back(overflow_entry[e]);
    end
  endfunction

  // Lane load of the capacity rule
  typedef struct {
    int groups;
    int side0;
    int side1;
    int total;
    int merge;
  } lane_t;

  function automatic int words_of(int rows);
    return (rows + 1) / 2;
  endfunction

  function automatic int merge_of(int count0, int count1);
    return count0 + count1 > 16 ? words_of(count0 + count1) : 0;
  endfunction

  function automatic bit lane_fits(lane_t lane, int count0, int count1);
    int merge;
    merge = lane.merge > merge_of(count0, count1) ? lane.merge : merge_of(count0, count1);
    return lane.groups + 1 <= 64 && lane.side0 + words_of(count0) <= 512
        && lane.side1 + words_of(count1) <= 512
        && lane.total + words_of(count0) + words_of(count1) + merge <= 1024;
  endfunction

  function automatic void lane_add(ref lane_t lane, input int count0, input int count1);
    lane.groups++;
    lane.side0 += words_of(count0);
    lane.side1 += words_of(count1);
    lane.total += words_of(count0) + words_of(count1);
    lane.merge  = lane.merge > merge_of(count0, count1) ? lane.merge : merge_of(count0, count1);
  endfunction

  // Continuing group in plan order: carry entry or CARRY_FULL
  int carry_area_model[4];

  function automatic int carry_decide(int group, int lane, int rows);
    if (expected_carry.size() == 64 || rows > 1024 || carry_area_model[lane] + words_of(rows) > 512) begin
      expected_carry_full_events++;
      return 2;
    end
    carry_area_model[lane] += words_of(rows);
    expected_carry.push_back('{group, lane, rows});
    return 0;
  endfunction

  function automatic void reference_plan();
    lane_t  lanes[4];
    int     offer_lane[$];
    int     offer_index[$];
    int     refused_lane[$];
    int     refused_index[$];
    entry_t offers[$];
    bit     carried_group[int];

    for (int l = 0; l < 4; l++) begin
      lanes[l]            = '{0, 0, 0, 0, 0};
      carry_area_model[l] = 0;
      expected_carried[l].delete();
      expected_list[l].delete();
    end
    foreach (carry_table_model[c]) begin
      lanes[carry_table_model[c].lane].side0 += words_of(carry_table_model[c].rows);
      lanes[carry_table_model[c].lane].total += words_of(carry_table_model[c].rows);
    end
    expected_unplaced.delete();
    expected_carry.delete();
    expected_groups            = 0;
    expected_unplaced_events   = 0;
    expected_carry_full_events = 0;

    // Carried groups
    foreach (carry_table_model[c]) begin
      carry_t carry;
      entry_t entry;
      load_t  load;
      carry = carry_table_model[c];
      carried_group[carry.group] = 1'b1;
      entry = '{carry.group, 0, 0, 1'b0};
      foreach (counted[i]) begin
        if (counted[i].group == carry.group) begin
          entry = counted[i];
        end
      end
      load = '{carry.group, entry.count0, entry.count1, 1'b1, carry.rows, 1'b0, 0};
      if (lane_fits(lanes[carry.lane], entry.count0, entry.count1)) begin
        lane_add(lanes[carry.lane], entry.count0, entry.count1);
        if (entry.carry_on) begin
          load.status   = carry_decide(carry.group, carry.lane, carry.rows + entry.count0 + entry.count1);
          load.carry_on = load.status == 0;
        end
      end else begin
        lanes[carry.lane].groups++;
        load.status = 1;
        load.count0 = 0;
        load.count1 = 0;
        expected_unplaced_events++;
      end
      expected_carried[carry.lane].push_back(load);
      expected_groups++;
    end

    // List in rounds
    foreach (counted[i]) begin
      if (!carried_group.exists(counted[i].group)) begin
        offers.push_back(counted[i]);
      end
    end
    foreach (offers[i]) begin
      offer_index.push_back(i);
      offer_lane.push_back(i % 4);
    end
    for (int round = 0; round < 4; round++) begin
      refused_index.delete();
      refused_lane.delete();
      foreach (offer_index[k]) begin
        entry_t entry;
        int     lane;
        entry = offers[offer_index[k]];
        lane  = offer_lane[k];
        if (lane_fits(lanes[lane], entry.count0, entry.count1)) begin
          load_t load;
          lane_add(lanes[lane], entry.count0, entry.count1);
          load = '{entry.group, entry.count0, entry.count1, 1'b0, 0, 1'b0, 0};
          if (entry.carry_on) begin
            load.status   = carry_decide(entry.group, lane, entry.count0 + entry.count1);
            load.carry_on = load.status == 0;
          end
          expected_list[lane].push_back(load);
          expected_groups++;
        end else begin
          refused_index.push_back(offer_index[k]);
          refused_lane.push_back((lane + 1) % 4);
        end
      end
      offer_index = refused_index;
      offer_lane  = refused_lane;
    end
    foreach (offer_index[k]) begin
      expected_unplaced.push_back(offers[offer_index[k]].group);
      expected_unplaced_events++;
      expected_groups++;
    end
  endfunction

  // ------------------------------------------------------------
  // Monitors
  // ------------------------------------------------------------
  load_t got_loads[4][$];
  int    got_unplaced[$];
  int    got_unplaced_events;
  int    got_carry_full_events;
  int    got_clears;
  bit    random_ready;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < 4; l++) begin
        if (plan_load[l]) begin
          got_loads[l].push_back('{int'(plan_group[16*l +: 16]), int'(plan_count0[11*l +: 11]),
                                   int'(plan_count1[11*l +: 11]), plan_carried[l],
                                   int'(plan_carry_count[11*l +: 11]), plan_continue[l],
                                   int'(plan_status[2*l +: 2])});
        end
      end
      if (unplaced_valid && unplaced_ready) begin
        got_unplaced.push_back(int'(unplaced_group));
      end
      got_unplaced_events   <= got_unplaced_events + int'(unplaced_event);
      got_carry_full_events <= got_carry_full_events + int'(carry_full_event);
      got_clears            <= got_clears + int'(plan_clear);
      got_lost              <= got_lost + (counter_lost ? int'(counter_lost_rows) : 0);
    end
  end

  always @(negedge clk) begin
    unplaced_ready <= random_ready ? 1'($urandom_range(3, 0) == 0) : 1'b1;
  end

  // ------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------
  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      if (errors <= 30) begin
        $display("ERROR %s", message);
      end
    end
  endtask

  function automatic bit same_load(load_t a, load_t b);
    return a.group == b.group && a.count0 == b.count0 && a.count1 == b.count1
        && a.carried == b.carried && a.carry_count == b.carry_count
        && a.carry_on == b.carry_on && a.status == b.status;
  endfunction

  function automatic string load_text(load_t load);
    return $sformatf("%h n=%0d/%0d carried=%0d/%0d continue=%0d status=%0d", load.group, load.count0,
                     load.count1, load.carried, load.carry_count, load.carry_on, load.status);
  endfunction

  task automatic reset_dut();
    rst_n          = 1'b0;
    batch_start    = 1'b0;
    count_valid    = 1'b0;
    count_present  = 2'b00;
    count_group0   = '0;
    count_group1   = '0;
    count_continue = 2'b00;
    plan_start     = 1'b0;
    table_clear    = 1'b0;
    random_ready   = 1'b0;
    carry_table_model.delete();
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);
    #1;
  endtask

  task automatic count_pass(ref beat_t beats[$], output int cycles);
    int first;
    batch_start = 1'b1;
    got_lost    = 0;
    @(posedge clk);
    #1 batch_start = 1'b0;
    first = cycle;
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
      #1;
    end
    count_valid = 1'b0;
    @(posedge clk);
    while (!counter_idle) begin
      @(posedge clk);
    end
    cycles = cycle - first;
    repeat (3) @(posedge clk);
    #1;
  endtask

  // One batch: count, plan, compare. Returns the plan cycles.
  task automatic run_batch(input string name, ref beat_t beats[$], output int plan_cycles,
                           output bit fast);
    int count_cycles;
    int first;
    int list_loads;

    reference_count(beats);
    reference_plan();
    if (dump != 0) begin
      $fdisplay(dump, "batch %s", name);
      foreach (carry_table_model[c]) begin
        $fdisplay(dump, "carry %0d %0d %0d", carry_table_model[c].group, carry_table_model[c].lane,
                  carry_table_model[c].rows);
      end
      foreach (beats[i]) begin
        $fdisplay(dump, "beat %0d %0d %0d %0d", beats[i].present, beats[i].group0, beats[i].group1,
                  beats[i].carry_on);
      end
    end
    count_pass(beats, count_cycles);

    for (int l = 0; l < 4; l++) begin
      got_loads[l].delete();
    end
    got_unplaced.delete();
    got_unplaced_events   = 0;
    got_carry_full_events = 0;
    got_clears            = 0;
    fast                  = 1'b0;

    plan_start = 1'b1;
    first      = cycle;
    @(posedge clk);
    #1 plan_start = 1'b0;
    while (!plan_done) begin
      if (read_start && read_fast) begin
        fast = 1'b1;
      end
      @(posedge clk);
      #1;
    end
    plan_cycles = cycle - first;
    repeat (3) @(posedge clk);
    while (got_unplaced.size() < expected_unplaced.size() && cycle - first < 20000) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
    #1;

    // Loads: carried groups in exact order, then the list, in exact
    // order unless the fast read-out was used
    check(got_lost == expected_lost, $sformatf("%s: %0d lost rows, expected %0d", name, got_lost,
                                               expected_lost));
    check(got_clears == 1, $sformatf("%s: %0d plan clears", name, got_clears));
    list_loads = 0;
    for (int l = 0; l < 4; l++) begin
      int n_carried;
      n_carried = expected_carried[l].size();
      check(got_loads[l].size() == n_carried + expected_list[l].size(),
            $sformatf("%s: lane %0d got %0d loads, expected %0d", name, l, got_loads[l].size(),
                      n_carried + expected_list[l].size()));
      foreach (expected_carried[l][k]) begin
        if (k < got_loads[l].size()) begin
          check(same_load(got_loads[l][k], expected_carried[l][k]),
                $sformatf("%s: lane %0d carried load %0d: got %s, expected %s", name, l, k,
                          load_text(got_loads[l][k]), load_text(expected_carried[l][k])));
        end
      end
      foreach (expected_list[l][k]) begin
        if (fast) begin
          int matched;
          matched = 0;
          for (int g = n_carried; g < got_loads[l].size(); g++) begin
            if (same_load(got_loads[l][g], expected_list[l][k])) begin
              matched++;
            end
          end
          check(matched == 1, $sformatf("%s: lane %0d load %s seen %0d times", name, l,
                                        load_text(expected_list[l][k]), matched));
        end else if (n_carried + k < got_loads[l].size()) begin
          check(same_load(got_loads[l][n_carried + k], expected_list[l][k]),
                $sformatf("%s: lane %0d load %0d: got %s, expected %s", name, l, n_carried + k,
                          load_text(got_loads[l][n_carried + k]), load_text(expected_list[l][k])));
        end
      end
      list_loads += expected_list[l].size();
    end

    check(got_unplaced == expected_unplaced, $sformatf("%s: %0d UNPLACED records, expected %0d",
                                                       name, got_unplaced.size(), expected_unplaced.size()));
    check(int'(group_count) == expected_groups, $sformatf("%s: group count %0d, expected %0d", name,
                                                          group_count, expected_groups));
    check(got_unplaced_events == expected_unplaced_events,
          $sformatf("%s: %0d unplaced events, expected %0d", name, got_unplaced_events,
                    expected_unplaced_events));
    check(got_carry_full_events == expected_carry_full_events,
          $sformatf("%s: %0d carry-full events, expected %0d", name, got_carry_full_events,
                    expected_carry_full_events));

    // Carry table contents and lane carry words
    check(int'(carry_count) == expected_carry.size(), $sformatf("%s: carry count %0d, expected %0d",
                                                                name, carry_count, expected_carry.size()));
    for (int l = 0; l < 4; l++) begin
      int words;
      words = 0;
      foreach (expected_carry[c]) begin
        if (expected_carry[c].lane == l) begin
          words += words_of(expected_carry[c].rows);
        end
      end
      check(int'(carry_lane_words[10*l +: 10]) == words, $sformatf("%s: lane %0d carry words %0d, expected %0d",
                                                                  name, l, carry_lane_words[10*l +: 10], words));
    end
    foreach (expected_carry[c]) begin
      logic [27:0] stored;
      stored = u_carry.u_table.u_macro.memory[c];
      check(stored == {10'(expected_carry[c].rows - 1), 2'(expected_carry[c].lane), 16'(expected_carry[c].group)},
            $sformatf("%s: carry entry %0d is %h, expected group %h lane %0d rows %0d", name, c, stored,
                      expected_carry[c].group, expected_carry[c].lane, expected_carry[c].rows));
    end
    if (dump != 0) begin
      $fdisplay(dump, "fast %0d", fast);
      for (int l = 0; l < 4; l++) begin
        foreach (got_loads[l][k]) begin
          $fdisplay(dump, "load %0d %0d %0d %0d %0d %0d %0d %0d", l, got_loads[l][k].group,
                    got_loads[l][k].count0, got_loads[l][k].count1, got_loads[l][k].carried,
                    got_loads[l][k].carry_count, got_loads[l][k].carry_on, got_loads[l][k].status);
        end
      end
      foreach (got_unplaced[u]) begin
        $fdisplay(dump, "unplaced %0d", got_unplaced[u]);
      end
      for (int c = 0; c < int'(carry_count); c++) begin
        logic [27:0] stored;
        stored = u_carry.u_table.u_macro.memory[c];
        $fdisplay(dump, "stored %0d %0d %0d", stored[15:0], stored[17:16], int'(stored[27:18]) + 1);
      end
      $fdisplay(dump, "groups %0d", group_count);
      $fdisplay(dump, "lost %0d", got_lost);
    end
    carry_table_model = expected_carry;

    $display("%-36s %4d beats %4d groups %3d unplaced %2d carried %2d carry  pass one %4d  %-4s plan %4d cycles",
             name, beats.size(), counted.size(), expected_unplaced.size(),
             expected_carried[0].size() + expected_carried[1].size() + expected_carried[2].size()
             + expected_carried[3].size(), expected_carry.size(), count_cycles, fast ? "fast" : "list",
             plan_cycles);
  endtask

  // ------------------------------------------------------------
  // Batches
  // ------------------------------------------------------------
  typedef struct {
    int group;
    int count0;
    int count1;
    bit carry_on;
  } shape_t;

  // Rows of each slot in random order, paired into beats
  function automatic void shapes_to_beats(ref shape_t shapes[$], ref beat_t beats[$]);
    int slot_rows[2][$];
    bit slot_flags[2][$];
    beats.delete();
    foreach (shapes[s]) begin
      for (int r = 0; r < shapes[s].count0; r++) begin
        slot_rows[0].push_back(shapes[s].group);
        slot_flags[0].push_back(shapes[s].carry_on && r == 0);
      end
      for (int r = 0; r < shapes[s].count1; r++) begin
        slot_rows[1].push_back(shapes[s].group);
        slot_flags[1].push_back(shapes[s].carry_on && r == 0 && shapes[s].count0 == 0);
      end
    end
    for (int side = 0; side < 2; side++) begin
      for (int i = slot_rows[side].size() - 1; i > 0; i--) begin
        int j;
        int row;
        bit flag;
        j                    = $urandom_range(i, 0);
        row                  = slot_rows[side][i];
        slot_rows[side][i]   = slot_rows[side][j];
        slot_rows[side][j]   = row;
        flag                 = slot_flags[side][i];
        slot_flags[side][i]  = slot_flags[side][j];
        slot_flags[side][j]  = flag;
      end
    end
    for (int i = 0; i < slot_rows[0].size() || i < slot_rows[1].size(); i++) begin
      beat_t beat;
      beat.present  = {i < slot_rows[1].size(), i < slot_rows[0].size()};
      beat.group0   = beat.present[0] ? slot_rows[0][i] : 0;
      beat.group1   = beat.present[1] ? slot_rows[1][i] : 0;
      beat.carry_on = {beat.present[1] && slot_flags[1][i], beat.present[0] && slot_flags[0][i]};
      beats.push_back(beat);
    end
  endfunction

  function automatic void random_ids(input int count, ref int ids[$]);
    int taken[int];
    ids.delete();
    while (ids.size() < count) begin
      int id;
      id = int'($urandom_range(65535, 0));
      if (!taken.exists(id)) begin
        taken[id] = 1;
        ids.push_back(id);
      end
    end
  endfunction

  // Rows split between the slots at random
  function automatic shape_t shape_of(int group, int rows, bit carry_on);
    shape_t shape;
    shape.group    = group;
    shape.count0   = $urandom_range(rows, 0);
    shape.count1   = rows - shape.count0;
    shape.carry_on = carry_on;
    return shape;
  endfunction

  // A limit on the plan cycles also asks for the fast read-out
  task automatic batch_of(input string name, ref shape_t shapes[$], input int max_plan);
    beat_t beats[$];
    int    plan_cycles;
    bit    fast;
    shapes_to_beats(shapes, beats);
    run_batch(name, beats, plan_cycles, fast);
    if (max_plan > 0) begin
      check(fast, $sformatf("%s: the list was not read four a cycle", name));
      check(plan_cycles <= max_plan, $sformatf("%s: plan took %0d cycles, more than %0d", name,
                                               plan_cycles, max_plan));
    end
  endtask

  initial begin
    shape_t shapes[$];
    int     ids[$];
    int     seeds;
    int     seed;

    errors = 0;
    cycle  = 0;
    seeds  = 3;
    void'($value$plusargs("seeds=%d", seeds));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    dump = 0;
    if ($test$plusargs("dump")) begin
      string dump_name;
      void'($value$plusargs("dump=%s", dump_name));
      dump = $fopen(dump_name, "w");
    end

    reset_dut();

    // 256 groups of 16: fast read-out within 96 cycles
    for (int s = 0; s < seeds; s++) begin
      random_ids(256, ids);
      shapes.delete();
      foreach (ids[i]) begin
        shapes.push_back(shape_of(ids[i], 16, 1'b0));
      end
      batch_of($sformatf("256 random groups of 16, run %0d", s), shapes, 96);
    end
    shapes.delete();
    for (int g = 0; g < 256; g++) begin
      shapes.push_back(shape_of(g, 16, 1'b0));
    end
    batch_of("groups 0-255 of 16", shapes, 96);

    // One group of 1024 rows, 512 a slot, and one past it
    shapes = '{'{'h1234, 512, 512, 1'b0}};
    batch_of("one group of 1024", shapes, 0);
    shapes = '{'{'h1234, 513, 512, 1'b0}};
    batch_of("one group of 1025", shapes, 0);

    // 255 groups of 12 plus one of 1024
    random_ids(256, ids);
    shapes.delete();
    for (int i = 0; i < 255; i++) begin
      shapes.push_back(shape_of(ids[i], 12, 1'b0));
    end
    shapes.push_back('{ids[255], 512, 512, 1'b0});
    batch_of("255 groups of 12 and one of 1024", shapes, 0);

    random_ids(256, ids);
    shapes.delete();
    for (int i = 0; i < 255; i++) begin
      shapes.push_back(shape_of(ids[i], 12, 1'b0));
    end
    shapes.push_back('{ids[255], 513, 512, 1'b0});
    batch_of("255 groups of 12 and one of 1025", shapes, 0);

    // Four groups of 1023 and one of 4
    random_ids(5, ids);
    shapes.delete();
    for (int i = 0; i < 4; i++) begin
      shapes.push_back('{ids[i], 512, 511, 1'b0});
    end
    shapes.push_back(shape_of(ids[4], 4, 1'b0));
    batch_of("four groups of 1023 and one of 4", shapes, 0);
    shapes.delete();
    for (int i = 0; i < 4; i++) begin
      shapes.push_back('{ids[i], 512, 512, 1'b0});
    end
    shapes.push_back(shape_of(ids[4], 4, 1'b0));
    batch_of("four groups of 1024 and one of 4", shapes, 0);

    // Odd counts 511 and 513 in slot 0, offered to one lane: the list
    // is in bank order, so groups 0x0000 and 0x0004 are entries 0 and 4
    shapes = '{'{'h0000, 511, 0, 1'b0}, '{'h0001, 1, 0, 1'b0}, '{'h0002, 1, 0, 1'b0},
               '{'h0003, 1, 0, 1'b0}, '{'h0004, 513, 0, 1'b0}};
    batch_of("511 and 513 rows in slot 0 of lane 0", shapes, 0);
    shapes = '{'{'h0000, 511, 0, 1'b0}, '{'h0001, 1, 0, 1'b0}, '{'h0002, 1, 0, 1'b0},
               '{'h0003, 1, 0, 1'b0}, '{'h0004, 1, 0, 1'b0}};
    batch_of("511 and 1 rows in slot 0 of lane 0", shapes, 0);

    // More than 256 groups: four rounds and UNPLACED records, with a
    // slow result port
    random_ready = 1'b1;
    random_ids(400, ids);
    shapes.delete();
    foreach (ids[i]) begin
      shapes.push_back(shape_of(ids[i], $urandom_range(12, 1), 1'b0));
    end
    batch_of("400 groups of 1 to 12", shapes, 0);
    random_ids(60, ids);
    shapes.delete();
    foreach (ids[i]) begin
      shapes.push_back(shape_of(ids[i], $urandom_range(200, 1), 1'b0));
    end
    batch_of("60 groups of 1 to 200", shapes, 0);
    random_ready = 1'b0;

    // Continuing groups over three batches: carried first, ended, new
    // rows, no rows, continuing again, CARRY_FULL on 64 entries
    random_ids(120, ids);
    shapes.delete();
    for (int i = 0; i < 100; i++) begin
      shapes.push_back(shape_of(ids[i], $urandom_range(20, 1), i % 2 == 0));
    end
    batch_of("100 groups, 50 continuing", shapes, 0);
    shapes.delete();
    for (int i = 0; i < 120; i++) begin
      if (i % 6 != 4) begin
        shapes.push_back(shape_of(ids[i], $urandom_range(30, 1), i % 3 == 0));
      end
    end
    batch_of("carried groups come back", shapes, 0);
    shapes.delete();
    for (int i = 0; i < 90; i++) begin
      shapes.push_back(shape_of(ids[i], $urandom_range(8, 1), 1'b1));
    end
    batch_of("90 continuing, table full at 64", shapes, 0);
    shapes.delete();
    for (int i = 0; i < 90; i++) begin
      shapes.push_back(shape_of(ids[i], 2, 1'b0));
    end
    batch_of("all end", shapes, 0);

    // Carried total past 1024 rows, and a lane's carry area past 512
    random_ids(6, ids);
    shapes = '{'{ids[0], 300, 300, 1'b1}, '{ids[1], 200, 200, 1'b1}};
    batch_of("two large continuing groups", shapes, 0);
    shapes = '{'{ids[0], 250, 250, 1'b1}, '{ids[1], 100, 100, 1'b1}, '{ids[2], 10, 10, 1'b1}};
    batch_of("carried total past 1024 rows", shapes, 0);
    shapes.delete();
    for (int i = 0; i < 4; i++) begin
      shapes.push_back('{ids[2] + 4 * i + 1, 150, 150, 1'b1});
    end
    batch_of("carry areas filling", shapes, 0);
    shapes.delete();
    batch_of("empty batch", shapes, 0);

    // A random start state of the table after clear
    table_clear = 1'b1;
    @(posedge clk);
    #1 table_clear = 1'b0;
    carry_table_model.delete();
    random_ids(40, ids);
    shapes.delete();
    foreach (ids[i]) begin
      shapes.push_back(shape_of(ids[i], $urandom_range(40, 1), i % 4 == 0));
    end
    batch_of("after a table clear", shapes, 0);

    if (dump != 0) begin
      $fclose(dump);
    end
    if (errors == 0) begin
      $display("PASS lane_planner_tb");
    end else begin
      $display("FAIL lane_planner_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
