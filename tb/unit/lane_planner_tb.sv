// ==============================================================
// lane_planner_tb.sv
// Counter and planner plans against the capacity rule
// ==============================================================

module lane_planner_tb;

  localparam int ENTRIES       = 256;
  localparam int COUNT_LIMIT   = 2047;
  localparam int LANES         = 4;
  localparam int LANE_GROUPS   = 64;
  localparam int SIDE_WORDS    = 512;
  localparam int LANE_WORDS    = 1024;
  localparam int SORTER_WIDTH  = 8;
  localparam int CARRY_ENTRIES = 64;
  localparam int CARRY_ROWS    = 1024;
  localparam int PLAN_LATENCY  = 25;

  // Cycles from the read-out giving the entry of the last carry write to
  // its seeing the table full
  localparam int CARRY_SEEN    = 4;

  // 256 entries that all continue: the first 68 leave one a cycle until
  // the table is seen full, then 47 quads one a cycle
  localparam int PLAN_BOUND    = 68 + 47 + PLAN_LATENCY;

  localparam logic [1:0] STATUS_NONE       = 2'd0;
  localparam logic [1:0] STATUS_UNPLACED   = 2'd1;
  localparam logic [1:0] STATUS_CARRY_FULL = 2'd2;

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
  // Counter, planner and carry table, joined as in the top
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
  logic         plan_start;
  logic         plan_done;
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

  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] bist_rdata;
  logic         unplaced_event;
  logic         carry_full_event;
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

  lane_planner u_planner (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .plan_start              (plan_start),
    .plan_done               (plan_done),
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
    .clear             (1'b0),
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

  task automatic fail(string message);
    $error("cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // ------------------------------------------------------------
  // Counter reference: entries in order of first arrival
  // ------------------------------------------------------------
  typedef struct {
    int  group;
    int  count0;
    int  count1;
    bit  continues;
  } entry_t;

  entry_t list [$];
  int     list_index [int];
  int     lost_rows;

  function automatic void model_clear();
    list.delete();
    list_index.delete();
    lost_rows = 0;
  endfunction

  function automatic int saturate(int count);
    return count >= COUNT_LIMIT ? COUNT_LIMIT : count + 1;
  endfunction

  // A group without an entry takes the next one while any is left, and
  // every row of a group beyond the last entry is lost
  function automatic void model_count(int slot, logic [15:0] group, bit continues);
    int key;
    key = int'(group);
    if (!list_index.exists(key)) begin
      entry_t entry;
      if (list.size() == ENTRIES) begin
        lost_rows++;
        return;
      end
      entry.group     = key;
      entry.count0    = 0;
      entry.count1    = 0;
      entry.continues = 1'b0;
      list_index[key] = list.size();
      list.push_back(entry);
    end
    if (slot == 0) begin
      list[list_index[key]].count0 = saturate(list[list_index[key]].count0);
    end else begin
      list[list_index[key]].count1 = saturate(list[list_index[key]].count1);
    end
    list[list_index[key]].continues = list[list_index[key]].continues | continues;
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

  function automatic void add_beat(logic [1:0] present, logic [15:0] group0, logic [15:0] group1,
                                   logic [1:0] continues);
    beat_t beat;
    beat.present   = present;
    beat.group0    = group0;
    beat.group1    = group1;
    beat.continues = continues & present;
    beats.push_back(beat);
    if (present[0]) begin
      model_count(0, group0, continues[0]);
    end
    if (present[1]) begin
      model_count(1, group1, continues[1]);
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

  // One row of each group in both slots of a beat, in the given order,
  // which is then the list order
  function automatic void add_prefix(int groups [$], bit continues [int]);
    foreach (groups[g]) begin
      bit mark;
      mark = continues.exists(groups[g]);
      add_beat(2'b11, 16'(groups[g]), 16'(groups[g]), {mark, mark});
    end
  endfunction

  // The rows of each slot shuffled on their own and sent side by side
  function automatic void add_rest(int groups [$], int rows0 [$], int rows1 [$], bit continues [int]);
    int slot0 [$];
    int slot1 [$];
    int count;
    foreach (groups[g]) begin
      for (int r = 0; r < rows0[g]; r++) begin
        slot0.push_back(groups[g]);
      end
      for (int r = 0; r < rows1[g]; r++) begin
        slot1.push_back(groups[g]);
      end
    end
    shuffle(slot0);
    shuffle(slot1);
    count = slot0.size() > slot1.size() ? slot0.size() : slot1.size();
    for (int i = 0; i < count; i++) begin
      logic [1:0]  present;
      logic [15:0] group0;
      logic [15:0] group1;
      present = {i < slot1.size(), i < slot0.size()};
      group0  = present[0] ? 16'(slot0[i]) : 16'h0;
      group1  = present[1] ? 16'(slot1[i]) : 16'h0;
      add_beat(present, group0, group1, {present[1] && continues.exists(int'(group1)),
                                         present[0] && continues.exists(int'(group0))});
    end
  endfunction

  // Rows of a group split between the slots at random
  function automatic void split_rows(int rows, ref int rows0 [$], ref int rows1 [$]);
    int first;
    first = $urandom_range(0, rows);
    rows0.push_back(first);
    rows1.push_back(rows - first);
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
  // Plan reference
  // ------------------------------------------------------------
  typedef struct {
    int         group;
    int         count0;
    int         count1;
    bit         carried;
    int         carry_count;
    bit         continues;
    logic [1:0] status;
  } load_t;

  typedef struct {
    int group;
    int lane;
    int rows;
  } carry_t;

  carry_t carry_table [$];
  carry_t carry_next [$];
  int     carry_words [LANES];
  load_t  expect_loads [LANES][$];
  int     expect_unplaced [int];
  int     expect_group_count;
  int     lane_groups [LANES];
  int     lane_side0 [LANES];
  int     lane_side1 [LANES];
  int     lane_total [LANES];
  int     lane_merge [LANES];
  int     rounds_used;
  int     refusals;
  int     later_offers;
  int     carry_area [LANES];
  int     written [$];
  int     open_writes;

  function automatic int words_of(int rows);
    return (rows + 1) / 2;
  endfunction

  function automatic int merge_of(int count0, int count1);
    return count0 + count1 > 2 * SORTER_WIDTH ? words_of(count0 + count1) : 0;
  endfunction

  function automatic bit fits(int lane, int count0, int count1);
    int merge;
    merge = merge_of(count0, count1) > lane_merge[lane] ? merge_of(count0, count1) : lane_merge[lane];
    return lane_groups[lane] + 1 <= LANE_GROUPS
        && lane_side0[lane] + words_of(count0) <= SIDE_WORDS
        && lane_side1[lane] + words_of(count1) <= SIDE_WORDS
        && lane_total[lane] + words_of(count0) + words_of(count1) + merge <= LANE_WORDS;
  endfunction

  function automatic void add_to(int lane, int count0, int count1);
    lane_groups[lane]++;
    lane_side0[lane] += words_of(count0);
    lane_side1[lane] += words_of(count1);
    lane_total[lane] += words_of(count0) + words_of(count1);
    if (merge_of(count0, count1) > lane_merge[lane]) begin
      lane_merge[lane] = merge_of(count0, count1);
    end
  endfunction

  // Carried groups first into their lanes, then the list round by round
  function automatic void model_plan();
    int   pending [$];
    int   pending_lane [$];
    bit   carried_group [int];
    int   carry_entries;
    int   order_lane [$];
    int   order_index [$];

    for (int l = 0; l < LANES; l++) begin
      carry_words[l] = 0;
      expect_loads[l].delete();
    end
    foreach (carry_table[c]) begin
      carry_words[carry_table[c].lane] += words_of(carry_table[c].rows);
    end
    for (int l = 0; l < LANES; l++) begin
      lane_groups[l] = 0;
      lane_side0[l]  = carry_words[l];
      lane_side1[l]  = 0;
      lane_total[l]  = carry_words[l];
      lane_merge[l]  = 0;
      carry_area[l]  = 0;
    end
    expect_unplaced.delete();
    rounds_used  = 0;
    refusals     = 0;
    later_offers = 0;

    foreach (carry_table[c]) begin
      load_t load;
      int    lane;
      lane               = carry_table[c].lane;
      load.group         = carry_table[c].group;
      load.carried       = 1'b1;
      load.carry_count   = carry_table[c].rows;
      load.count0        = 0;
      load.count1        = 0;
      load.continues     = 1'b0;
      load.status        = STATUS_NONE;
      if (list_index.exists(load.group)) begin
        load.count0    = list[list_index[load.group]].count0;
        load.count1    = list[list_index[load.group]].count1;
        load.continues = list[list_index[load.group]].continues;
      end
      carried_group[load.group] = 1'b1;
      if (fits(lane, load.count0, load.count1)) begin
        add_to(lane, load.count0, load.count1);
      end else begin
        lane_groups[lane]++;
        load.status    = STATUS_UNPLACED;
        load.count0    = 0;
        load.count1    = 0;
        load.continues = 1'b0;
        refusals++;
      end
      expect_loads[lane].push_back(load);
      order_lane.push_back(lane);
      order_index.push_back(expect_loads[lane].size() - 1);
    end

    for (int i = 0; i < list.size(); i++) begin
      if (!carried_group.exists(list[i].group)) begin
        pending.push_back(i);
        pending_lane.push_back(i % LANES);
      end
    end
    for (int round = 0; round < LANES; round++) begin
      int refused [$];
      int refused_lane [$];
      if (pending.size() != 0) begin
        rounds_used = round + 1;
      end
      if (round != 0) begin
        later_offers += pending.size();
      end
      foreach (pending[p]) begin
        entry_t entry;
        int     lane;
        entry = list[pending[p]];
        lane  = pending_lane[p];
        if (fits(lane, entry.count0, entry.count1)) begin
          load_t load;
          add_to(lane, entry.count0, entry.count1);
          load.group       = entry.group;
          load.count0      = entry.count0;
          load.count1      = entry.count1;
          load.carried     = 1'b0;
          load.carry_count = 0;
          load.continues   = entry.continues;
          load.status      = STATUS_NONE;
          expect_loads[lane].push_back(load);
          order_lane.push_back(lane);
          order_index.push_back(expect_loads[lane].size() - 1);
        end else begin
          refused.push_back(pending[p]);
          refused_lane.push_back((lane + 1) % LANES);
          refusals++;
        end
      end
      pending      = refused;
      pending_lane = refused_lane;
    end
    foreach (pending[p]) begin
      expect_unplaced[list[pending[p]].group] = 1;
    end
    expect_group_count = 0;
    for (int l = 0; l < LANES; l++) begin
      expect_group_count += expect_loads[l].size();
    end
    expect_group_count += pending.size();

    // Carry table rebuild in plan order. The writes of the groups of the
    // list pace the read-out until the table is full.
    carry_next.delete();
    carry_entries = 0;
    written.delete();
    open_writes = CARRY_ENTRIES;
    foreach (order_lane[k]) begin
      load_t load;
      int    total;
      load = expect_loads[order_lane[k]][order_index[k]];
      if (load.status != STATUS_NONE || !load.continues) begin
        continue;
      end
      total = load.carry_count + load.count0 + load.count1;
      if (carry_entries == CARRY_ENTRIES || total > CARRY_ROWS
          || carry_area[order_lane[k]] + words_of(total) > SIDE_WORDS) begin
        expect_loads[order_lane[k]][order_index[k]].status    = STATUS_CARRY_FULL;
        expect_loads[order_lane[k]][order_index[k]].continues = 1'b0;
      end else begin
        carry_t carry;
        carry.group = load.group;
        carry.lane  = order_lane[k];
        carry.rows  = total;
        carry_next.push_back(carry);
        carry_area[order_lane[k]] += words_of(total);
        carry_entries++;
        if (load.carried) begin
          open_writes--;
        end else begin
          written.push_back(load.group);
        end
      end
    end
  endfunction

  // First-round read-out by quads of entries 4k to 4k + 3, as the
  // reference model estimates it, then one cycle for each later offer. A
  // quad leaves in one cycle and a carried group's entry is passed by.
  // While the table is open a cycle also ends ahead of its second
  // continuing entry.
  function automatic int model_readout();
    int closing;
    int full_from;
    int cycles;
    closing   = open_writes > 0 && open_writes <= written.size() ? written[open_writes - 1] : -1;
    full_from = open_writes <= 0 ? 0 : -1;
    cycles    = 0;
    for (int first = 0; first < list.size(); first += LANES) begin
      int pending [$];
      for (int i = first; i < first + LANES && i < list.size(); i++) begin
        bit carried;
        carried = 1'b0;
        foreach (carry_table[c]) begin
          carried = carried || carry_table[c].group == list[i].group;
        end
        if (!carried) begin
          pending.push_back(i);
        end
      end
      if (pending.size() == 0) begin
        cycles++;
      end
      while (pending.size() != 0) begin
        bit table_open;
        int size;
        int continuing;
        table_open = full_from < 0 || cycles < full_from;
        size       = 0;
        continuing = 0;
        foreach (pending[p]) begin
          if (table_open && list[pending[p]].continues) begin
            if (continuing != 0) begin
              break;
            end
            continuing++;
          end
          size++;
        end
        for (int p = 0; p < size; p++) begin
          if (list[pending[p]].group == closing) begin
            full_from = cycles + CARRY_SEEN;
          end
        end
        pending = pending[size:$];
        cycles++;
      end
    end
    return cycles + later_offers;
  endfunction

  // ------------------------------------------------------------
  // Drivers
  // ------------------------------------------------------------
  int pass_end_cycle;
  int beats_sent;
  int plan_start_cycle;
  int plan_done_cycle;
  int unplaced_percent;

  task automatic idle_inputs();
    batch_start    = 1'b0;
    pass_one_end   = 1'b0;
    count_valid    = 1'b0;
    count_present  = 2'b00;
    count_group0   = '0;
    count_group1   = '0;
    count_continue = 2'b00;
    plan_start     = 1'b0;
  endtask

  task automatic drive_pass();
    @(negedge clk);
    batch_start = 1'b1;
    @(negedge clk);
    batch_start = 1'b0;
    lost_seen  = 0;
    beats_sent = beats.size();
    foreach (beats[i]) begin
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
    count_valid    = 1'b0;
    count_present  = 2'b00;
    pass_one_end   = 1'b1;
    pass_end_cycle = cycle;
    @(negedge clk);
    pass_one_end = 1'b0;
  endtask

  // As the batch sequencer: two cycles after pass_one_end, then the
  // counter's idle flag
  task automatic drive_plan();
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
    plan_start       = 1'b1;
    plan_start_cycle = cycle;
    plan_done_cycle  = -1;
    @(negedge clk);
    plan_start = 1'b0;
    guard      = 0;
    while (plan_done_cycle < 0 && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    if (plan_done_cycle < 0) begin
      fail("plan_done never came");
    end
    guard = 0;
    while (unplaced_valid && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    repeat (4) @(negedge clk);
  endtask

  // ------------------------------------------------------------
  // Monitors of the plan
  // ------------------------------------------------------------
  load_t seen_loads [LANES][$];
  int    seen_unplaced [$];
  int    carry_written [$];
  int    carry_committed;
  int    lane_words_committed [LANES];
  int    clears;
  int    lost_seen;
  int    first_read_cycle;
  int    first_read_end;

  function automatic load_t load_of(int lane);
    load_t load;
    load.group       = int'(plan_group[16*lane +: 16]);
    load.count0      = int'(plan_count0[11*lane +: 11]);
    load.count1      = int'(plan_count1[11*lane +: 11]);
    load.carried     = plan_carried[lane];
    load.carry_count = int'(plan_carry_count[11*lane +: 11]);
    load.continues   = plan_continue[lane];
    load.status      = plan_status[2*lane +: 2];
    return load;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      unplaced_ready <= 1'b1;
    end else begin
      if (counter_lost) begin
        lost_seen <= lost_seen + int'(counter_lost_rows);
      end
      for (int l = 0; l < LANES; l++) begin
        if (plan_load[l]) begin
          seen_loads[l].push_back(load_of(l));
        end
      end
      if (unplaced_valid && unplaced_ready) begin
        seen_unplaced.push_back(int'(unplaced_group));
      end
      if (carry_write) begin
        carry_written.push_back(int'(carry_write_index) << 28 | int'(carry_write_data));
      end
      if (carry_commit) begin
        carry_committed <= int'(carry_commit_count);
        for (int l = 0; l < LANES; l++) begin
          lane_words_committed[l] <= int'(carry_commit_lane_words[10*l +: 10]);
        end
      end
      if (plan_clear) begin
        clears <= clears + 1;
      end
      if (plan_done) begin
        plan_done_cycle <= cycle;
      end
      if (read_start && read_round == 2'd0) begin
        first_read_cycle <= cycle;
      end
      if (read_end && first_read_end < first_read_cycle) begin
        first_read_end <= cycle;
      end
      unplaced_ready <= $urandom_range(0, 99) < unplaced_percent;
    end
  end

  // ------------------------------------------------------------
  // Checks of one plan
  // ------------------------------------------------------------
  function automatic string load_text(load_t load);
    return $sformatf("%h n0 %0d n1 %0d carried %b/%0d continue %b status %0d", load.group, load.count0,
                     load.count1, load.carried, load.carry_count, load.continues, load.status);
  endfunction

  function automatic bit same_load(load_t seen, load_t want);
    return seen.group == want.group && seen.count0 == want.count0 && seen.count1 == want.count1
        && seen.carried == want.carried && seen.carry_count == want.carry_count
        && seen.continues == want.continues && seen.status == want.status;
  endfunction

  task automatic check_plan(string name, bit timed);
    int placed [int];
    int most_groups;
    int most_side_rows;
    int most_side_words;
    int most_total;
    int length;
    int estimate;
    int carried_loads;
    int refused_carried;
    int carry_full;

    // Placement against the reference, lane by lane in plan order
    for (int l = 0; l < LANES; l++) begin
      if (seen_loads[l].size() != expect_loads[l].size()) begin
        fail($sformatf("%s: lane %0d took %0d loads, expected %0d", name, l, seen_loads[l].size(),
                       expect_loads[l].size()));
      end
      for (int k = 0; k < seen_loads[l].size() && k < expect_loads[l].size(); k++) begin
        load_t want;
        want = expect_loads[l][k];
        if (inject_miss && l == 0 && k == 0) begin
          want.count0++;
        end
        if (!same_load(seen_loads[l][k], want)) begin
          fail($sformatf("%s: lane %0d load %0d is %s, expected %s", name, l, k, load_text(seen_loads[l][k]),
                         load_text(want)));
        end
        checked++;
      end
    end

    // Each group once, in a lane or as an UNPLACED record
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < seen_loads[l].size(); k++) begin
        if (placed.exists(seen_loads[l][k].group)) begin
          fail($sformatf("%s: group %h planned twice", name, seen_loads[l][k].group));
        end
        placed[seen_loads[l][k].group] = l;
      end
    end
    foreach (seen_unplaced[u]) begin
      if (placed.exists(seen_unplaced[u])) begin
        fail($sformatf("%s: group %h planned and UNPLACED", name, seen_unplaced[u]));
      end
      placed[seen_unplaced[u]] = LANES;
      if (!expect_unplaced.exists(seen_unplaced[u])) begin
        fail($sformatf("%s: group %h UNPLACED, expected placed", name, seen_unplaced[u]));
      end
    end
    foreach (expect_unplaced[group]) begin
      if (!placed.exists(group)) begin
        fail($sformatf("%s: group %h expected UNPLACED, no record", name, group));
      end else if (placed[group] != LANES) begin
        fail($sformatf("%s: group %h expected UNPLACED, placed in lane %0d", name, group, placed[group]));
      end
    end
    foreach (list[i]) begin
      if (!placed.exists(list[i].group)) begin
        fail($sformatf("%s: group %h of list index %0d never planned", name, list[i].group, i));
      end
    end

    // Capacity rule on what the lanes were given
    carried_loads   = 0;
    refused_carried = 0;
    carry_full      = 0;
    most_groups     = 0;
    most_side_rows  = 0;
    most_side_words = 0;
    most_total      = 0;
    for (int l = 0; l < LANES; l++) begin
      int side_rows [2];
      int side_words [2];
      int total;
      int merge;
      side_rows[0]  = 0;
      side_rows[1]  = 0;
      side_words[0] = carry_words[l];
      side_words[1] = 0;
      merge         = 0;
      for (int k = 0; k < seen_loads[l].size(); k++) begin
        load_t load;
        load = seen_loads[l][k];
        side_rows[0]  += load.count0;
        side_rows[1]  += load.count1;
        side_words[0] += words_of(load.count0);
        side_words[1] += words_of(load.count1);
        if (merge_of(load.count0, load.count1) > merge) begin
          merge = merge_of(load.count0, load.count1);
        end
      end
      total = side_words[0] + side_words[1] + merge;
      if (seen_loads[l].size() > LANE_GROUPS) begin
        fail($sformatf("%s: lane %0d holds %0d groups", name, l, seen_loads[l].size()));
      end
      for (int s = 0; s < 2; s++) begin
        if (side_rows[s] > 2 * SIDE_WORDS || side_words[s] > SIDE_WORDS) begin
          fail($sformatf("%s: lane %0d side %0d holds %0d rows in %0d words", name, l, s, side_rows[s],
                         side_words[s]));
        end
        most_side_rows  = side_rows[s] > most_side_rows ? side_rows[s] : most_side_rows;
        most_side_words = side_words[s] > most_side_words ? side_words[s] : most_side_words;
      end
      if (total > LANE_WORDS) begin
        fail($sformatf("%s: lane %0d needs %0d words with merge space", name, l, total));
      end
      most_groups = seen_loads[l].size() > most_groups ? seen_loads[l].size() : most_groups;
      most_total  = total > most_total ? total : most_total;
    end

    // Carry table rebuild
    if (lost_seen != lost_rows) begin
      fail($sformatf("%s: %0d rows lost in pass one, expected %0d", name, lost_seen, lost_rows));
    end
    for (int l = 0; l < LANES; l++) begin
      if (lane_words_committed[l] != carry_area[l]) begin
        fail($sformatf("%s: carry area of lane %0d is %0d words, expected %0d", name, l,
                       lane_words_committed[l], carry_area[l]));
      end
    end
    if (carry_committed != carry_next.size()) begin
      fail($sformatf("%s: carry table of %0d entries, expected %0d", name, carry_committed, carry_next.size()));
    end
    foreach (carry_next[c]) begin
      bit found;
      found = 1'b0;
      foreach (carry_written[w]) begin
        int index;
        int data;
        index = carry_written[w] >> 28;
        data  = carry_written[w] & 32'h0FFF_FFFF;
        if (index < carry_next.size()
            && data == ((carry_next[c].rows - 1) << 18 | carry_next[c].lane << 16 | carry_next[c].group)) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("%s: no carry entry for group %h lane %0d rows %0d", name, carry_next[c].group,
                       carry_next[c].lane, carry_next[c].rows));
      end
    end
    if (group_count != 10'(expect_group_count)) begin
      fail($sformatf("%s: group_count %0d, expected %0d", name, group_count, expect_group_count));
    end
    if (clears != 1) begin
      fail($sformatf("%s: %0d plan_clear pulses", name, clears));
    end

    // Plan-phase length, from the cycle after the last beat
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < seen_loads[l].size(); k++) begin
        carried_loads += int'(seen_loads[l][k].carried);
        refused_carried += int'(seen_loads[l][k].status == STATUS_UNPLACED);
        carry_full += int'(seen_loads[l][k].status == STATUS_CARRY_FULL);
      end
    end
    length   = plan_done_cycle - pass_end_cycle;
    estimate = model_readout() + PLAN_LATENCY;
    $display("FIGURE %s groups %0d unplaced %0d rounds %0d refusals %0d most_groups %0d most_side_rows %0d most_side_words %0d most_lane_words %0d",
             name, placed.size(), seen_unplaced.size(), rounds_used, refusals, most_groups, most_side_rows,
             most_side_words, most_total);
    $display("FIGURE %s carried %0d carried_unplaced %0d carry_full %0d carry_entries %0d", name, carried_loads,
             refused_carried, carry_full, carry_next.size());
    $display("FIGURE %s plan_cycles %0d from_plan_start %0d first_readout %0d estimate %0d (read-out %0d latency %0d) bound %0d",
             name, length, plan_done_cycle - plan_start_cycle, first_read_end - first_read_cycle, estimate,
             estimate - PLAN_LATENCY, PLAN_LATENCY, PLAN_BOUND);
    if (timed && length > PLAN_BOUND) begin
      fail($sformatf("%s: plan phase of %0d cycles, bound %0d", name, length, PLAN_BOUND));
    end
    if (timed && (rounds_used > 1 || carry_table.size() != 0)) begin
      fail($sformatf("%s: %0d rounds and %0d carried groups, where the bound takes one and none", name,
                     rounds_used, carry_table.size()));
    end
  endtask

  task automatic run_plan(string name, bit timed);
    for (int l = 0; l < LANES; l++) begin
      seen_loads[l].delete();
    end
    seen_unplaced.delete();
    carry_written.delete();
    clears           = 0;
    first_read_cycle = 0;
    first_read_end   = -1;
    drive_pass();
    model_plan();
    drive_plan();
    check_plan(name, timed);
    carry_table = carry_next;
    beats.delete();
  endtask

  // ------------------------------------------------------------
  // Batches
  // ------------------------------------------------------------
  bit no_marks [int];

  task automatic batch_random(string name, bit timed);
    int groups [$];
    int rows0 [$];
    int rows1 [$];
    model_clear();
    random_groups(256, groups);
    foreach (groups[g]) begin
      split_rows(16, rows0, rows1);
    end
    add_rest(groups, rows0, rows1, no_marks);
    run_plan(name, timed);
  endtask

  // Composites H x L with H and L below 16
  task automatic batch_dense();
    int groups [$];
    int rows0 [$];
    int rows1 [$];
    model_clear();
    for (int h = 0; h < 16; h++) begin
      for (int l = 0; l < 16; l++) begin
        groups.push_back(h << 8 | l);
        split_rows(16, rows0, rows1);
      end
    end
    add_rest(groups, rows0, rows1, no_marks);
    run_plan("dense", 1'b1);
  endtask

  // Each group's first row in both slots of one beat, so every entry is
  // made by a beat's pair of rows
  task automatic batch_pairs();
    int groups [$];
    int rows0 [$];
    int rows1 [$];
    model_clear();
    random_groups(256, groups);
    add_prefix(groups, no_marks);
    foreach (groups[g]) begin
      split_rows(14, rows0, rows1);
    end
    add_rest(groups, rows0, rows1, no_marks);
    run_plan("pairs", 1'b1);
  endtask

  // IDs that differ only in their high byte, half of the groups with all
  // their rows in slot 0 and half in slot 1, so every beat holds two rows
  task automatic batch_one_slot();
    int groups [$];
    int rows0 [$];
    int rows1 [$];
    model_clear();
    for (int i = 0; i < 256; i++) begin
      groups.push_back(i << 8 | 32'hA5);
    end
    shuffle(groups);
    foreach (groups[g]) begin
      rows0.push_back(g < 128 ? 16 : 0);
      rows1.push_back(g < 128 ? 0 : 16);
    end
    add_rest(groups, rows0, rows1, no_marks);
    run_plan("one_slot", 1'b1);
    if (list.size() != 256 || beats_sent != 2048) begin
      fail($sformatf("one_slot: %0d entries and %0d beats, the case needs 256 and 2048", list.size(),
                     beats_sent));
    end
  endtask

  // 256 groups in a fixed list order. List indices 0 and 4, both offered
  // to lane 0 first, hold 900 rows each, so lane 0 refuses the second and
  // its later small groups, and the other lanes, full at 64 groups,
  // refuse them too.
  task automatic batch_crowded();
    int groups [$];
    int rows0 [$];
    int rows1 [$];
    model_clear();
    for (int h = 0; h < 16; h++) begin
      for (int l = 0; l < 16; l++) begin
        groups.push_back(h << 8 | l);
      end
    end
    shuffle(groups);
    add_prefix(groups, no_marks);
    foreach (groups[g]) begin
      int rows;
      rows = list_index[groups[g]] == 0 || list_index[groups[g]] == 4 ? 898 : 6;
      rows0.push_back(rows / 2);
      rows1.push_back(rows - rows / 2);
    end
    add_rest(groups, rows0, rows1, no_marks);
    run_plan("crowded", 1'b0);
    if (expect_unplaced.size() == 0 || rounds_used != 4) begin
      fail("crowded: the case left no group UNPLACED");
    end
  endtask

  // Few groups of skewed sizes and sides, so side limits and merge space
  // refuse groups in the first round that later rounds place
  task automatic batch_sizes(string name);
    int groups [$];
    int rows0 [$];
    int rows1 [$];
    int left0;
    int left1;
    model_clear();
    random_groups(24, groups);
    left0 = 2040;
    left1 = 2040;
    foreach (groups[g]) begin
      int rows;
      int share;
      int first;
      case ($urandom_range(0, 3))
        0:       rows = $urandom_range(1, 16);
        1:       rows = $urandom_range(17, 64);
        default: rows = $urandom_range(200, 720);
      endcase
      share = $urandom_range(0, 4);
      first = share == 0 ? rows : (share == 1 ? 0 : $urandom_range(0, rows));
      first = first > left0 ? left0 : first;
      rows  = rows - first > left1 ? first + left1 : rows;
      left0 -= first;
      left1 -= rows - first;
      rows0.push_back(first);
      rows1.push_back(rows - first);
    end
    add_rest(groups, rows0, rows1, no_marks);
    run_plan(name, 1'b0);
    if (refusals == 0) begin
      $display("NOTE %s: no group was refused", name);
    end
  endtask

  // 256 groups of 16 rows, every row continuing, in a batch with no
  // carried group
  task automatic batch_all_continuing();
    int groups [$];
    int rows0 [$];
    int rows1 [$];
    bit marks [int];
    model_clear();
    random_groups(256, groups);
    foreach (groups[g]) begin
      marks[groups[g]] = 1'b1;
      split_rows(16, rows0, rows1);
    end
    add_rest(groups, rows0, rows1, marks);
    run_plan("all_continuing", 1'b1);
  endtask

  // A batch with continuing groups, four large ones offered to lane 0
  // first so that its carry area overflows, then a batch that carries
  // them, one with too many new rows for its lane
  task automatic batch_continuing();
    int groups [$];
    int rows0 [$];
    int rows1 [$];
    bit marks [int];
    int again [$];
    int big_groups [$];
    model_clear();
    random_groups(120, groups);
    for (int g = 0; g < 20; g++) begin
      marks[groups[g]] = 1'b1;
    end
    shuffle(groups);
    add_prefix(groups, marks);
    foreach (groups[g]) begin
      int rows;
      rows = list_index[groups[g]] % 4 == 0 && list_index[groups[g]] < 16 ? 298 : 10;
      if (rows == 298) begin
        marks[groups[g]] = 1'b1;
        big_groups.push_back(groups[g]);
      end
      rows0.push_back(rows / 2);
      rows1.push_back(rows - rows / 2);
    end
    beats.delete();
    model_clear();
    add_prefix(groups, marks);
    add_rest(groups, rows0, rows1, marks);
    run_plan("continuing", 1'b0);
    if (carry_next.size() == 0) begin
      fail("continuing: no group was carried");
    end

    // Next batch: the carried groups, one of them without rows and one
    // large, some continuing again, and new groups
    model_clear();
    groups.delete();
    rows0.delete();
    rows1.delete();
    foreach (carry_table[c]) begin
      if (c != 1) begin
        again.push_back(carry_table[c].group);
      end
    end
    foreach (again[g]) begin
      bit big;
      big = 1'b0;
      foreach (big_groups[k]) begin
        big = big || big_groups[k] == again[g];
      end
      groups.push_back(again[g]);
      rows0.push_back(big ? 240 : 5);
      rows1.push_back(big ? 10 : 5);
    end
    marks.delete();
    for (int g = 0; g < again.size(); g += 3) begin
      marks[again[g]] = 1'b1;
    end
    begin
      int fresh [$];
      random_groups(100, fresh);
      foreach (fresh[g]) begin
        bit clash;
        clash = 1'b0;
        foreach (carry_table[c]) begin
          clash = clash || carry_table[c].group == fresh[g];
        end
        if (!clash) begin
          groups.push_back(fresh[g]);
          split_rows(12, rows0, rows1);
        end
      end
    end
    add_rest(groups, rows0, rows1, marks);
    run_plan("carried", 1'b0);
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  initial begin
    errors           = 0;
    checked          = 0;
    clears           = 0;
    carry_committed  = 0;
    unplaced_percent = 100;
    inject_miss      = $test$plusargs("inject_miss");
    idle_inputs();
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    batch_random("random_a", 1'b1);
    batch_random("random_b", 1'b1);
    batch_dense();
    batch_pairs();
    batch_one_slot();
    unplaced_percent = 40;
    batch_crowded();
    batch_sizes("sizes_a");
    batch_sizes("sizes_b");
    batch_sizes("sizes_c");
    unplaced_percent = 100;
    batch_continuing();
    batch_random("random_after_carry", 1'b0);
    batch_all_continuing();

    if (errors == 0) begin
      $display("PASS lane_planner_tb, %0d checks", checked);
    end else begin
      $fatal(1, "FAIL lane_planner_tb: %0d errors in %0d checks", errors, checked);
    end
    $finish;
  end

endmodule
