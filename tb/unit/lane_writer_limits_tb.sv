// ==============================================================
// lane_writer_limits_tb.sv
// Rows beyond a group's count beside a complete neighbour
// ==============================================================

module lane_writer_limits_tb;

  localparam logic [31:0] PAD_KEY = 32'hFFFF_FFFF;
  localparam logic [15:0] NONE    = 16'hFFFF;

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
  // Group table, writer and key store
  // ------------------------------------------------------------
  logic         plan_clear;
  logic         plan_load;
  logic [15:0]  plan_group;
  logic [10:0]  plan_count0;
  logic [10:0]  plan_count1;
  logic [1:0]   row_valid;
  logic [31:0]  row_group;
  logic [63:0]  row_key;
  logic [5:0]   fill_index;
  logic         fp_rd_valid;
  logic [9:0]   fp_rd_word;
  logic [5:0]   load_index;
  logic [6:0]   group_count;
  logic [1:0]   match_valid;
  logic [63:0]  match_select0;
  logic [63:0]  match_select1;
  logic [1:0]   row_claim;
  logic [15:0]  read_group;
  logic [1:0]   wr_valid;
  logic [9:0]   wr_word0;
  logic [9:0]   wr_word1;
  logic [63:0]  wr_data0;
  logic [63:0]  wr_data1;
  logic [9:0]   carry_words;
  logic [10:0]  fill_missing0;
  logic [10:0]  fill_missing1;
  logic [1:0]   fill_over;
  logic [63:0]  fp_rd_data;
  logic         fp_rd_data_valid;
  logic [255:0] bist_rdata;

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
    .plan_carried     (1'b0),
    .plan_carry_count (11'd0),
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

  // ------------------------------------------------------------
  // Expected writes
  // ------------------------------------------------------------
  typedef struct {
    int          cycle;
    logic [9:0]  word;
    logic [63:0] data;
  } write_t;

  int          errors;
  int          groups;
  logic [15:0] group_id  [64];
  int          count     [64][2];
  int          base      [64][2];
  int          fill      [64][2];
  logic        over      [64][2];
  logic [31:0] pending   [64][2];
  int          side_used [2];
  write_t      expected  [2][$];
  logic [63:0] image     [1024];
  logic        image_valid [1024];
  bit          region_watch;
  int          region_first;
  int          region_last;
  logic [15:0] region_owner;

  function automatic int find_group(logic [15:0] id);
    for (int i = 0; i < groups; i++) begin
      if (group_id[i] == id) begin
        return i;
      end
    end
    return -1;
  endfunction

  // A row beyond the count is dropped, and so is every later row of
  // that side
  function automatic void model_row(int side, logic [15:0] id, logic [31:0] key, int at_cycle);
    int     index;
    write_t item;
    index = find_group(id);
    if (index < 0) begin
      return;
    end
    if (fill[index][side] >= count[index][side]) begin
      over[index][side] = 1'b1;
      return;
    end
    item.cycle = at_cycle;
    if (side == 0) begin
      item.word = 10'(base[index][0] + fill[index][0] / 2);
    end else begin
      item.word = 10'(1023 - base[index][1] - fill[index][1] / 2);
    end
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

  // Keys carry their group ID in the upper half, so a key in the wrong
  // region shows whose it is
  function automatic bit owned_by(logic [31:0] key, logic [15:0] id);
    return key == PAD_KEY || key[31:16] == id;
  endfunction

  // ------------------------------------------------------------
  // Write monitor
  // ------------------------------------------------------------
  always @(negedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 2; s++) begin
        logic [9:0]  word;
        logic [63:0] data;
        word = s == 0 ? wr_word0 : wr_word1;
        data = s == 0 ? wr_data0 : wr_data1;
        if (wr_valid[s]) begin
          if (s == 0 && region_watch && word >= region_first && word <= region_last
              && !(owned_by(data[31:0], region_owner) && owned_by(data[63:32], region_owner))) begin
            $error("side 0: write of %h into word %0d of group %h in cycle %0d", data, word, region_owner, cycle);
            errors++;
          end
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
    end
  end

  // ------------------------------------------------------------
  // Stimulus and checks
  // ------------------------------------------------------------
  task automatic clear_plan();
    @(negedge clk);
    plan_clear = 1'b1;
    @(negedge clk);
    plan_clear = 1'b0;
    groups     = 0;
    side_used  = '{0, 0};
    for (int a = 0; a < 1024; a++) begin
      image_valid[a] = 1'b0;
    end
  endtask

  task automatic load(logic [15:0] id, int count0, int count1);
    plan_load        = 1'b1;
    plan_group       = id;
    plan_count0      = 11'(count0);
    plan_count1      = 11'(count1);
    group_id[groups] = id;
    count[groups]    = '{count0, count1};
    base[groups]     = '{side_used[0], side_used[1]};
    fill[groups]     = '{0, 0};
    over[groups]     = '{1'b0, 1'b0};
    side_used[0]    += (count0 + 1) / 2;
    side_used[1]    += (count1 + 1) / 2;
    groups++;
    @(negedge clk);
    plan_load = 1'b0;
  endtask

  task automatic beat(logic [15:0] id0, logic [31:0] key0, logic [15:0] id1, logic [31:0] key1);
    row_valid = {id1 != NONE, id0 != NONE};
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

  task automatic check_fill(string name, int index, int missing0, int missing1, logic [1:0] over_bits);
    fill_index = 6'(index);
    @(negedge clk);
    fill_index = '0;
    @(negedge clk);
    if (fill_missing0 != 11'(missing0) || fill_missing1 != 11'(missing1) || fill_over != over_bits) begin
      $error("%s: group %h missing %0d %0d over %b, expected %0d %0d over %b", name, group_id[index],
             fill_missing0, fill_missing1, fill_over, missing0, missing1, over_bits);
      errors++;
    end
  endtask

  task automatic check_word(string name, int address, logic [63:0] want);
    fp_rd_valid = 1'b1;
    fp_rd_word  = 10'(address);
    @(negedge clk);
    fp_rd_valid = 1'b0;
    @(negedge clk);
    if (!fp_rd_data_valid || fp_rd_data != want) begin
      $error("%s: word %0d holds %h (valid %b), expected %h", name, address, fp_rd_data, fp_rd_data_valid, want);
      errors++;
    end
  endtask

  // ------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------
  // A (count0 = 2) receives six side-0 rows and B, next in plan order,
  // exactly its 3 + 2. Rows 3 to 6 of A are the first beyond the count
  // and then rows that find A already OVER. The order sets when they
  // come: all before B, between B's rows, or after B is complete.
  task automatic over_twice(string order);
    logic [15:0] A;
    logic [15:0] B;
    logic [31:0] a_key [6];
    logic [31:0] b_key [3];
    logic [31:0] b_side1 [2];
    string       name;
    name = {"over_twice ", order};
    $display("case %s", name);
    A = 16'h0A02;
    B = 16'h0B03;
    for (int k = 0; k < 6; k++) begin
      a_key[k] = {A, 16'(k + 1)};
    end
    for (int k = 0; k < 3; k++) begin
      b_key[k] = {B, 16'(k + 1)};
    end
    b_side1 = '{{B, 16'h0101}, {B, 16'h0102}};

    clear_plan();
    load(A, 2, 0);
    load(B, 3, 2);
    @(negedge clk);
    region_watch = 1'b1;
    region_owner = B;
    region_first = base[1][0];
    region_last  = base[1][0] + 1;

    case (order)
      "A first": begin
        for (int k = 0; k < 6; k++) begin
          beat(A, a_key[k], NONE, 0);
        end
        beat(B, b_key[0], B, b_side1[0]);
        beat(B, b_key[1], B, b_side1[1]);
        beat(B, b_key[2], NONE, 0);
      end
      "interleaved": begin
        beat(A, a_key[0], NONE, 0);
        beat(A, a_key[1], NONE, 0);
        beat(A, a_key[2], B, b_side1[0]);
        beat(B, b_key[0], NONE, 0);
        beat(A, a_key[3], B, b_side1[1]);
        beat(B, b_key[1], NONE, 0);
        beat(A, a_key[4], NONE, 0);
        beat(B, b_key[2], NONE, 0);
        beat(A, a_key[5], NONE, 0);
      end
      default: begin
        beat(B, b_key[0], B, b_side1[0]);
        beat(B, b_key[1], B, b_side1[1]);
        beat(B, b_key[2], NONE, 0);
        for (int k = 0; k < 6; k++) begin
          beat(A, a_key[k], NONE, 0);
        end
      end
    endcase
    drain();

    check_fill(name, 0, 0, 0, 2'b01);
    check_fill(name, 1, 0, 0, 2'b00);
    check_word(name, base[0][0], {a_key[1], a_key[0]});
    check_word(name, base[1][0], {b_key[1], b_key[0]});
    check_word(name, base[1][0] + 1, {PAD_KEY, b_key[2]});
    check_word(name, 1023 - base[1][1], {b_side1[1], b_side1[0]});
    region_watch = 1'b0;
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  initial begin
    errors       = 0;
    cycle        = 0;
    region_watch = 1'b0;
    region_first = 0;
    region_last  = 0;
    region_owner = NONE;
    plan_clear   = 1'b0;
    plan_load    = 1'b0;
    plan_group   = '0;
    plan_count0  = '0;
    plan_count1  = '0;
    row_valid    = '0;
    row_group    = '0;
    row_key      = '0;
    fill_index   = '0;
    fp_rd_valid  = 1'b0;
    fp_rd_word   = '0;
    rst_n        = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    over_twice("A first");
    over_twice("interleaved");
    over_twice("B first");

    if (errors == 0) begin
      $display("PASS lane_writer_limits_tb");
    end else begin
      $fatal(1, "FAIL lane_writer_limits_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
