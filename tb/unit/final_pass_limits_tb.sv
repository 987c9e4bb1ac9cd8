// ==============================================================
// final_pass_limits_tb.sv
// Final-pass cases at the capacity and carry limits
// ==============================================================

module final_pass_limits_tb #(
  parameter int W = 8
);

  localparam logic [31:0] PAD_KEY = 32'hFFFF_FFFF;

  // ------------------------------------------------------------
  // Clock, reset and the unit
  // ------------------------------------------------------------
  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  logic        plan_clear;
  logic        plan_load;
  logic [10:0] plan_count0;
  logic        plan_final;
  logic [6:0]  group_count;
  logic [9:0]  carry_words;
  logic        final_busy;
  logic        final_done;
  logic        run_read;
  logic [5:0]  run_index;
  logic [27:0] run_entry;
  logic [15:0] run_group;
  logic [10:0] run_carry_count;
  logic [5:0]  fill_index;
  logic [10:0] fill_missing0;
  logic [10:0] fill_missing1;
  logic [1:0]  fill_over;
  logic        fp_rd_valid;
  logic [9:0]  fp_rd_word;
  logic [63:0] fp_rd_data;
  logic        fp_rd_data_valid;
  logic        fp_wr_valid;
  logic [9:0]  fp_wr_word;
  logic [63:0] fp_wr_data;
  logic        sort_valid;
  logic        sort_ready;
  logic        sort_first;
  logic        sort_last;
  logic [63:0] sort_keys;
  logic [15:0] sort_group;
  logic [10:0] sort_count;
  logic [3:0]  sort_status;
  logic        sort_nodata;

  final_pass #(.W(W)) u_final (
    .clk              (clk),
    .rst_n            (rst_n),
    .plan_clear       (plan_clear),
    .plan_load        (plan_load),
    .plan_count0      (plan_count0),
    .plan_final       (plan_final),
    .group_count      (group_count),
    .carry_words      (carry_words),
    .final_busy       (final_busy),
    .final_done       (final_done),
    .run_read         (run_read),
    .run_index        (run_index),
    .run_entry        (run_entry),
    .run_group        (run_group),
    .run_carry_count  (run_carry_count),
    .fill_index       (fill_index),
    .fill_missing0    (fill_missing0),
    .fill_missing1    (fill_missing1),
    .fill_over        (fill_over),
    .fp_rd_valid      (fp_rd_valid),
    .fp_rd_word       (fp_rd_word),
    .fp_rd_data       (fp_rd_data),
    .fp_rd_data_valid (fp_rd_data_valid),
    .fp_wr_valid      (fp_wr_valid),
    .fp_wr_word       (fp_wr_word),
    .fp_wr_data       (fp_wr_data),
    .sort_valid       (sort_valid),
    .sort_ready       (sort_ready),
    .sort_first       (sort_first),
    .sort_last        (sort_last),
    .sort_keys        (sort_keys),
    .sort_group       (sort_group),
    .sort_count       (sort_count),
    .sort_status      (sort_status),
    .sort_nodata      (sort_nodata)
  );

  // Key store with the macro models, preloaded through the writer port
  logic [1:0]  wr_valid;
  logic [9:0]  wr_word0;
  logic [9:0]  wr_word1;
  logic [63:0] wr_data0;
  logic [63:0] wr_data1;

  key_store u_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .wr_valid         (wr_valid),
    .wr_word0         (wr_word0),
    .wr_word1         (wr_word1),
    .wr_data0         (wr_data0),
    .wr_data1         (wr_data1),
    .fp_rd_valid      (fp_rd_valid),
    .fp_rd_word       (fp_rd_word),
    .fp_wr_valid      (fp_wr_valid),
    .fp_wr_word       (fp_wr_word),
    .fp_wr_data       (fp_wr_data),
    .fp_rd_data       (fp_rd_data),
    .fp_rd_data_valid (fp_rd_data_valid),
    .bist_mode        (1'b0),
    .bist_req         (4'b0),
    .bist_write       (4'b0),
    .bist_addr        (32'b0),
    .bist_wdata       (256'b0),
    .bist_rdata       ()
  );

  function automatic logic [63:0] store_word(int address);
    int line;
    line = (address >> 1) & 255;
    case ({address[9], address[0]})
      2'd0:    return u_store.g_macro[0].u_sram.u_macro.memory[line];
      2'd1:    return u_store.g_macro[1].u_sram.u_macro.memory[line];
      2'd2:    return u_store.g_macro[2].u_sram.u_macro.memory[line];
      default: return u_store.g_macro[3].u_sram.u_macro.memory[line];
    endcase
  endfunction

  // ------------------------------------------------------------
  // Run table and missing rows, two cycles after the index
  // ------------------------------------------------------------
  logic [27:0] table_entry [64];
  logic [15:0] table_group [64];
  logic [10:0] table_carry [64];
  logic [10:0] table_missing0 [64];
  logic [10:0] table_missing1 [64];
  logic [1:0]  table_over     [64];
  logic [5:0]  run_index_q;
  logic [5:0]  fill_index_q;

  always @(posedge clk) begin
    run_index_q     <= run_index;
    fill_index_q    <= fill_index;
    run_entry       <= table_entry[run_index_q];
    run_group       <= table_group[run_index_q];
    run_carry_count <= table_carry[run_index_q];
    fill_missing0   <= table_missing0[fill_index_q];
    fill_missing1   <= table_missing1[fill_index_q];
    fill_over       <= table_over[fill_index_q];
  end

  // ------------------------------------------------------------
  // Batch model
  // ------------------------------------------------------------
  class group_model;
    int          id;
    int          status;
    bit          carried;
    bit          continuing;
    bit          marked;
    int          short_side = -1;
    int          over_side = -1;
    logic [31:0] side0 [$];
    logic [31:0] side1 [$];
    logic [31:0] carried_keys [$];
    logic [31:0] sorted [$];

    function int new_count();
      return side0.size() + side1.size();
    endfunction

    function int total();
      return new_count() + carried_keys.size();
    endfunction

    function bit mismatch();
      return short_side >= 0 || over_side >= 0;
    endfunction

    function bit nodata();
      return status == 1 || mismatch() || marked || (new_count() == 0 && !carried);
    endfunction

    function bit stored();
      return continuing && status == 0 && !mismatch() && !marked;
    endfunction

    function int nodata_status();
      return status == 1 && !marked ? 1 : 3;
    endfunction
  endclass

  group_model  batch [$];
  group_model  carry_next [$];
  logic [31:0] expected_keys [$];
  int          expected_group [$];
  int          expected_count [$];
  int          expected_status [$];
  bit          expected_nodata [$];
  bit          expected_first [$];
  bit          expected_last [$];
  int          errors;
  int          beats_checked;
  int          mismatch_beats;
  int          ready_percent;
  int          group_serial;
  int          force_continue;
  int          cycle_limit;

  function automatic logic [31:0] random_key();
    case ($urandom_range(0, 9))
      0:       return PAD_KEY;
      1:       return 32'h0;
      2:       return 32'hFFFF_FFFE;
      default: return $urandom();
    endcase
  endfunction

  function automatic int words(int keys);
    return (keys + 1) / 2;
  endfunction

  // Words that rule 3 of the capacity rule counts for the batch, with
  // the candidate added when one is given
  function automatic int lane_words(int carry_area, group_model candidate = null);
    group_model groups [$];
    int         used;
    int         merge;
    groups = batch;
    if (candidate != null) begin
      groups.push_back(candidate);
    end
    used  = carry_area;
    merge = 0;
    foreach (groups[i]) begin
      used += words(groups[i].side0.size()) + words(groups[i].side1.size());
      if (groups[i].new_count() > 2 * W && words(groups[i].new_count()) > merge) begin
        merge = words(groups[i].new_count());
      end
    end
    return used + merge;
  endfunction

  function automatic bit fits(group_model candidate, int carry_area);
    int side0;
    int side1;
    side0 = carry_area + words(candidate.side0.size());
    side1 = words(candidate.side1.size());
    foreach (batch[i]) begin
      side0 += words(batch[i].side0.size());
      side1 += words(batch[i].side1.size());
    end
    return batch.size() < 64 && side0 <= 512 && side1 <= 512 && lane_words(carry_area, candidate) <= 1024;
  endfunction

  function automatic void fill_group(group_model g, int count0, int count1);
    g.side0 = {};
    g.side1 = {};
    for (int i = 0; i < count0; i++) begin
      g.side0.push_back(random_key());
    end
    for (int i = 0; i < count1; i++) begin
      g.side1.push_back(random_key());
    end
  endfunction

  function automatic group_model new_group(int count0, int count1, bit continuing);
    group_model g;
    g            = new();
    g.id         = group_serial++;
    g.continuing = continuing;
    fill_group(g, count0, count1);
    return g;
  endfunction

  task automatic add_group(int count0, int count1, bit continuing);
    batch.push_back(new_group(count0, count1, continuing));
  endtask

  // The last batch's continuing groups, in carry order and without new
  // rows. A group that continued with a mismatch comes back marked.
  task automatic take_carried(output int carry_area);
    batch      = {};
    carry_area = 0;
    foreach (carry_next[i]) begin
      group_model g;
      g              = new();
      g.id           = carry_next[i].id;
      g.carried      = 1'b1;
      g.marked       = carry_next[i].mismatch() || carry_next[i].marked;
      g.carried_keys = carry_next[i].sorted;
      carry_area    += words(g.carried_keys.size());
      batch.push_back(g);
    end
    carry_next = {};
  endtask

  // ------------------------------------------------------------
  // Loading a batch: plan loads, key-store words and run table
  // ------------------------------------------------------------
  task automatic write_word(int side, int address, logic [63:0] data);
    @(negedge clk);
    wr_valid = '0;
    if (side == 0) begin
      wr_valid[0] = 1'b1;
      wr_word0    = 10'(address);
      wr_data0    = data;
    end else begin
      wr_valid[1] = 1'b1;
      wr_word1    = 10'(address);
      wr_data1    = data;
    end
  endtask

  task automatic load_batch(output int carry_area);
    int side0_used;
    int side1_used;
    carry_area = 0;
    foreach (batch[i]) begin
      if (batch[i].carried) begin
        carry_area += words(batch[i].carried_keys.size());
      end
    end

    @(negedge clk);
    plan_clear = 1'b1;
    @(negedge clk);
    plan_clear = 1'b0;
    foreach (batch[i]) begin
      group_model g;
      g = batch[i];
      @(negedge clk);
      plan_load      = 1'b1;
      plan_count0    = 11'(g.side0.size());
      table_entry[i] = {2'b00, 2'(g.status), g.carried, g.continuing || i == force_continue,
                        11'(g.side1.size()), 11'(g.side0.size())};
      table_group[i] = 16'(g.id);
      table_carry[i] = g.carried ? 11'(g.carried_keys.size()) : '0;
      table_missing0[i] = g.short_side == 0 ? 11'd1 : 11'd0;
      table_missing1[i] = g.short_side == 1 ? 11'd1 : 11'd0;
      table_over[i]     = {g.over_side == 1, g.over_side == 0};
    end
    @(negedge clk);
    plan_load = 1'b0;

    // Side regions as the writer leaves them. A short side lacks its
    // last key, and a row beyond the count is never written.
    side0_used = carry_area;
    side1_used = 0;
    foreach (batch[i]) begin
      group_model g;
      int         written0;
      int         written1;
      g        = batch[i];
      written0 = g.side0.size() - (g.short_side == 0 ? 1 : 0);
      written1 = g.side1.size() - (g.short_side == 1 ? 1 : 0);
      for (int k = 0; k < written0; k += 2) begin
        write_word(0, side0_used + k / 2, {k + 1 < written0 ? g.side0[k + 1] : PAD_KEY, g.side0[k]});
      end
      for (int k = 0; k < written1; k += 2) begin
        write_word(1, 1023 - side1_used - k / 2, {k + 1 < written1 ? g.side1[k + 1] : PAD_KEY, g.side1[k]});
      end
      side0_used += words(g.side0.size());
      side1_used += words(g.side1.size());
    end
    @(negedge clk);
    wr_valid = '0;
  endtask

  // Expected stream, and the next batch's carried groups
  task automatic expect_batch();
    foreach (batch[i]) begin
      group_model  g;
      logic [31:0] all [$];
      g   = batch[i];
      all = {g.side0, g.side1, g.carried_keys};
      all.sort();
      g.sorted = all;
      if (g.continuing) begin
        carry_next.push_back(g);
      end else if (g.nodata()) begin
        expected_keys.push_back('0);
        expected_keys.push_back('0);
        expected_group.push_back(g.id);
        expected_count.push_back(g.total());
        expected_status.push_back(g.nodata_status());
        expected_nodata.push_back(1'b1);
        expected_first.push_back(1'b1);
        expected_last.push_back(1'b1);
      end else begin
        for (int k = 0; k < all.size(); k += 2) begin
          expected_keys.push_back(all[k]);
          expected_keys.push_back(k + 1 < all.size() ? all[k + 1] : PAD_KEY);
          expected_group.push_back(g.id);
          expected_count.push_back(all.size());
          expected_status.push_back(g.status);
          expected_nodata.push_back(1'b0);
          expected_first.push_back(k == 0);
          expected_last.push_back(k + 2 >= all.size());
        end
      end
    end
  endtask

  function automatic void clear_expected();
    expected_keys   = {};
    expected_group  = {};
    expected_count  = {};
    expected_status = {};
    expected_nodata = {};
    expected_first  = {};
    expected_last   = {};
  endfunction

  // ------------------------------------------------------------
  // Sorted stream checker
  // ------------------------------------------------------------
  always @(negedge clk) begin
    sort_ready <= $urandom_range(1, 100) <= ready_percent;
  end

  always @(posedge clk) begin
    if (rst_n && sort_valid && sort_ready) begin
      if (expected_group.size() == 0) begin
        $error("beat of group %0d with none expected", sort_group);
        errors++;
      end else begin
        logic [63:0] keys;
        int          group;
        int          count;
        int          status;
        bit          nodata;
        bit          first;
        bit          last;
        keys[31:0]  = expected_keys.pop_front();
        keys[63:32] = expected_keys.pop_front();
        group       = expected_group.pop_front();
        count       = expected_count.pop_front();
        status      = expected_status.pop_front();
        nodata      = expected_nodata.pop_front();
        first       = expected_first.pop_front();
        last        = expected_last.pop_front();
        if ((!nodata && sort_keys != keys) || sort_group != 16'(group) || sort_count != 11'(count)
            || sort_status != 4'(status) || sort_nodata != nodata || sort_first != first || sort_last != last) begin
          $error("beat %0d: keys %h group %0d count %0d status %0d nodata %b first %b last %b, expected %h %0d %0d %0d %b %b %b",
                 beats_checked, sort_keys, sort_group, sort_count, sort_status, sort_nodata, sort_first, sort_last,
                 keys, group, count, status, nodata, first, last);
          errors++;
        end
        beats_checked++;
        if (sort_nodata && sort_status == 4'd3) begin
          mismatch_beats++;
        end
      end
    end
  end

  // ------------------------------------------------------------
  // One batch through the final pass
  // ------------------------------------------------------------
  int first_beat;

  task automatic run_batch(string name, output int cycles);
    int carry_area;
    int dest;
    load_batch(carry_area);
    expect_batch();

    @(negedge clk);
    plan_final  = 1'b1;
    group_count = 7'(batch.size());
    carry_words = 10'(carry_area);
    @(negedge clk);
    plan_final = 1'b0;
    cycles     = 1;
    first_beat = 0;
    while (!final_done && cycles <= cycle_limit) begin
      @(negedge clk);
      cycles++;
      if (sort_valid && first_beat == 0) begin
        first_beat = cycles;
      end
    end
    if (!final_done) begin
      $error("%s: no final_done within %0d cycles", name, cycle_limit);
      errors++;
    end
    @(negedge clk);
    if (final_busy || final_done) begin
      $error("%s: busy %b done %b after the end", name, final_busy, final_done);
      errors++;
    end
    if (expected_group.size() != 0) begin
      $error("%s: %0d beats never came", name, expected_group.size());
      errors++;
      clear_expected();
    end

    // Carry area, packed in plan order from word 0. The words of a
    // group that continues with a mismatch hold no defined keys.
    dest = 0;
    foreach (carry_next[i]) begin
      for (int k = 0; k < carry_next[i].sorted.size() && carry_next[i].stored(); k += 2) begin
        logic [63:0] want;
        logic [63:0] got;
        want = {k + 1 < carry_next[i].sorted.size() ? carry_next[i].sorted[k + 1] : PAD_KEY,
                carry_next[i].sorted[k]};
        got  = store_word(dest + k / 2);
        if (got != want) begin
          $error("%s: carry word %0d of group %0d: %h, expected %h", name, dest + k / 2, carry_next[i].id, got, want);
          errors++;
        end
      end
      dest += words(carry_next[i].sorted.size());
    end
    $display("%s: %0d groups, %0d carried out, %0d cycles, first beat %0d", name, batch.size(), carry_next.size(),
             cycles, first_beat);
  endtask

  // A batch with the MISMATCH nodata beats, all beats and carried
  // groups that it must give
  task automatic run_counted(string name, int mismatches, int beats, int carried_out, output int cycles);
    int mismatch_start;
    int beat_start;
    mismatch_start = mismatch_beats;
    beat_start     = beats_checked;
    run_batch(name, cycles);
    if (mismatch_beats - mismatch_start != mismatches || beats_checked - beat_start != beats
        || carry_next.size() != carried_out) begin
      $error("%s: %0d MISMATCH beats, %0d beats, %0d carried out, expected %0d, %0d and %0d", name,
             mismatch_beats - mismatch_start, beats_checked - beat_start, carry_next.size(), mismatches,
             beats, carried_out);
      errors++;
    end
  endtask

  // Every case starts from reset, so no carry mark or carry area of an
  // earlier case is seen
  task automatic start_case(string name);
    $display("case %s", name);
    batch          = {};
    carry_next     = {};
    force_continue = -1;
    ready_percent  = 100;
    cycle_limit    = 200000;
    clear_expected();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // ------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------
  // G is refused with CARRY_FULL and a row short between stored groups.
  // S1 continues a row short and is marked, so a carry index taken by G
  // would move S1's mark onto S2.
  task automatic carry_full_short(bit continue_bit);
    int cycles;
    int carry_area;
    start_case($sformatf("carry_full_short, continue bit %0d", continue_bit));
    ready_percent = 60;
    add_group(4, 4, 1'b1);
    add_group(5, 3, 1'b0);
    batch[1].status     = 2;
    batch[1].short_side = 1;
    add_group(3, 3, 1'b1);
    batch[2].short_side = 0;
    add_group(6, 5, 1'b1);
    force_continue = continue_bit ? 1 : -1;
    run_counted("carry_full_short batch 1", 1, 1, 3, cycles);
    force_continue = -1;

    take_carried(carry_area);
    fill_group(batch[0], 2, 2);
    fill_group(batch[1], 2, 2);
    fill_group(batch[2], 3, 1);
    run_counted("carry_full_short batch 2", 1, 6 + 1 + 8, 0, cycles);
  endtask

  // 48 stored groups of 16 keys leave 384 carry words. A = 256 + 256
  // and B = 0 + 256 add 384 side words and a merge space of 256, which
  // fills the lane to exactly 1,024 words. M then ends next to B's
  // side-1 region, which is read after A's final merge.
  task automatic capacity_edge();
    int cycles;
    int carry_area;
    start_case("capacity_edge");
    for (int i = 0; i < 48; i++) begin
      add_group(8, 8, 1'b1);
    end
    run_counted("capacity_edge batch 1", 0, 0, 48, cycles);

    take_carried(carry_area);
    for (int i = 0; i < 2; i++) begin
      group_model g;
      g = i == 0 ? new_group(256, 256, 1'b0) : new_group(0, 256, 1'b0);
      if (!fits(g, carry_area)) begin
        $error("capacity_edge: group %0d refused by the capacity rule", i);
        errors++;
      end
      batch.push_back(g);
    end
    if (lane_words(carry_area) != 1024) begin
      $error("capacity_edge: the batch fills %0d words, not 1024", lane_words(carry_area));
      errors++;
    end
    run_counted("capacity_edge batch 2", 0, 384 + 256 + 128, 0, cycles);
  endtask

  // Each size with an even and an odd count0, followed by a small group
  // where the capacity rule admits one. A group of 1,024 keys with an
  // odd count0 needs 257 + 256 + 512 = 1,025 words and is refused, so it
  // is checked as refused and not run.
  task automatic level_sizes();
    int sizes [7] = '{17, 24, 33, 40, 65, 1023, 1024};
    start_case("level_sizes");
    foreach (sizes[i]) begin
      for (int odd = 0; odd < 2; odd++) begin
        group_model large_group;
        group_model small_group;
        int         count0;
        int         cycles;
        string      name;
        count0 = sizes[i] / 2;
        if (count0 % 2 != odd) begin
          count0 -= 1;
        end
        name  = $sformatf("level_sizes n=%0d count0=%0d", sizes[i], count0);
        batch = {};
        large_group = new_group(count0, sizes[i] - count0, 1'b0);
        if (!fits(large_group, 0)) begin
          if (sizes[i] != 1024 || odd == 0) begin
            $error("%s: refused by the capacity rule", name);
            errors++;
          end
          $display("%s: refused, %0d words", name, lane_words(0, large_group));
          continue;
        end
        batch.push_back(large_group);
        small_group = new_group(3, 2, 1'b0);
        if (fits(small_group, 0)) begin
          batch.push_back(small_group);
        end else begin
          name = {name, ", alone"};
        end
        run_counted(name, 0, words(sizes[i]) + (batch.size() - 1) * 3, 0, cycles);
      end
    end
  endtask

  // A slot pair that is never freed stops the reader, so both batches
  // run against a limit of 1,000 cycles. A group holds its pair for
  // about 21 cycles, and 30 groups with no overlap at all would end in
  // about 660.
  task automatic small_runs();
    int cycles;
    int beats;
    int splits [9][2] = '{'{1, 0}, '{0, 1}, '{2, 0}, '{1, 1}, '{0, 2}, '{3, 0}, '{2, 1}, '{1, 2}, '{0, 3}};
    start_case("small_runs");
    cycle_limit = 1000;
    beats = 0;
    for (int i = 0; i < 30; i++) begin
      add_group(splits[i % 9][0], splits[i % 9][1], 1'b0);
      beats += words(splits[i % 9][0] + splits[i % 9][1]);
    end
    run_counted("small_runs 30 groups of 1 to 3 rows", 0, beats, 0, cycles);

    batch = {};
    add_group(2, 1, 1'b0);
    add_group(20, 20, 1'b0);
    for (int i = 0; i < 6; i++) begin
      add_group(1 + i, 2, 1'b0);
    end
    run_counted("small_runs 40 keys between small groups", 0, 2 + 20 + 2 + 2 + 3 + 3 + 4 + 4, 0, cycles);
  endtask

  // A carried run of 10 continues with 4 + 2 new keys (w0 = 2, so a
  // stack part of one word), then ends with 1 + 1
  task automatic walk_order();
    int cycles;
    int carry_area;
    start_case("walk_order");
    ready_percent = 60;
    add_group(5, 5, 1'b1);
    run_counted("walk_order batch 1", 0, 0, 1, cycles);

    take_carried(carry_area);
    fill_group(batch[0], 4, 2);
    batch[0].continuing = 1'b1;
    run_counted("walk_order batch 2", 0, 0, 1, cycles);

    take_carried(carry_area);
    fill_group(batch[0], 1, 1);
    run_counted("walk_order batch 3", 0, 9, 0, cycles);
  endtask

  // 64 stored groups of 5 + 4 each continue with 4 + 3, which fills the
  // new carry area of 512 words, stages 384 words at 512 and stacks 128
  // from 1023 down. Every group then ends with one side-1 row.
  task automatic walk_full();
    int cycles;
    int carry_area;
    int carry_total;
    start_case("walk_full");
    for (int i = 0; i < 64; i++) begin
      add_group(5, 4, 1'b1);
    end
    run_counted("walk_full batch 1", 0, 0, 64, cycles);

    take_carried(carry_area);
    foreach (batch[i]) begin
      fill_group(batch[i], 4, 3);
      batch[i].continuing = 1'b1;
    end
    run_counted("walk_full batch 2", 0, 0, 64, cycles);
    $display("FIGURE final_pass_walk_full_cycles %0d", cycles);
    carry_total = 0;
    foreach (carry_next[i]) begin
      carry_total += words(carry_next[i].sorted.size());
    end
    if (carry_total != 512) begin
      $error("walk_full: new carry area of %0d words, not 512", carry_total);
      errors++;
    end

    take_carried(carry_area);
    foreach (batch[i]) begin
      fill_group(batch[i], 0, 1);
    end
    run_counted("walk_full batch 3", 0, 64 * 9, 0, cycles);
  endtask

  // G1 (5 + 0, a row short) and G4 (6 + 2, a row over) continue marked
  // around stored G2, G3 and G5. Their words follow the loaded counts,
  // three and four, where the rows received would give two and five.
  task automatic marked_words();
    int cycles;
    int carry_area;
    start_case("marked_words");
    ready_percent = 60;
    add_group(5, 0, 1'b1);
    batch[0].short_side = 0;
    add_group(4, 4, 1'b1);
    add_group(3, 2, 1'b1);
    add_group(6, 2, 1'b1);
    batch[3].over_side = 1;
    add_group(2, 5, 1'b1);
    run_counted("marked_words batch 1", 0, 0, 5, cycles);

    take_carried(carry_area);
    foreach (batch[i]) begin
      fill_group(batch[i], 2, 1);
    end
    run_counted("marked_words batch 2", 2, 1 + 6 + 4 + 1 + 5, 0, cycles);
  endtask

  // One group of 1,024 keys arriving in ascending, descending and random
  // order. The blocks are read through stream A alone at 1.2 keys a
  // cycle, then L = ceil(log2(1024 / W)) - 1 levels and the final merge
  // each move 1,024 keys. Runs that do not interleave drain one at a
  // time, at 1.2 keys a cycle from A and 0.8 from B, so no pass is slower
  // than 0.8 keys a cycle. The limit is the read at 1.2, L + 1 passes at
  // 0.8 and the 26 cycles to a first beat: 9,840 at W = 8, 11,120 at W = 4.
  task automatic one_sided();
    string orders [3] = '{"ascending", "descending", "random"};
    int    blocks;
    int    levels;
    int    limit;
    blocks = (1024 + W - 1) / W;
    levels = $clog2(blocks) - 1;
    limit  = (1024 * 5 + 5) / 6 + (levels + 1) * 1024 * 5 / 4 + 26;
    start_case("one_sided");
    foreach (orders[order]) begin
      int cycles;
      batch = {};
      add_group(512, 512, 1'b0);
      if (order < 2) begin
        logic [31:0] all [$];
        all = {batch[0].side0, batch[0].side1};
        all.sort();
        if (order == 1) begin
          all.reverse();
        end
        foreach (all[k]) begin
          if (k < 512) begin
            batch[0].side0[k] = all[k];
          end else begin
            batch[0].side1[k - 512] = all[k];
          end
        end
      end
      run_counted($sformatf("one_sided %s", orders[order]), 0, 512, 0, cycles);
      $display("FIGURE final_pass_one_sided_%s %0d limit %0d", orders[order], cycles, limit);
      if (cycles > limit) begin
        $error("one_sided %s: %0d cycles, above the limit of %0d", orders[order], cycles, limit);
        errors++;
      end
    end
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  initial begin
    string name;
    errors         = 0;
    beats_checked  = 0;
    mismatch_beats = 0;
    ready_percent  = 100;
    group_serial   = 1;
    force_continue = -1;
    cycle_limit    = 200000;
    rst_n          = 1'b0;
    plan_clear     = 1'b0;
    plan_load      = 1'b0;
    plan_count0    = '0;
    plan_final     = 1'b0;
    group_count    = '0;
    carry_words    = '0;
    wr_valid       = '0;
    wr_word0       = '0;
    wr_word1       = '0;
    wr_data0       = '0;
    wr_data1       = '0;
    for (int i = 0; i < 64; i++) begin
      table_entry[i]    = '0;
      table_group[i]    = '0;
      table_carry[i]    = '0;
      table_missing0[i] = '0;
      table_missing1[i] = '0;
      table_over[i]     = '0;
    end
    if (!$value$plusargs("case=%s", name)) begin
      name = "all";
    end

    if (name == "all" || name == "carry_full_short") begin
      carry_full_short(1'b0);
      carry_full_short(1'b1);
    end
    if (name == "all" || name == "capacity_edge") begin
      capacity_edge();
    end
    if (name == "all" || name == "level_sizes") begin
      level_sizes();
    end
    if (name == "all" || name == "small_runs") begin
      small_runs();
    end
    if (name == "all" || name == "walk_order") begin
      walk_order();
    end
    if (name == "all" || name == "walk_full") begin
      walk_full();
    end
    if (name == "all" || name == "marked_words") begin
      marked_words();
    end
    if (name == "all" || name == "one_sided") begin
      one_sided();
    end

    if (beats_checked == 0) begin
      $error("no case named %s", name);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS final_pass_limits_tb W=%0d, %0d beats", W, beats_checked);
    end else begin
      $fatal(1, "FAIL final_pass_limits_tb W=%0d: %0d errors", W, errors);
    end
    $finish;
  end

endmodule
