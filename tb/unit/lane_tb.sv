// ==============================================================
// lane_tb.sv
// Lane ports, claims, idle, carry, reset and MBIST
// ==============================================================

module lane_tb;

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
  logic [1:0]  row_valid;
  logic [31:0] row_group;
  logic [63:0] row_key;
  logic [1:0]  row_claim;
  logic        plan_clear;
  logic        plan_load;
  logic [15:0] plan_group;
  logic [10:0] plan_count0;
  logic [10:0] plan_count1;
  logic        plan_carried;
  logic [10:0] plan_carry_count;
  logic        plan_continue;
  logic [1:0]  plan_status;
  logic        plan_final;
  logic [63:0] cfg_fraction;
  logic [2:0]  cfg_count;
  logic        result_valid;
  logic        result_ready;
  logic [63:0] result_data;
  logic [21:0] result_user;
  logic        result_last;
  logic        lane_idle;
  logic        bist_start;
  logic        bist_done;
  logic [4:0]  bist_fail;
  logic [37:0] bist_fail_addr;
  logic [3:0]  scan_out;

  lane u_lane (
    .clk              (clk),
    .rst_n            (rst_n),
    .row_valid        (row_valid),
    .row_group        (row_group),
    .row_key          (row_key),
    .row_claim        (row_claim),
    .plan_clear       (plan_clear),
    .plan_load        (plan_load),
    .plan_group       (plan_group),
    .plan_count0      (plan_count0),
    .plan_count1      (plan_count1),
    .plan_carried     (plan_carried),
    .plan_carry_count (plan_carry_count),
    .plan_continue    (plan_continue),
    .plan_status      (plan_status),
    .plan_final       (plan_final),
    .cfg_fraction     (cfg_fraction),
    .cfg_count        (cfg_count),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_data      (result_data),
    .result_user      (result_user),
    .result_last      (result_last),
    .lane_idle        (lane_idle),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_fail_addr   (bist_fail_addr),
    .scan_enable      (1'b0),
    .test_mode        (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out)
  );

  // ------------------------------------------------------------
  // Batch under test
  // ------------------------------------------------------------
  localparam int GROUPS = 12;

  int          errors;
  logic [15:0] group_id   [GROUPS];
  int          count      [GROUPS][2];
  logic        continuing [GROUPS];
  logic        marked     [GROUPS];
  logic [31:0] keys       [GROUPS][64];
  int          key_count  [GROUPS];
  int          carry_rows [GROUPS];
  int          beats_seen [GROUPS];
  bit [1:0]    expected_claim [int];
  logic [15:0] fractions  [4];
  int          fraction_total;

  function automatic int find_group(logic [15:0] id);
    for (int i = 0; i < GROUPS; i++) begin
      if (group_id[i] == id) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic logic [31:0] decode(logic [31:0] key);
    return key[31] ? key ^ 32'h8000_0000 : key ^ 32'hFFFF_FFFF;
  endfunction

  // PERCENTILE_DISC of a group: x[max(ceil(F * n / 32768) - 1, 0)]
  function automatic logic [31:0] disc(int index, logic [15:0] fraction);
    logic [31:0] sorted [$];
    longint      scaled;
    int          n;
    int          rank;
    n = key_count[index];
    for (int k = 0; k < n; k++) begin
      sorted.push_back(keys[index][k]);
    end
    sorted.sort();
    scaled = fraction > 16'h8000 ? 64'h8000 : 64'(fraction);
    scaled = scaled * longint'(n);
    rank   = int'((scaled + 32767) / 32768) - 1;
    if (rank < 0) begin
      rank = 0;
    end
    return decode(sorted[rank]);
  endfunction

  // ------------------------------------------------------------
  // Claim and result monitors
  // ------------------------------------------------------------
  always @(negedge clk) begin
    if (rst_n) begin
      bit [1:0] expected;
      expected = expected_claim.exists(cycle - 3) ? expected_claim[cycle - 3] : 2'b00;
      if (row_claim !== expected) begin
        $error("row_claim %b in cycle %0d, expected %b", row_claim, cycle, expected);
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && result_valid && result_ready) begin
      int index;
      index = find_group(result_user[15:0]);
      if (index < 0) begin
        $error("result for unknown group %h", result_user[15:0]);
        errors++;
      end else begin
        int fraction;
        fraction = beats_seen[index];
        if (continuing[index] || int'(result_user[17:16]) != fraction
            || result_user[21:18] != (marked[index] ? 4'd3 : 4'd0)
            || result_last != (fraction == fraction_total - 1)) begin
          $error("group %h beat %0d: user %h last %b", group_id[index], fraction, result_user, result_last);
          errors++;
        end else if (marked[index] && result_data != '0) begin
          $error("group %h fraction %0d: data %h of a MISMATCH group", group_id[index], fraction, result_data);
          errors++;
        end else if (!marked[index] && result_data[63:32] != disc(index, fractions[fraction])) begin
          $error("group %h fraction %0d: DISC %h, expected %h", group_id[index], fraction, result_data[63:32],
                 disc(index, fractions[fraction]));
          errors++;
        end
        beats_seen[index]++;
      end
    end
  end

  always @(posedge clk) begin
    result_ready <= $urandom_range(0, 3) != 0;
  end

  // Control outputs known from the second reset edge on, because the
  // lane registers rst_n once. Data outputs are checked under their
  // valid.
  int  reset_edges;
  bit  reset_seen;

  always @(posedge clk) begin
    if (!rst_n && reset_edges < 2) begin
      reset_edges <= reset_edges + 1;
    end
  end

  assign reset_seen = reset_edges == 2;

  always @(negedge clk) begin
    if (reset_seen) begin
      if ($isunknown({row_claim, result_valid, lane_idle, bist_done, scan_out})) begin
        $error("control output unknown in cycle %0d: claim %b valid %b idle %b bist_done %b", cycle, row_claim,
               result_valid, lane_idle, bist_done);
        errors++;
      end
      if (result_valid === 1'b1 && $isunknown({result_data, result_user, result_last})) begin
        $error("result beat with unknown bits in cycle %0d: data %h user %h last %b", cycle, result_data,
               result_user, result_last);
        errors++;
      end
      if (bist_done === 1'b1 && $isunknown({bist_fail, bist_fail_addr})) begin
        $error("MBIST record unknown after done");
        errors++;
      end
    end
  end

  // ------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------
  task automatic idle_inputs();
    row_valid        = '0;
    row_group        = '0;
    row_key          = '0;
    plan_clear       = 1'b0;
    plan_load        = 1'b0;
    plan_group       = '0;
    plan_count0      = '0;
    plan_count1      = '0;
    plan_carried     = 1'b0;
    plan_carry_count = '0;
    plan_continue    = 1'b0;
    plan_status      = '0;
    plan_final       = 1'b0;
    cfg_fraction     = '0;
    cfg_count        = '0;
    bist_start       = 1'b0;
  endtask

  task automatic beat(logic [15:0] id0, logic [15:0] id1);
    logic [31:0] key0;
    logic [31:0] key1;
    int          index;
    key0      = $urandom;
    key1      = $urandom;
    row_valid = {id1 != 16'hFFFF, id0 != 16'hFFFF};
    row_group = {id1, id0};
    row_key   = {key1, key0};
    for (int s = 0; s < 2; s++) begin
      index = find_group(row_group[16*s +: 16]);
      if (row_valid[s] && index >= 0) begin
        expected_claim[cycle][s] = 1'b1;
        keys[index][key_count[index]] = s == 0 ? key0 : key1;
        key_count[index]++;
      end
    end
    @(negedge clk);
    row_valid = '0;
  endtask

  // One batch: carried groups first, then new ones, every group gets
  // exactly its counts, mixed with foreign rows, except that the short
  // group, when there is one, gets one slot-0 row less and the over
  // group one slot-1 row more. The over group ends with MISMATCH.
  task automatic run_batch(int batch, int carried, bit reset_in_final, int short_group = -1, int over_group = -1);
    int load_cycle;
    int left [GROUPS][2];
    int sent;

    plan_clear   = 1'b1;
    cfg_fraction = {fractions[3], fractions[2], fractions[1], fractions[0]};
    cfg_count    = 3'(fraction_total);
    @(negedge clk);
    plan_clear = 1'b0;
    for (int i = 0; i < GROUPS; i++) begin
      if (i >= carried) begin
        group_id[i]   = 16'(256 * batch + 7 * i);
        key_count[i]  = 0;
        carry_rows[i] = 0;
        marked[i]     = 1'b0;
      end
      continuing[i]    = batch == 1 && i % 4 == 1;
      beats_seen[i]    = 0;
      count[i][0]      = $urandom_range(1, 9);
      count[i][1]      = i == 3 ? 0 : $urandom_range(0, 8);
      plan_load        = 1'b1;
      plan_group       = group_id[i];
      plan_count0      = 11'(count[i][0]);
      plan_count1      = 11'(count[i][1]);
      plan_carried     = i < carried;
      plan_carry_count = i < carried ? 11'(carry_rows[i]) : '0;
      plan_continue    = continuing[i];
      if (i == 0) begin
        load_cycle = cycle;
      end
      @(negedge clk);
      plan_load = 1'b0;
      if (cycle - load_cycle == 2 && lane_idle !== 1'b0) begin
        $error("lane_idle still high two cycles after the first plan_load");
        errors++;
      end
    end
    repeat (4) @(negedge clk);

    for (int i = 0; i < GROUPS; i++) begin
      left[i] = count[i];
    end
    if (short_group >= 0) begin
      left[short_group][0]--;
    end
    if (over_group >= 0) begin
      left[over_group][1]++;
      marked[over_group] = 1'b1;
    end
    sent = 0;
    while (sent < GROUPS * 2) begin
      logic [15:0] pick [2];
      sent = 0;
      for (int s = 0; s < 2; s++) begin
        int index;
        index   = $urandom_range(0, GROUPS - 1);
        pick[s] = $urandom_range(0, 5) == 0 ? 16'h7000 : 16'hFFFF;
        for (int tries = 0; tries < GROUPS; tries++) begin
          if (left[(index + tries) % GROUPS][s] > 0) begin
            pick[s] = group_id[(index + tries) % GROUPS];
            left[(index + tries) % GROUPS][s]--;
            break;
          end
        end
      end
      beat(pick[0], pick[1]);
      for (int i = 0; i < GROUPS; i++) begin
        sent += int'(left[i][0] == 0) + int'(left[i][1] == 0);
      end
    end

    // Final pass after the last row has reached the lane
    repeat (8) @(negedge clk);
    plan_final = 1'b1;
    @(negedge clk);
    plan_final = 1'b0;
    if (reset_in_final) begin
      reset_lane();
      return;
    end
    for (int wait_cycles = 0; wait_cycles < 20000 && lane_idle !== 1'b1; wait_cycles++) begin
      @(negedge clk);
    end
    if (lane_idle !== 1'b1) begin
      $error("batch %0d: lane_idle did not rise after the final pass", batch);
      errors++;
    end
    if (result_valid) begin
      $error("batch %0d: lane_idle high with a result beat waiting", batch);
      errors++;
    end
    for (int i = 0; i < GROUPS; i++) begin
      if (beats_seen[i] != (continuing[i] ? 0 : fraction_total)) begin
        $error("group %h: %0d result beats", group_id[i], beats_seen[i]);
        errors++;
      end
    end
  endtask

  // A reset of the minimum length in mid-batch: the batch is lost, the
  // outputs are at their reset values, and the first plan_clear comes
  // one cycle after rst_n rises, as from the top's own reset.
  task automatic reset_lane();
    repeat ($urandom_range(20, 200)) @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    if (lane_idle !== 1'b1 || row_claim !== 2'b00 || result_valid !== 1'b0) begin
      $error("outputs in reset: idle %b claim %b valid %b", lane_idle, row_claim, result_valid);
      errors++;
    end
    expected_claim.delete();
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  initial begin
    int carried;

    errors         = 0;
    cycle          = 0;
    fraction_total = 3;
    fractions      = '{16'h4000, 16'h0CCD, 16'h7FFF, 16'h0000};
    idle_inputs();
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (lane_idle !== 1'b1 || row_claim !== 2'b00 || result_valid !== 1'b0 || bist_done !== 1'b0 ||
        scan_out !== 4'd0) begin
      $error("outputs after reset: idle %b claim %b valid %b bist_done %b", lane_idle, row_claim,
             result_valid, bist_done);
      errors++;
    end

    // Every fourth group continues into the second batch, whose plan
    // takes those groups first with their keys in the carry area.
    // Group 5 continues a row short and ends there with MISMATCH.
    run_batch(1, 0, 1'b0, 5);
    carried = 0;
    for (int i = 0; i < GROUPS; i++) begin
      if (continuing[i]) begin
        group_id[carried]   = group_id[i];
        key_count[carried]  = key_count[i];
        carry_rows[carried] = count[i][0] + count[i][1];
        marked[carried]     = i == 5;
        for (int k = 0; k < key_count[i]; k++) begin
          keys[carried][k] = keys[i][k];
        end
        carried++;
      end
    end
    run_batch(2, carried, 1'b0);

    // Reset during a final pass, then a batch right after it. Group 3
    // has no slot-1 rows in its plan and gets one.
    run_batch(3, 0, 1'b1);
    run_batch(4, 0, 1'b0, -1, 3);
    run_batch(5, 0, 1'b0, -1, 6);

    // MBIST of the five macros
    bist_start = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 10000 && bist_done !== 1'b1; wait_cycles++) begin
      @(negedge clk);
    end
    if (bist_done !== 1'b1 || bist_fail !== 5'd0 || bist_fail_addr !== '0) begin
      $error("MBIST done %b fail %b address %h", bist_done, bist_fail, bist_fail_addr);
      errors++;
    end
    bist_start = 1'b0;
    repeat (4) @(negedge clk);

    if (errors == 0) begin
      $display("PASS lane_tb");
    end else begin
      $fatal(1, "FAIL lane_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
