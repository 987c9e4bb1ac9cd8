// ==============================================================
// lane_writer_tb.sv
// Group table, writer, key store and run table
// ==============================================================

module lane_writer_tb;

  localparam logic [31:0] PAD_KEY = 32'hFFFF_FFFF;

  // ------------------------------------------------------------
  // Clock, reset and cycle count
  // ------------------------------------------------------------
  logic clk;
  logic rst_n;
  int   cycle;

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
  logic        plan_clear;
  logic        plan_load;
  logic [15:0] plan_group;
  logic [10:0] plan_count0;
  logic [10:0] plan_count1;
  logic        plan_carried;
  logic [10:0] plan_carry_count;
  logic [1:0]  row_valid;
  logic [31:0] row_group;
  logic [63:0] row_key;
  logic [5:0]  fill_index;
  logic        fp_rd_valid;
  logic [9:0]  fp_rd_word;

  logic [5:0]  load_index;
  logic [6:0]  group_count;
  logic [1:0]  match_valid;
  logic [63:0] match_select0;
  logic [63:0] match_select1;
  logic [1:0]  row_claim;
  logic [15:0] read_group;
  logic [1:0]  wr_valid;
  logic [9:0]  wr_word0;
  logic [9:0]  wr_word1;
  logic [63:0] wr_data0;
  logic [63:0] wr_data1;
  logic [9:0]  carry_words;
  logic [10:0] fill_missing0;
  logic [10:0] fill_missing1;
  logic [1:0]  fill_over;
  logic [63:0]  fp_rd_data;
  logic         fp_rd_data_valid;
  logic [255:0] bist_rdata;
  logic         plan_continue;
  logic [1:0]   plan_status;
  logic         run_read;
  logic [5:0]   run_index;
  logic [27:0]  run_entry;
  logic [10:0]  run_carry_count;
  logic [27:0]  runs_bist_rdata;

  group_match u_match (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .plan_clear    (plan_clear),
    .plan_load     (plan_load),
    .plan_group    (plan_group),
    .load_index    (load_index),
    .group_count   (group_count),
    .row_valid     (row_valid),
    .row_group     (row_group),
    .match_valid   (match_valid),
    .match_select0 (match_select0),
    .match_select1 (match_select1),
    .row_claim     (row_claim),
    .read_index    (fill_index),
    .read_group    (read_group)
  );

  lane_writer u_writer (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .plan_clear       (plan_clear),
    .plan_load        (plan_load),
    .load_index       (load_index),
    .plan_count0      (plan_count0),
    .plan_count1      (plan_count1),
    .plan_carried     (plan_carried),
    .plan_carry_count (plan_carry_count),
    .row_key          (row_key),
    .match_valid      (match_valid),
    .match_select0    (match_select0),
    .match_select1    (match_select1),
    .wr_valid         (wr_valid),
    .wr_word0         (wr_word0),
    .wr_word1         (wr_word1),
    .wr_data0         (wr_data0),
    .wr_data1         (wr_data1),
    .carry_words      (carry_words),
    .fill_index       (fill_index),
    .fill_missing0    (fill_missing0),
    .fill_missing1    (fill_missing1),
    .fill_over        (fill_over)
  );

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
    .fp_wr_valid      (1'b0),
    .fp_wr_word       (10'd0),
    .fp_wr_data       (64'd0),
    .fp_rd_data       (fp_rd_data),
    .fp_rd_data_valid (fp_rd_data_valid),
    .bist_mode        (1'b0),
    .bist_req         (4'd0),
    .bist_write       (4'd0),
    .bist_addr        (32'd0),
    .bist_wdata       (256'd0),
    .bist_rdata       (bist_rdata)
  );

  run_table u_runs (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .plan_load        (plan_load),
    .load_index       (load_index),
    .plan_count0      (plan_count0),
    .plan_count1      (plan_count1),
    .plan_continue    (plan_continue),
    .plan_carried     (plan_carried),
    .plan_carry_count (plan_carry_count),
    .plan_status      (plan_status),
    .run_read         (run_read),
    .run_index        (run_index),
    .run_entry        (run_entry),
    .run_carry_count  (run_carry_count),
    .bist_mode        (1'b0),
    .bist_req         (1'b0),
    .bist_write       (1'b0),
    .bist_addr        (6'd0),
    .bist_wdata       (28'd0),
    .bist_rdata       (runs_bist_rdata)
  );

  // ------------------------------------------------------------
  // Reference model
  // ------------------------------------------------------------
  typedef struct {
    int          cycle;
    logic [9:0]  word;
    logic [63:0] data;
  } write_t;

  int          errors;
  int          groups;
  logic [15:0] group_id     [64];
  int          count        [64][2];
  int          base         [64][2];
  int          fill         [64][2];
  logic        over         [64][2];
  logic [31:0] pending      [64][2];
  int          side_used    [2];
  logic [27:0] entry        [64];
  int          carried_keys [64];
  int          carry_area;
  write_t      expected     [2][$];
  bit [1:0]    expected_claim [int];
  logic [63:0] image        [1024];
  logic        image_valid  [1024];
  int          writes_seen  [2];

  function automatic int find_group(logic [15:0] id);
    for (int i = 0; i < groups; i++) begin
      if (group_id[i] == id) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Words of side 0 are placed after the carry area, which is only
  // known once every load is in, so bases are resolved at the first row.
  function automatic int word_of(int index, int side);
    if (side == 0) begin
      return carry_area + base[index][0] + fill[index][0] / 2;
    end
    return 1023 - base[index][1] - fill[index][1] / 2;
  endfunction

  function automatic void model_row(int side, logic [15:0] id, logic [31:0] key, int at_cycle);
    int     index;
    write_t item;
    index = find_group(id);
    if (index < 0) begin
      return;
    end
    expected_claim[at_cycle][side] = 1'b1;
    if (fill[index][side] >= count[index][side]) begin
      over[index][side] = 1'b1;
      return;
    end
    item.cycle = at_cycle;
    item.word  = 10'(word_of(index, side));
    if (fill[index][side] % 2 == 0) begin
      item.data = {PAD_KEY, key};
    end else begin
      item.data = {key, pending[index][side]};
    end
    pending[index][side] = key;
    fill[index][side]++;
    expected[side].push_back(item);
    image[item.word]       = item.data;
    image_valid[item.word] = 1'b1;
  endfunction

  // ------------------------------------------------------------
  // Write and claim monitor
  // ------------------------------------------------------------
  always @(negedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 2; s++) begin
        logic [9:0]  word;
        logic [63:0] data;
        word = s == 0 ? wr_word0 : wr_word1;
        data = s == 0 ? wr_data0 : wr_data1;
        if (wr_valid[s]) begin
          writes_seen[s]++;
          if (expected[s].size() == 0) begin
            $error("side %0d: unexpected write of word %0d data %h in cycle %0d", s, word, data, cycle);
            errors++;
          end else begin
            write_t item;
            item = expected[s].pop_front();
            if (item.cycle + 2 != cycle || item.word != word || item.data != data) begin
              $error("side %0d: write of word %0d data %h in cycle %0d, expected word %0d data %h in cycle %0d",
                     s, word, data, cycle, item.word, item.data, item.cycle + 2);
              errors++;
            end
          end
        end
      end
      if (row_claim != (expected_claim.exists(cycle - 2) ? expected_claim[cycle - 2] : 2'b00)) begin
        $error("row_claim %b in cycle %0d", row_claim, cycle);
        errors++;
      end
    end
  end

  // ------------------------------------------------------------
  // Unknown outputs
  // ------------------------------------------------------------
  bit reset_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (reset_seen) begin
      if ($isunknown({row_claim, wr_valid, match_valid, group_count, carry_words, fp_rd_data_valid})) begin
        $error("control output unknown in cycle %0d: claim %b wr %b match %b groups %h carry %h rd %b", cycle,
               row_claim, wr_valid, match_valid, group_count, carry_words, fp_rd_data_valid);
        errors++;
      end
      if (wr_valid[0] === 1'b1 && $isunknown({wr_word0, wr_data0})
          || wr_valid[1] === 1'b1 && $isunknown({wr_word1, wr_data1})) begin
        $error("write with unknown bits in cycle %0d", cycle);
        errors++;
      end
      if (fp_rd_data_valid === 1'b1 && $isunknown(fp_rd_data)) begin
        $error("read data unknown under its valid in cycle %0d", cycle);
        errors++;
      end
    end
  end

  // ------------------------------------------------------------
  // Stimulus tasks
  // ------------------------------------------------------------
  task automatic idle_inputs();
    plan_clear       = 1'b0;
    plan_load        = 1'b0;
    plan_group       = '0;
    plan_count0      = '0;
    plan_count1      = '0;
    plan_carried     = 1'b0;
    plan_carry_count = '0;
    row_valid        = '0;
    row_group        = '0;
    row_key          = '0;
    fill_index       = '0;
    plan_continue    = 1'b0;
    plan_status      = '0;
    run_read         = 1'b0;
    run_index        = '0;
    fp_rd_valid      = 1'b0;
    fp_rd_word       = '0;
  endtask

  task automatic clear_plan();
    @(negedge clk);
    plan_clear = 1'b1;
    @(negedge clk);
    plan_clear = 1'b0;
    groups     = 0;
    carry_area = 0;
    side_used  = '{0, 0};
  endtask

  task automatic load(logic [15:0] id, int count0, int count1, int carry_count);
    plan_load        = 1'b1;
    plan_group       = id;
    plan_count0      = 11'(count0);
    plan_count1      = 11'(count1);
    plan_carried     = carry_count > 0;
    plan_carry_count = 11'(carry_count);
    plan_continue    = 1'($urandom_range(0, 1));
    plan_status      = 2'($urandom_range(0, 2));
    entry[groups]    = {2'b00, plan_status, plan_carried, plan_continue, plan_count1, plan_count0};
    carried_keys[groups] = carry_count;
    group_id[groups] = id;
    count[groups]    = '{count0, count1};
    base[groups]     = '{side_used[0], side_used[1]};
    fill[groups]     = '{0, 0};
    over[groups]     = '{1'b0, 1'b0};
    side_used[0]    += (count0 + 1) / 2;
    side_used[1]    += (count1 + 1) / 2;
    carry_area      += (carry_count + 1) / 2;
    groups++;
    @(negedge clk);
    plan_load = 1'b0;
  endtask

  // One beat: a slot is present when its group is not 0xFFFF
  task automatic beat(logic [15:0] id0, logic [31:0] key0, logic [15:0] id1, logic [31:0] key1);
    row_valid = {id1 != 16'hFFFF, id0 != 16'hFFFF};
    row_group = {id1, id0};
    row_key   = {key1, key0};
    if (row_valid[0]) begin
      model_row(0, id0, key0, cycle);
    end
    if (row_valid[1]) begin
      model_row(1, id1, key1, cycle);
    end
    @(negedge clk);
    row_valid = '0;
  endtask

  task automatic check_fill();
    for (int i = 0; i < groups; i++) begin
      fill_index = 6'(i);
      @(negedge clk);
      fill_index = '0;
      @(negedge clk);
      if (fill_missing0 !== 11'(count[i][0] - fill[i][0]) || fill_missing1 !== 11'(count[i][1] - fill[i][1])
          || fill_over !== {over[i][1], over[i][0]}) begin
        $error("group %0d: missing %0d %0d over %b, expected %0d %0d over %b", i, fill_missing0, fill_missing1,
               fill_over, count[i][0] - fill[i][0], count[i][1] - fill[i][1], {over[i][1], over[i][0]});
        errors++;
      end
      if (read_group !== group_id[i]) begin
        $error("group %0d: read group %h, expected %h", i, read_group, group_id[i]);
        errors++;
      end
    end
  endtask

  task automatic check_runs();
    for (int i = 0; i < groups; i++) begin
      run_read  = 1'b1;
      run_index = 6'(i);
      @(negedge clk);
      run_read  = 1'b0;
      run_index = 6'($urandom_range(0, 63));
      @(negedge clk);
      if (run_entry != entry[i] || run_carry_count != 11'(carried_keys[i])) begin
        $error("group %0d: run entry %h carried %0d, expected %h carried %0d", i, run_entry, run_carry_count,
               entry[i], carried_keys[i]);
        errors++;
      end
    end
  endtask

  task automatic check_image();
    for (int a = 0; a < 1024; a++) begin
      if (image_valid[a]) begin
        fp_rd_valid = 1'b1;
        fp_rd_word  = 10'(a);
        @(negedge clk);
        fp_rd_valid = 1'b0;
        @(negedge clk);
        if (!fp_rd_data_valid || fp_rd_data != image[a]) begin
          $error("word %0d: read %h (valid %b), expected %h", a, fp_rd_data, fp_rd_data_valid, image[a]);
          errors++;
        end
      end
    end
  endtask

  task automatic drain();
    repeat (4) @(negedge clk);
    for (int s = 0; s < 2; s++) begin
      if (expected[s].size() != 0) begin
        $error("side %0d: %0d writes missing", s, expected[s].size());
        errors++;
        expected[s].delete();
      end
    end
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  logic [15:0] A;
  logic [15:0] B;
  logic [15:0] NONE;

  initial begin
    errors = 0;
    cycle  = 0;
    A      = 16'h0A02;
    B      = 16'h0C04;
    NONE   = 16'hFFFF;
    for (int a = 0; a < 1024; a++) begin
      image_valid[a] = 1'b0;
    end
    idle_inputs();
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Directed plan: one carried group, odd and even counts per side
    clear_plan();
    load(16'h0A01, 3, 2, 5);
    load(A, 4, 1, 0);
    load(16'h0B03, 1, 0, 0);
    load(B, 2, 3, 0);
    load(16'h0D05, 5, 5, 0);
    @(negedge clk);
    if (carry_words != 10'd3 || group_count != 7'd5) begin
      $error("carry words %0d groups %0d, expected 3 and 5", carry_words, group_count);
      errors++;
    end

    // Rows A, B, A, B in slot 0, then B, A, B, A in slot 1
    beat(A, 32'h1000_0001, B, 32'h2000_0001);
    beat(B, 32'h1000_0002, A, 32'h2000_0002);
    beat(A, 32'h1000_0003, B, 32'h2000_0003);
    beat(B, 32'h1000_0004, NONE, 0);

    // Both slots to one group, back to back, then one over its count
    beat(16'h0A01, 32'h3000_0001, 16'h0A01, 32'h4000_0001);
    beat(16'h0A01, 32'h3000_0002, 16'h0A01, 32'h4000_0002);
    beat(16'h0A01, 32'h3000_0003, 16'h0A01, 32'h4000_0003);
    beat(A, 32'h1000_0005, B, 32'h2000_0004);

    // A row of no group of this lane and a single-key group
    beat(16'h7777, 32'h5000_0001, 16'h0B03, 32'h5000_0002);
    beat(16'h0B03, 32'h5000_0003, NONE, 0);
    beat(16'h0B03, 32'h5000_0004, NONE, 0);

    // An incomplete group
    beat(16'h0D05, 32'h6000_0001, 16'h0D05, 32'h7000_0001);
    beat(NONE, 0, 16'h0D05, 32'h7000_0002);
    beat(NONE, 0, 16'h0D05, 32'h7000_0003);
    drain();
    check_fill();
    check_runs();
    check_image();
    $display("directed: %0d and %0d writes", writes_seen[0], writes_seen[1]);

    // Each side at exactly its count, then one row beyond it. A side
    // with a count of 0 goes OVER at its first row.
    for (int a = 0; a < 1024; a++) begin
      image_valid[a] = 1'b0;
    end
    clear_plan();
    load(16'h0E01, 3, 1, 0);
    load(16'h0E02, 0, 2, 0);
    load(16'h0E03, 1, 0, 0);
    load(16'h0E04, 2, 2, 0);
    @(negedge clk);
    beat(16'h0E01, 32'h8000_0001, 16'h0E01, 32'h9000_0001);
    beat(16'h0E01, 32'h8000_0002, 16'h0E02, 32'h9000_0002);
    beat(16'h0E01, 32'h8000_0003, 16'h0E02, 32'h9000_0003);
    beat(16'h0E03, 32'h8000_0004, 16'h0E04, 32'h9000_0004);
    beat(16'h0E04, 32'h8000_0005, 16'h0E04, 32'h9000_0005);
    beat(16'h0E04, 32'h8000_0006, NONE, 0);
    drain();
    check_fill();
    check_image();
    beat(16'h0E01, 32'h8000_0007, 16'h0E01, 32'h9000_0006);
    beat(16'h0E02, 32'h8000_0008, 16'h0E02, 32'h9000_0007);
    beat(16'h0E03, 32'h8000_0009, NONE, 0);
    beat(16'h0E03, 32'h8000_000A, NONE, 0);
    drain();
    check_fill();
    check_runs();
    check_image();
    if (over[0][0] !== 1'b1 || over[0][1] !== 1'b1 || over[1][0] !== 1'b1 || over[1][1] !== 1'b1
        || over[2][0] !== 1'b1 || over[3][0] !== 1'b0) begin
      $error("exact and OVER plan: the model did not reach the sides meant");
      errors++;
    end
    $display("exact and over: %0d and %0d writes", writes_seen[0], writes_seen[1]);

    // A side of 1,024 rows, filled exactly and then one row beyond, on
    // each side in turn, beside a group one row short of 1,023
    for (int side = 0; side < 2; side++) begin
      logic [15:0] big;
      logic [15:0] odd;
      big = 16'h0F10 + 16'(side);
      odd = 16'h0F20 + 16'(side);
      for (int a = 0; a < 1024; a++) begin
        image_valid[a] = 1'b0;
      end
      clear_plan();
      if (side == 0) begin
        load(big, 1024, 0, 0);
        load(odd, 0, 1023, 0);
      end else begin
        load(odd, 1023, 0, 0);
        load(big, 0, 1024, 0);
      end
      @(negedge clk);
      for (int n = 0; n < 1024; n++) begin
        if (side == 0) begin
          beat(big, $urandom, n < 1022 ? odd : NONE, $urandom);
        end else begin
          beat(n < 1022 ? odd : NONE, $urandom, big, $urandom);
        end
      end
      drain();
      check_fill();
      check_image();
      if (side == 0) begin
        beat(big, $urandom, NONE, 0);
      end else begin
        beat(NONE, 0, big, $urandom);
      end
      drain();
      check_fill();
      check_runs();
      check_image();
      $display("1,024 rows on side %0d: %0d and %0d writes", side, writes_seen[0], writes_seen[1]);
    end

    // Random plans: carried groups first, regions within the capacity
    // rule, back-to-back and alternating groups, rows beyond the counts
    for (int batch = 0; batch < 6; batch++) begin
      int          group_total;
      int          carried_total;
      int          limit;
      logic [15:0] last [2];
      logic [15:0] pick [2];
      for (int a = 0; a < 1024; a++) begin
        image_valid[a] = 1'b0;
      end
      clear_plan();
      group_total   = batch == 4 ? 8 : batch == 5 ? 64 : $urandom_range(1, 64);
      limit         = batch == 4 ? 80 : 9;
      carried_total = $urandom_range(0, group_total < 8 ? group_total : 8);
      for (int i = 0; i < group_total; i++) begin
        load(16'(batch * 256 + i * 3 + 1), $urandom_range(0, limit), $urandom_range(0, limit),
             i < carried_total ? $urandom_range(1, 40) : 0);
      end
      @(negedge clk);
      last = '{NONE, NONE};
      for (int n = 0; n < 900; n++) begin
        for (int s = 0; s < 2; s++) begin
          int choice;
          choice = $urandom_range(0, 9);
          if (choice < 2) begin
            pick[s] = NONE;
          end else if (choice < 3) begin
            pick[s] = 16'hEEEE;
          end else if (choice < 5 && last[s] != NONE) begin
            pick[s] = last[s];
          end else if (choice < 7) begin
            pick[s] = group_id[$urandom_range(0, 1) % groups];
          end else begin
            pick[s] = group_id[$urandom_range(0, groups - 1)];
          end
        end
        beat(pick[0], $urandom, pick[1], $urandom);
        last = pick;
      end
      drain();
      check_fill();
      check_runs();
      check_image();
      $display("batch %0d: %0d groups, %0d carried, carry words %0d, writes %0d and %0d", batch, groups,
               carried_total, carry_words, writes_seen[0], writes_seen[1]);
    end

    if (errors == 0) begin
      $display("PASS lane_writer_tb");
    end else begin
      $fatal(1, "FAIL lane_writer_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
