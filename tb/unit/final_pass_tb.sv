// ==============================================================
// final_pass_tb.sv
// Final pass on the key store against a reference sort
// ==============================================================

module final_pass_tb #(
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
    bit          mismatch;
    bit          marked;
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

    function bit nodata();
      return status == 1 || mismatch || marked || (new_count() == 0 && !carried);
    endfunction

    function bit stored();
      return continuing && status == 0 && !mismatch && !marked;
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

  function automatic logic [31:0] random_key(int spread);
    case ($urandom_range(0, 9))
      0:       return PAD_KEY;
      1:       return 32'h0;
      2:       return 32'hFFFF_FFFE;
      default: return spread == 0 ? $urandom() : 32'h4000_0000 + $urandom_range(0, spread);
    endcase
  endfunction

  function automatic int words(int keys);
    return (keys + 1) / 2;
  endfunction

  // Capacity rule of the planner for the lane, with the group added
  function automatic bit fits(group_model candidate, int carry_area);
    int side0;
    int side1;
    int merge;
    int count;
    side0 = carry_area;
    side1 = 0;
    merge = 0;
    count = 0;
    foreach (batch[i]) begin
      side0 += words(batch[i].side0.size());
      side1 += words(batch[i].side1.size());
      if (batch[i].new_count() > 2 * W && words(batch[i].new_count()) > merge) begin
        merge = words(batch[i].new_count());
      end
      count++;
    end
    side0 += words(candidate.side0.size());
    side1 += words(candidate.side1.size());
    if (candidate.new_count() > 2 * W && words(candidate.new_count()) > merge) begin
      merge = words(candidate.new_count());
    end
    return count < 64 && side0 <= 512 && side1 <= 512 && side0 + side1 + merge <= 1024;
  endfunction

  task automatic fill_group(group_model g, int count0, int count1, int spread);
    g.side0 = {};
    g.side1 = {};
    for (int i = 0; i < count0; i++) begin
      g.side0.push_back(random_key(spread));
    end
    for (int i = 0; i < count1; i++) begin
      g.side1.push_back(random_key(spread));
    end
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
      g.marked       = carry_next[i].mismatch || carry_next[i].marked;
      g.carried_keys = carry_next[i].sorted;
      carry_area    += words(g.carried_keys.size());
      batch.push_back(g);
    end
    carry_next = {};
  endtask

  task automatic add_group(int count0, int count1, bit continuing, bit mismatch);
    group_model g;
    g            = new();
    g.id         = group_serial++;
    g.continuing = continuing;
    g.mismatch   = mismatch;
    fill_group(g, count0, count1, 0);
    batch.push_back(g);
  endtask

  // Continuing groups of the last batch come first, then new groups
  // of the given sizes while they fit
  task automatic make_batch(int small_groups, int max_small, int large_groups, int continue_percent,
                            int spread, bit even_split, int mismatch_percent = 3);
    int         carry_area;
    int         carry_total;
    int         carry_entries;
    group_model carried [$];
    take_carried(carry_area);
    carried = batch;
    batch   = {};
    foreach (carried[i]) begin
      group_model g;
      g = carried[i];
      if ($urandom_range(0, 9) == 0) begin
        g.status = 1;
      end else begin
        fill_group(g, $urandom_range(0, 3) == 0 ? 0 : $urandom_range(0, 40),
                   $urandom_range(0, 3) == 0 ? 0 : $urandom_range(0, 40), spread);
        if ($urandom_range(0, 5) == 0) begin
          fill_group(g, $urandom_range(100, 300), $urandom_range(0, 200), spread);
        end
        if (!fits(g, carry_area)) begin
          fill_group(g, 0, 0, spread);
        end
      end
      batch.push_back(g);
    end

    for (int i = 0; i < small_groups + large_groups; i++) begin
      group_model g;
      int         count;
      g    = new();
      g.id = group_serial++;
      if (i < large_groups) begin
        count = $urandom_range(300, 1024);
      end else begin
        count = $urandom_range(1, max_small);
      end
      if (even_split) begin
        fill_group(g, count / 2, count - count / 2, spread);
      end else begin
        int count0;
        count0 = $urandom_range(0, count);
        fill_group(g, count0, count - count0, spread);
      end
      if (fits(g, carry_area)) begin
        batch.push_back(g);
      end
    end

    // Continue, carry-table room and mismatch
    carry_total   = 0;
    carry_entries = 0;
    foreach (batch[i]) begin
      group_model g;
      g = batch[i];
      if (g.status == 0 && $urandom_range(1, 100) <= continue_percent) begin
        if (carry_entries < 64 && g.total() <= 1024 && carry_total + words(g.total()) <= 512) begin
          g.continuing   = 1'b1;
          carry_total   += words(g.total());
          carry_entries += 1;
        end else begin
          g.status = 2;
        end
      end else if (g.status == 0 && !g.carried && g.new_count() != 0 && $urandom_range(1, 100) <= mismatch_percent) begin
        g.mismatch = 1'b1;
      end
      if (g.continuing && g.new_count() != 0 && $urandom_range(1, 100) <= 4 * mismatch_percent) begin
        g.mismatch = 1'b1;
      end
    end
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
      plan_load   = 1'b1;
      plan_count0 = 11'(g.side0.size());
      table_entry[i] = {2'b00, 2'(g.status), g.carried, g.continuing, 11'(g.side1.size()), 11'(g.side0.size())};
      table_group[i] = 16'(g.id);
      table_carry[i] = g.carried ? 11'(g.carried_keys.size()) : '0;
      // A mismatch is a row short on side 1 in even groups and a row
      // too many on side 1 in odd ones
      table_missing0[i] = '0;
      table_missing1[i] = g.mismatch && i % 2 == 0 ? 11'd1 : 11'd0;
      table_over[i]     = {g.mismatch && i % 2 == 1, 1'b0};
    end
    @(negedge clk);
    plan_load = 1'b0;

    // Side regions as the writer leaves them
    side0_used = carry_area;
    side1_used = 0;
    foreach (batch[i]) begin
      group_model g;
      g = batch[i];
      for (int k = 0; k < g.side0.size(); k += 2) begin
        write_word(0, side0_used + k / 2,
                   {k + 1 < g.side0.size() ? g.side0[k + 1] : PAD_KEY, g.side0[k]});
      end
      for (int k = 0; k < g.side1.size(); k += 2) begin
        write_word(1, 1023 - side1_used - k / 2,
                   {k + 1 < g.side1.size() ? g.side1[k + 1] : PAD_KEY, g.side1[k]});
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

  // ------------------------------------------------------------
  // Sorted stream checker
  // ------------------------------------------------------------
  int stall_percent;
  int stall_left;

  always @(negedge clk) begin
    if (stall_left > 0) begin
      sort_ready <= 1'b0;
      stall_left--;
    end else if ($urandom_range(1, 100) <= stall_percent) begin
      sort_ready <= 1'b0;
      stall_left = $urandom_range(1, 40);
    end else begin
      sort_ready <= $urandom_range(1, 100) <= ready_percent;
    end
  end

  // Beat held under back-pressure
  logic        offered;
  logic [99:0] offered_beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      offered <= 1'b0;
    end else begin
      if (offered && (!sort_valid
                      || {sort_first, sort_last, sort_keys, sort_group, sort_count, sort_status, sort_nodata}
                         !== offered_beat)) begin
        $error("beat %0d changed or withdrawn before it was taken", beats_checked);
        errors++;
      end
      offered      <= sort_valid && !sort_ready;
      offered_beat <= {sort_first, sort_last, sort_keys, sort_group, sort_count, sort_status, sort_nodata};
    end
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
  // Unknown outputs and key-store port rules
  // ------------------------------------------------------------
  // Control outputs must be known from the first reset edge on. Data
  // registers keep no reset, so data outputs are checked only under
  // their valid.
  bit reset_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (reset_seen) begin
      if ($isunknown({final_busy, final_done, run_read, fp_rd_valid, fp_wr_valid, sort_valid, fp_rd_data_valid})) begin
        $error("control output unknown: busy %b done %b run_read %b rd %b wr %b sort %b rd_data %b", final_busy,
               final_done, run_read, fp_rd_valid, fp_wr_valid, sort_valid, fp_rd_data_valid);
        errors++;
      end
      if (sort_valid === 1'b1
          && $isunknown({sort_first, sort_last, sort_keys, sort_group, sort_count, sort_status, sort_nodata})) begin
        $error("sorted beat with unknown bits: keys %h group %h count %h status %h flags %b%b%b", sort_keys,
               sort_group, sort_count, sort_status, sort_first, sort_last, sort_nodata);
        errors++;
      end
      if (run_read === 1'b1 && ($isunknown({run_index, fill_index}) || fill_index != run_index)) begin
        $error("run read at index %h with fill index %h", run_index, fill_index);
        errors++;
      end
      if (fp_rd_valid === 1'b1 && $isunknown(fp_rd_word)) begin
        $error("key-store read of an unknown word");
        errors++;
      end
      if (fp_wr_valid === 1'b1 && $isunknown({fp_wr_word, fp_wr_data})) begin
        $error("key-store write with unknown bits: word %h data %h", fp_wr_word, fp_wr_data);
        errors++;
      end
      if (fp_rd_data_valid === 1'b1 && $isunknown(fp_rd_data)) begin
        $error("key-store read data unknown under its valid");
        errors++;
      end
      if (fp_rd_valid === 1'b1 && fp_wr_valid === 1'b1
          && {fp_rd_word[9], fp_rd_word[0]} == {fp_wr_word[9], fp_wr_word[0]}) begin
        $error("read of word %0d and write of word %0d in one macro", fp_rd_word, fp_wr_word);
        errors++;
      end
    end
  end

  // ------------------------------------------------------------
  // One batch through the final pass
  // ------------------------------------------------------------
  int first_beat;

  task automatic flush_expected();
    expected_keys   = {};
    expected_group  = {};
    expected_count  = {};
    expected_status = {};
    expected_nodata = {};
    expected_first  = {};
    expected_last   = {};
  endtask

  // A reset of 16 cycles. Every output that starts a transfer must
  // stay low from the first reset edge, and the batch and the carry
  // area are lost.
  task automatic reset_unit(string name);
    rst_n = 1'b0;
    @(negedge clk);
    for (int i = 1; i < 16; i++) begin
      if (sort_valid !== 1'b0 || final_busy !== 1'b0 || final_done !== 1'b0 || run_read !== 1'b0
          || fp_rd_valid !== 1'b0 || fp_wr_valid !== 1'b0) begin
        $error("%s: in reset sort %b busy %b done %b run_read %b rd %b wr %b", name, sort_valid, final_busy,
               final_done, run_read, fp_rd_valid, fp_wr_valid);
        errors++;
      end
      @(negedge clk);
    end
    flush_expected();
    carry_next = {};
    rst_n      = 1'b1;
  endtask

  // reset_after cuts the pass with a reset after that many cycles.
  // repeat_final pulses plan_final again after that many cycles, which
  // the unit must ignore while busy.
  task automatic run_batch(string name, output int cycles, input int reset_after = -1, input int repeat_final = -1);
    int carry_area;
    int guard;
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
    guard      = 0;
    first_beat = 0;
    while (!final_done && guard < 200000) begin
      if (!final_busy) begin
        $error("%s: final_busy low in cycle %0d of the pass", name, cycles);
        errors++;
      end
      if (cycles == reset_after) begin
        reset_unit(name);
        $display("%s: reset after %0d cycles", name, cycles);
        return;
      end
      if (cycles == repeat_final) begin
        plan_final  = 1'b1;
        group_count = 7'(batch.size() / 2);
        carry_words = 10'(carry_area + 3);
      end
      @(negedge clk);
      plan_final  = 1'b0;
      group_count = 'x;
      carry_words = 'x;
      cycles++;
      guard++;
      if (sort_valid && first_beat == 0) begin
        first_beat = cycles;
      end
    end
    if (!final_done) begin
      $error("%s: no final_done", name);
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
      flush_expected();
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
    $display("%s: %0d groups, %0d carried out, %0d cycles", name, batch.size(), carry_next.size(), cycles);
  endtask

  // A directed batch, with the MISMATCH nodata beats, all beats and
  // carried groups that it must give
  task automatic check_marked(string name, int mismatches, int beats, int carried_out);
    int mismatch_start;
    int beat_start;
    int cycles;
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

  // ------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------
  initial begin
    int cycles;
    int carry_area;
    errors         = 0;
    beats_checked  = 0;
    mismatch_beats = 0;
    ready_percent  = 100;
    stall_percent  = 0;
    stall_left     = 0;
    group_serial   = 1;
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
      table_entry[i] = '0;
      table_group[i] = '0;
      table_carry[i] = '0;
      table_missing0[i] = '0;
      table_missing1[i] = '0;
      table_over[i]     = '0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Throughput: 64 groups of 16 keys, no back-pressure
    make_batch(64, 16, 0, 0, 0, 1'b1, 0);
    foreach (batch[i]) begin
      fill_group(batch[i], 8, 8, 0);
    end
    run_batch("throughput", cycles);
    $display("FIGURE final_pass_cycles_64x16 %0d", cycles);
    $display("FIGURE final_pass_first_beat %0d", first_beat);
    // The datasheet gives 691 cycles for one seed only. The bound is its
    // first beat at 26 cycles plus about 10.8 cycles a group, 26 + 64 x 10.8.
    if (W == 8 && (cycles > 717 || first_beat > 26)) begin
      $error("64 groups of 16 keys took %0d cycles with the first beat at %0d, above 717 and 26", cycles,
             first_beat);
      errors++;
    end

    // Groups of one to three rows in every split, then the sizes
    // around 2W, small and large
    batch = {};
    for (int n = 1; n <= 3; n++) begin
      for (int count0 = 0; count0 <= n; count0++) begin
        add_group(count0, n - count0, 1'b0, 1'b0);
      end
    end
    for (int n = 2 * W - 1; n <= 2 * W + 1; n++) begin
      add_group(n / 2, n - n / 2, 1'b0, 1'b0);
      add_group(n, 0, 1'b0, 1'b0);
      add_group(0, n, 1'b0, 1'b0);
    end
    run_batch("one to three rows", cycles);

    // The same sizes under stalls of up to 40 cycles
    stall_percent = 5;
    ready_percent = 70;
    foreach (batch[i]) begin
      fill_group(batch[i], batch[i].side0.size(), batch[i].side1.size(), i % 2 == 0 ? 0 : 4);
    end
    run_batch("one to three rows, stalls", cycles);
    stall_percent = 0;

    // Small groups with odd counts, back-pressure
    ready_percent = 60;
    make_batch(64, 64, 0, 0, 0, 1'b0);
    run_batch("small", cycles);
    make_batch(64, 2 * W, 0, 0, 4, 1'b0);
    run_batch("small narrow keys", cycles);

    // Large groups
    make_batch(6, 40, 2, 0, 0, 1'b0);
    run_batch("large", cycles);
    make_batch(3, 20, 1, 0, 8, 1'b0);
    run_batch("large narrow keys", cycles);

    // The largest group, 1,024 keys in seven merge levels at W = 8,
    // under stalls
    stall_percent = 3;
    batch = {};
    add_group(512, 512, 1'b0, 1'b0);
    run_batch("1,024 keys", cycles);
    batch = {};
    add_group(1, 2, 1'b0, 1'b0);
    add_group(4 * W + 1, 0, 1'b0, 1'b0);
    add_group(2, 1, 1'b0, 1'b0);
    add_group(3 * W, 5 * W + 3, 1'b0, 1'b0);
    add_group(0, 1, 1'b0, 1'b0);
    run_batch("large between small", cycles);
    stall_percent = 0;

    // plan_final again in mid-pass is ignored
    make_batch(30, 40, 1, 0, 0, 1'b0);
    run_batch("plan_final while busy", cycles, -1, 20);

    // Continuing groups over several batches
    for (int b = 0; b < 6; b++) begin
      make_batch(20, 64, b % 3 == 1 ? 1 : 0, 40, b % 2 == 0 ? 0 : 16, 1'b0);
      run_batch($sformatf("carry %0d", b), cycles);
    end
    make_batch(5, 30, 0, 0, 0, 1'b0);
    run_batch("carry end", cycles);

    // Continuing groups with a mismatch. B, C, G and H continue with a
    // row missing and give nothing, between A and the large E.
    batch = {};
    add_group(5, 4, 1'b1, 1'b0);
    add_group(3, 6, 1'b1, 1'b1);
    add_group(7, 0, 1'b1, 1'b1);
    add_group(2, 2, 1'b1, 1'b1);
    add_group(9, 8, 1'b1, 1'b1);
    add_group(4, 5, 1'b0, 1'b0);
    add_group(20, 13, 1'b1, 1'b0);
    check_marked("marked start", 0, 5, 6);

    // A ends whole. B ends with matching rows, G refused and H with a
    // full carry table, all three MISMATCH. C continues again, E and
    // the new K continue whole.
    take_carried(carry_area);
    fill_group(batch[0], 3, 2, 0);
    fill_group(batch[1], 2, 2, 0);
    fill_group(batch[2], 1, 3, 0);
    batch[2].continuing = 1'b1;
    batch[3].status     = 1;
    fill_group(batch[4], 2, 1, 0);
    batch[4].status     = 2;
    fill_group(batch[5], 4, 4, 0);
    batch[5].continuing = 1'b1;
    add_group(6, 6, 1'b0, 1'b0);
    add_group(3, 0, 1'b1, 1'b0);
    check_marked("marked middle", 3, 7 + 3 + 6, 3);

    // C ends with no rows. New groups at the table indices of G and H
    // are not carried and ignore the marks left there.
    take_carried(carry_area);
    fill_group(batch[1], 2, 3, 0);
    fill_group(batch[2], 1, 1, 0);
    add_group(4, 4, 1'b0, 1'b0);
    add_group(5, 2, 1'b0, 1'b0);
    check_marked("marked end", 1, 1 + 23 + 3 + 4 + 4, 0);

    // A carried group that continues again with new rows, one with
    // none and one that grows large, then each ends
    batch = {};
    add_group(5, 6, 1'b1, 1'b0);
    add_group(3 * W, 2 * W, 1'b1, 1'b0);
    add_group(1, 0, 1'b1, 1'b0);
    add_group(2, 2, 1'b0, 1'b0);
    check_marked("chain start", 0, 2, 3);
    take_carried(carry_area);
    fill_group(batch[0], 3, 4, 0);
    batch[0].continuing = 1'b1;
    batch[1].continuing = 1'b1;
    fill_group(batch[2], 2 * W, W + 1, 0);
    batch[2].continuing = 1'b1;
    add_group(7, 7, 1'b1, 1'b0);
    check_marked("chain again", 0, 0, 4);
    take_carried(carry_area);
    fill_group(batch[0], 1, 0, 0);
    fill_group(batch[1], 1, 2, 0);
    batch[1].continuing = 1'b1;
    fill_group(batch[3], 8, 9, 0);
    check_marked("chain third", 0, 10 + (3 * W + 3) / 2 + 16, 1);
    take_carried(carry_area);
    fill_group(batch[0], 2, 3, 0);
    check_marked("chain end", 0, (5 * W + 3 + 5 + 1) / 2, 0);

    // Reset in mid-pass with continuing and large groups, then a new
    // batch in the first cycle after the reset
    ready_percent = 80;
    make_batch(20, 40, 1, 40, 0, 1'b0);
    run_batch("reset in pass", cycles, $urandom_range(5, 150));
    make_batch(20, 40, 1, 40, 0, 1'b0);
    run_batch("after reset", cycles);
    make_batch(10, 30, 0, 0, 0, 1'b0);
    run_batch("after reset end", cycles);
    make_batch(10, 20, 0, 0, 0, 1'b0);
    run_batch("reset at start", cycles, 1);
    make_batch(10, 20, 0, 0, 0, 1'b0);
    run_batch("after reset at start", cycles);

    // Empty batch
    batch = {};
    run_batch("empty", cycles);

    if (errors == 0) begin
      $display("PASS final_pass_tb W=%0d, %0d beats", W, beats_checked);
    end else begin
      $fatal(1, "FAIL final_pass_tb W=%0d: %0d errors", W, errors);
    end
    $finish;
  end

endmodule
