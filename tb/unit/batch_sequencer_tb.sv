// ==============================================================
// batch_sequencer_tb.sv
// Plan start and MBIST grant against lane idle
// ==============================================================

module batch_sequencer_tb;

  localparam int PASS_BEATS    = 64;
  localparam int FINAL_DELAY   = 8;
  localparam int COUNTER_DRAIN = 3;
  localparam int LANES         = 4;

  // Stages of the lane links and the result chain. The chain's idle
  // flag is modelled on the path of lane 0, the longest one.
  localparam int RELAY_STAGES  = 2;
  localparam int LANE_STAGES   = 2;
  localparam int CHAIN_LINKS   = 4;
  localparam int EGRESS_STAGES = 1;
  localparam int CHAIN_STAGES  = CHAIN_LINKS + EGRESS_STAGES;
  localparam int ROUND_TRIP    = RELAY_STAGES + LANE_STAGES + CHAIN_STAGES;

  // No latency is specified from lane idle to the plan start or the
  // grant, so this bound only catches a sequencer that never moves on.
  localparam int START_LIMIT = 64;

  // A first pass-one beat offered in the cycle that ends at this clk
  // edge after the MBIST enable changes is still taken: two edges of
  // the enable's synchronizer, then the edge that clears port_open.
  localparam int LATEST_OFFER = 3;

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

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------
  logic        batch_start;
  logic        pass_one_end;
  logic        pass_two_end;
  logic        port_open;
  logic        pass_two_open;
  logic        counter_idle;
  logic        plan_start;
  logic        plan_done;
  logic        egress_idle;
  logic        plan_final;
  logic        table_clear;
  logic        batch_done;
  logic [2:0]  control_count;
  logic [31:0] fraction01;
  logic [31:0] fraction23;
  logic [63:0] cfg_fraction;
  logic [2:0]  cfg_count;
  logic [2:0]  result_count;
  logic        mbist_enable;
  logic        bist_pending;
  logic        bist_start;
  logic [2:0]  state;

  batch_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .async_rst_n   (rst_n),
    .batch_start   (batch_start),
    .pass_one_end  (pass_one_end),
    .pass_two_end  (pass_two_end),
    .port_open     (port_open),
    .pass_two_open (pass_two_open),
    .counter_idle  (counter_idle),
    .plan_start    (plan_start),
    .plan_done     (plan_done),
    .egress_idle   (egress_idle),
    .plan_final    (plan_final),
    .table_clear   (table_clear),
    .batch_done    (batch_done),
    .control_count (control_count),
    .fraction01    (fraction01),
    .fraction23    (fraction23),
    .cfg_fraction  (cfg_fraction),
    .cfg_count     (cfg_count),
    .result_count  (result_count),
    .mbist_enable  (mbist_enable),
    .bist_pending  (bist_pending),
    .bist_start    (bist_start),
    .state         (state)
  );

  // ------------------------------------------------------------
  // Row port and ingress
  // ------------------------------------------------------------
  // The host offers beats at a falling edge, with both row slots present
  // and the hash counter always ready.
  logic        offer;
  logic        offer_pass;
  logic        offer_last;
  logic        tready;
  logic        protocol_error;
  logic        count_valid;
  logic [1:0]  count_present;
  logic [15:0] count_group0;
  logic [15:0] count_group1;
  logic [1:0]  count_continue;
  logic [1:0]  row_valid;
  logic [31:0] row_group;
  logic [63:0] row_key;

  row_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_enable    (1'b1),
    .s_rows_tvalid  (offer),
    .s_rows_tready  (tready),
    .s_rows_tdata   (128'h0),
    .s_rows_tkeep   (16'h0101),
    .s_rows_tlast   (offer_last),
    .s_rows_tuser   (offer_pass),
    .port_open      (port_open),
    .pass_two_open  (pass_two_open),
    .batch_start    (batch_start),
    .pass_one_end   (pass_one_end),
    .pass_two_end   (pass_two_end),
    .protocol_error (protocol_error),
    .count_valid    (count_valid),
    .count_ready    (1'b1),
    .count_present  (count_present),
    .count_group0   (count_group0),
    .count_group1   (count_group1),
    .count_continue (count_continue),
    .row_valid      (row_valid),
    .row_group      (row_group),
    .row_key        (row_key)
  );

  // Pass one runs from the edge that takes its first beat to the edge
  // that takes its tlast.
  logic in_pass_one;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_pass_one <= 1'b0;
    end else if (offer && tready && !offer_pass) begin
      in_pass_one <= !offer_last;
    end
  end

  // ------------------------------------------------------------
  // Counter
  // ------------------------------------------------------------
  int counter_wait;

  always @(posedge clk) begin
    if (!rst_n) begin
      counter_idle <= 1'b1;
      counter_wait <= 0;
    end else if (batch_start) begin
      counter_idle <= 1'b0;
    end else if (pass_one_end) begin
      counter_wait <= COUNTER_DRAIN;
    end else if (counter_wait > 1) begin
      counter_wait <= counter_wait - 1;
    end else if (counter_wait == 1) begin
      counter_wait <= 0;
      counter_idle <= 1'b1;
    end
  end

  // ------------------------------------------------------------
  // Planner
  // ------------------------------------------------------------
  logic plan_clear;
  int   plan_length;
  int   plan_wait;

  always @(posedge clk) begin
    if (!rst_n) begin
      plan_clear <= 1'b0;
      plan_done  <= 1'b0;
      plan_wait  <= 0;
    end else begin
      plan_clear <= plan_start;
      plan_done  <= plan_wait == 1;
      if (plan_start) begin
        plan_wait <= plan_length;
      end else if (plan_wait != 0) begin
        plan_wait <= plan_wait - 1;
      end
    end
  end

  // ------------------------------------------------------------
  // Lanes, result chain and egress
  // ------------------------------------------------------------
  // A loaded lane keeps its idle low through its results and end
  // walks. The chain's idle flag follows the lanes and the egress by
  // CHAIN_STAGES cycles, both ways. With lanes_empty set the batch
  // holds no group, so no lane is loaded at plan_clear, and each lane
  // is busy for empty_cycles once plan_final has passed the relay, the
  // link and its own registers.
  typedef enum { LANE_IDLE, LANE_LOADED, LANE_FINAL } lane_state_t;

  lane_state_t             lane_state    [LANES];
  int                      result_cycles [LANES];
  int                      walk_cycles   [LANES];
  int                      result_end    [LANES];
  int                      walk_end      [LANES];
  int                      empty_cycles  [LANES];
  int                      empty_start   [LANES];
  int                      empty_end     [LANES];
  logic                    lanes_empty;
  int                      egress_drain;
  int                      egress_end;
  int                      last_result;
  logic [LANES-1:0]        lane_idle;
  logic                    egress_empty;
  logic                    all_idle;
  logic [CHAIN_STAGES-1:0] chain;
  logic [63:0]             lane_fraction;
  logic [2:0]              lane_count;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_idle[l] = lane_state[l] == LANE_IDLE && !(cycle >= empty_start[l] && cycle < empty_end[l]);
    end
  end

  assign egress_empty = cycle >= egress_end;
  assign all_idle     = &lane_idle && egress_empty;
  assign egress_idle  = chain[CHAIN_STAGES-1];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        lane_state[l]  <= LANE_IDLE;
        empty_start[l] <= 0;
        empty_end[l]   <= 0;
      end
      chain         <= '0;
      egress_end    <= 0;
      lane_fraction <= '0;
      lane_count    <= '0;
    end else begin
      chain <= {chain[CHAIN_STAGES-2:0], all_idle};

      // Fractions taken at plan_clear
      if (plan_clear) begin
        lane_fraction <= cfg_fraction;
        lane_count    <= cfg_count;
      end

      for (int l = 0; l < LANES; l++) begin
        case (lane_state[l])
          LANE_IDLE: begin
            if (plan_clear && !lanes_empty) begin
              lane_state[l] <= LANE_LOADED;
            end
            if (plan_final && lanes_empty) begin
              empty_start[l] <= cycle + RELAY_STAGES + LANE_STAGES;
              empty_end[l]   <= cycle + RELAY_STAGES + LANE_STAGES + empty_cycles[l];
            end
          end
          LANE_LOADED: begin
            if (plan_final) begin
              lane_state[l] <= LANE_FINAL;
              result_end[l] <= cycle + result_cycles[l];
              walk_end[l]   <= cycle + result_cycles[l] + walk_cycles[l];
            end
          end
          default: begin
            if (cycle >= walk_end[l]) begin
              lane_state[l] <= LANE_IDLE;
            end
          end
        endcase
      end

      if (plan_final) begin
        last_result = 0;
        for (int l = 0; l < LANES; l++) begin
          if (result_cycles[l] > last_result) begin
            last_result = result_cycles[l];
          end
        end
        egress_end <= cycle + last_result + egress_drain;
      end
    end
  end

  // ------------------------------------------------------------
  // Registers and TAP
  // ------------------------------------------------------------
  logic [31:0] batch_fraction01;
  logic [31:0] batch_fraction23;
  logic [2:0]  batch_count;

  function automatic logic [2:0] clamp_count(input logic [2:0] count);
    if (count == 3'd0) begin
      return 3'd1;
    end
    return count > 3'd4 ? 3'd4 : count;
  endfunction

  task automatic write_fractions(input logic [2:0] count);
    @(negedge clk);
    control_count = count;
    fraction01    = $urandom;
    fraction23    = $urandom;
  endtask

  // The MBIST enable comes from tck, so it changes away from clk edges
  task automatic set_mbist(input logic value);
    #3;
    mbist_enable = value;
  endtask

  // ------------------------------------------------------------
  // Monitors
  // ------------------------------------------------------------
  int   tlast_edge;
  int   counted_edge;
  int   final_edge;
  int   idle_edge;
  int   grant_edge;
  int   plan_edge;
  int   plan_count;
  int   final_count;
  int   done_count;
  int   clear_count;
  int   open_batches;
  int   done_edge;
  int   trip_busy_edge;
  int   trip_idle_edge;
  int   start_edge;
  int   starts;
  logic trip_open;
  logic busy_seen;
  logic bist_seen;
  logic idle_seen;
  logic state_wrong;
  logic state_seen_wrong;
  logic grant_early;
  logic plan_early;

  // Every check runs at the falling edge on values set at the rising
  // edge before it, numbered cycle.
  always @(negedge clk) begin
    if (rst_n) begin
      if (!idle_seen && egress_idle) begin
        idle_edge = cycle;
      end
      idle_seen = egress_idle;

      if (pass_two_end) begin
        tlast_edge = cycle;
      end
      if (pass_one_end) begin
        counted_edge = cycle;
      end

      if (batch_start) begin
        starts++;
        start_edge = cycle;
        open_batches++;
        batch_fraction01 = fraction01;
        batch_fraction23 = fraction23;
        batch_count      = clamp_count(control_count);
      end

      // Plan start
      if (plan_start) begin
        plan_count++;
        plan_edge  = cycle;
        plan_early = !all_idle || !egress_idle || idle_edge >= cycle;
        if (plan_early) begin
          $error("plan_start at %0d before every lane was idle and the egress drained (lanes idle %b, egress empty %b, flag %b)",
                 cycle, lane_idle, egress_empty, egress_idle);
          errors++;
        end
        if (bist_start) begin
          $error("plan_start at %0d while MBIST runs", cycle);
          errors++;
        end
      end

      // Fractions as the lanes take them
      if (plan_clear) begin
        if (!all_idle) begin
          $error("plan_clear at %0d while a lane or the egress still holds results", cycle);
          errors++;
        end
        if (cfg_fraction != {batch_fraction23, batch_fraction01} || cfg_count != batch_count) begin
          $error("plan_clear at %0d takes fractions %h count %0d, the batch's first beat saw %h count %0d",
                 cycle, cfg_fraction, cfg_count, {batch_fraction23, batch_fraction01}, batch_count);
          errors++;
        end
      end

      // Final pass hand-over
      if (plan_final) begin
        final_count++;
        final_edge = cycle;
        if (cycle != tlast_edge + FINAL_DELAY) begin
          $error("plan_final at %0d, the pass-two tlast was accepted at %0d", cycle, tlast_edge);
          errors++;
        end
      end

      // Batch count
      if (batch_done) begin
        done_count++;
        open_batches--;
        done_edge = cycle;
        if (!all_idle || !egress_idle) begin
          $error("batch_done at %0d before every lane was idle", cycle);
          errors++;
        end
      end

      // Busy until the chain has answered plan_final
      if (batch_done && (!trip_open || trip_idle_edge < 0)) begin
        $error("batch_done at %0d before the chain was seen busy and idle again after plan_final at %0d (busy %0d)",
               cycle, final_edge, trip_busy_edge);
        errors++;
      end
      if (busy_seen && !state[0] && trip_open && trip_idle_edge < 0) begin
        $error("STATE.BUSY cleared at %0d before the chain was seen busy and idle again after plan_final at %0d (busy %0d)",
               cycle, final_edge, trip_busy_edge);
        errors++;
      end
      busy_seen = state[0];

      // MBIST grant
      if (bist_start && !bist_seen) begin
        grant_edge  = cycle;
        grant_early = !all_idle || !egress_idle || idle_edge >= cycle;
        if (grant_early) begin
          $error("bist_start at %0d before every lane was idle (lanes idle %b, egress empty %b, flag %b)",
                 cycle, lane_idle, egress_empty, egress_idle);
          errors++;
        end
        if (open_batches != 0) begin
          $error("bist_start at %0d with a batch open", cycle);
          errors++;
        end
      end
      bist_seen = bist_start;
      if (bist_pending && bist_start) begin
        $error("MBIST pending and running at %0d", cycle);
        errors++;
      end
      if (in_pass_one && !tready) begin
        $error("tready low in pass one at %0d", cycle);
        errors++;
      end
      if (bist_start && port_open) begin
        $error("row port open at %0d while MBIST runs", cycle);
        errors++;
      end
      if (bist_start && batch_start) begin
        $error("batch started at %0d while MBIST runs", cycle);
        errors++;
      end

      if (table_clear) begin
        clear_count++;
      end

      // STATE register, once for each mismatch
      state_wrong = state[2] != pass_two_open || state[1] != bist_start
                    || (open_batches > 0 && !batch_start && !state[0]);
      if (state_wrong && !state_seen_wrong) begin
        $error("STATE %b at %0d, pass two open %b, MBIST %b, %0d batches open",
               state, cycle, pass_two_open, bist_start, open_batches);
        errors++;
      end
      state_seen_wrong = state_wrong;

      // Chain's answer to plan_final. It is taken after the checks,
      // because the sequencer registers the flag before it acts on it.
      if (plan_final) begin
        trip_open      = 1'b1;
        trip_busy_edge = -1;
        trip_idle_edge = -1;
      end
      if (trip_open && trip_busy_edge < 0 && !egress_idle) begin
        trip_busy_edge = cycle;
      end else if (trip_open && trip_busy_edge >= 0 && trip_idle_edge < 0 && egress_idle) begin
        trip_idle_edge = cycle;
      end
    end
  end

  // ------------------------------------------------------------
  // Host
  // ------------------------------------------------------------
  task automatic send_pass(input logic pass);
    int   sent;
    logic taken;
    sent = 0;
    while (sent < PASS_BEATS) begin
      offer      = 1'b1;
      offer_pass = pass;
      offer_last = sent == PASS_BEATS - 1;
      taken      = tready;
      @(negedge clk);
      if (taken) begin
        sent++;
      end
    end
    offer = 1'b0;
  endtask

  task automatic set_lanes(input int result_low, input int result_high, input int walk_low,
                           input int walk_high, input int drain);
    for (int l = 0; l < LANES; l++) begin
      result_cycles[l] = $urandom_range(result_low, result_high);
      walk_cycles[l]   = $urandom_range(walk_low, walk_high);
    end
    egress_drain = drain;
    plan_length  = $urandom_range(88, 190);
    lanes_empty  = 1'b0;
  endtask

  task automatic set_empty_lanes(input int busy_low, input int busy_high);
    set_lanes(0, 0, 0, 0, 0);
    for (int l = 0; l < LANES; l++) begin
      empty_cycles[l] = $urandom_range(busy_low, busy_high);
    end
    lanes_empty = 1'b1;
  endtask

  task automatic wait_idle();
    while (!egress_idle || open_batches != 0) begin
      @(negedge clk);
    end
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  int request_edge;
  int result_edge;
  int plans;

  initial begin
    errors           = 0;
    rst_n            = 1'b0;
    offer            = 1'b0;
    offer_pass       = 1'b0;
    offer_last       = 1'b0;
    control_count    = 3'd1;
    fraction01       = 32'h0000_4000;
    fraction23       = 32'h0000_0000;
    mbist_enable     = 1'b0;
    tlast_edge       = -100;
    counted_edge     = -1;
    final_edge       = -1;
    idle_edge        = -1;
    grant_edge       = -1;
    plan_edge        = -1;
    plan_count       = 0;
    final_count      = 0;
    done_count       = 0;
    clear_count      = 0;
    open_batches     = 0;
    done_edge        = -1;
    trip_busy_edge   = -1;
    trip_idle_edge   = -1;
    start_edge       = -1;
    starts           = 0;
    trip_open        = 1'b0;
    busy_seen        = 1'b0;
    bist_seen        = 1'b0;
    idle_seen        = 1'b0;
    grant_early      = 1'b0;
    plan_early       = 1'b0;
    state_seen_wrong = 1'b0;
    set_lanes(10, 20, 0, 0, 0);
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (CHAIN_STAGES + 4) @(negedge clk);

    // ----------------------------------------------------------
    // mbist_after_walks
    // ----------------------------------------------------------
    $display("case mbist_after_walks");
    write_fractions(3'd2);
    set_lanes(20, 60, 300, 340, 4);
    send_pass(1'b0);
    send_pass(1'b1);
    wait (plan_final);
    @(posedge clk);
    set_mbist(1'b1);
    request_edge = cycle;

    while (!bist_start && cycle < request_edge + 1000) begin
      @(negedge clk);
    end
    @(negedge clk);
    result_edge = 0;
    for (int l = 0; l < LANES; l++) begin
      if (result_end[l] > result_edge) begin
        result_edge = result_end[l];
      end
    end
    $display("  plan_final %0d, MBIST request %0d, last result %0d, lanes idle %0d, bist_start %0d",
             final_edge, request_edge, result_edge, idle_edge, grant_edge);
    if (!bist_start) begin
      $error("no MBIST start within 1,000 cycles of the request at %0d", request_edge);
      errors++;
      mbist_enable = 1'b0;
    end else if (!grant_early && grant_edge > idle_edge + START_LIMIT) begin
      $error("MBIST started %0d cycles after the lanes went idle", grant_edge - idle_edge);
      errors++;
    end

    // The next batch is offered while MBIST runs
    fork
      begin
        if (bist_start) begin
          repeat ($urandom_range(100, 300)) @(negedge clk);
          set_mbist(1'b0);
        end
      end
      begin
        @(negedge clk);
        write_fractions(3'd7);
        set_lanes(10, 30, 0, 20, 2);
        send_pass(1'b0);
        send_pass(1'b1);
      end
    join

    if (clear_count != 1) begin
      $error("%0d table clears after MBIST, expected one", clear_count);
      errors++;
    end
    wait_idle();
    $display("  next batch: pass one counted %0d, plan_start %0d, plan_final %0d, %0d batches counted",
             counted_edge, plan_edge, final_edge, done_count);
    if (plan_count != 2 || final_count != 2 || done_count != 2) begin
      $error("batch after MBIST: %0d plans, %0d final passes, %0d counted, expected 2 each",
             plan_count, final_count, done_count);
      errors++;
    end else if (plan_edge > counted_edge + START_LIMIT) begin
      $error("batch after MBIST: plan started %0d cycles after its pass one", plan_edge - counted_edge);
      errors++;
    end

    // ----------------------------------------------------------
    // plan_after_idle
    // ----------------------------------------------------------
    $display("case plan_after_idle");
    write_fractions(3'd0);
    set_lanes(150, 250, 0, 20, 120);
    send_pass(1'b0);
    send_pass(1'b1);
    wait (plan_final);
    plans = plan_count;

    // New fractions, then the next batch during the final pass
    repeat ($urandom_range(2, 40)) @(negedge clk);
    write_fractions(3'd3);
    set_lanes(10, 30, 0, 20, 4);
    send_pass(1'b0);
    if (all_idle) begin
      $error("the next batch's pass one ended after the final pass, so the case did not overlap them");
      errors++;
    end
    write_fractions(3'd4);
    send_pass(1'b1);
    $display("  lanes and egress idle %0d, plan_start %0d, fractions %h count %0d", idle_edge, plan_edge,
             lane_fraction, lane_count);
    if (plan_count != plans + 1) begin
      $error("%0d plans for the batch started in the final pass", plan_count - plans);
      errors++;
    end else if (!plan_early && plan_edge > idle_edge + START_LIMIT) begin
      $error("plan started %0d cycles after the lanes went idle", plan_edge - idle_edge);
      errors++;
    end
    wait_idle();
    if (done_count != 4 || open_batches != 0) begin
      $error("%0d batches counted, expected 4", done_count);
      errors++;
    end

    // ----------------------------------------------------------
    // empty_lanes
    // ----------------------------------------------------------
    // No lane is loaded, so the chain stays idle through the plan and
    // goes busy only a round trip after plan_final. The first batch
    // keeps every lane busy for one cycle.
    $display("case empty_lanes");
    for (int b = 0; b < 2; b++) begin
      write_fractions(3'd1);
      if (b == 0) begin
        set_empty_lanes(1, 1);
      end else begin
        set_empty_lanes(2, 8);
      end
      send_pass(1'b0);
      send_pass(1'b1);
      wait_idle();
      while (trip_idle_edge < 0 && cycle < final_edge + 4 * ROUND_TRIP) begin
        @(negedge clk);
      end

      $display("  plan_final %0d, chain busy %0d, idle again %0d, batch_done %0d", final_edge,
               trip_busy_edge, trip_idle_edge, done_edge);
      if (trip_busy_edge != final_edge + ROUND_TRIP) begin
        $error("lane model: chain busy at %0d, expected %0d cycles after plan_final at %0d", trip_busy_edge,
               ROUND_TRIP, final_edge);
        errors++;
      end
    end
    if (done_count != 6 || open_batches != 0) begin
      $error("%0d batches counted, expected 6", done_count);
      errors++;
    end

    // ----------------------------------------------------------
    // back_to_back
    // ----------------------------------------------------------
    // Five batches, each first pass-one beat offered in the cycle after
    // the previous pass-two tlast. MBIST is requested in pass one of the
    // first, and only that batch may run before it.
    $display("case back_to_back");
    set_lanes(10, 30, 0, 20, 4);
    plans = starts;
    fork
      begin
        for (int b = 0; b < 5; b++) begin
          write_fractions(3'd2);
          send_pass(1'b0);
          send_pass(1'b1);
        end
      end
      begin
        wait (starts == plans + 1);
        repeat (20) @(negedge clk);
        @(posedge clk);
        set_mbist(1'b1);
        request_edge = cycle;
        while (!bist_start && cycle < request_edge + 4000) begin
          @(negedge clk);
        end
        @(negedge clk);
        $display("  MBIST request %0d, bist_start %0d, %0d batches started before it", request_edge,
                 grant_edge, starts - plans);
        if (!bist_start) begin
          $error("back_to_back: no MBIST start within 4,000 cycles of the request");
          errors++;
        end else if (starts - plans != 1) begin
          $error("back_to_back: %0d batches started between the request and the grant", starts - plans - 1);
          errors++;
        end
        repeat (50) @(negedge clk);
        set_mbist(1'b0);
      end
    join
    wait_idle();
    if (done_count != 11 || open_batches != 0) begin
      $error("back_to_back: %0d batches counted, expected 11", done_count);
      errors++;
    end

    // ----------------------------------------------------------
    // first_beat
    // ----------------------------------------------------------
    // The block is idle and MBIST is requested. The first pass-one beat
    // of a batch is first offered in the cycle that ends at clk edge
    // ``offset`` after the enable changes. It is taken there up to
    // LATEST_OFFER, and its batch runs before MBIST; later it waits
    // until the enable is cleared. tready never falls in pass one.
    $display("case first_beat");
    for (int offset = 1; offset <= 9; offset++) begin
      int request;
      set_lanes(10, 30, 0, 20, 4);
      wait_idle();
      repeat (4) @(negedge clk);
      plans = starts;
      @(posedge clk);
      set_mbist(1'b1);
      request = cycle;
      fork
        begin
          @(negedge clk);
          repeat (offset - 1) @(negedge clk);
          send_pass(1'b0);
          send_pass(1'b1);
        end
        begin
          while (!bist_start && cycle < request + 2000) begin
            @(negedge clk);
          end
          if (!bist_start) begin
            $error("first_beat %0d: no MBIST start", offset);
            errors++;
          end else if (offset <= LATEST_OFFER && (starts != plans + 1 || start_edge != request + offset)) begin
            $error("first_beat %0d: the beat offered before the port closed was not taken at its edge (%0d batches, edge %0d)",
                   offset, starts - plans, start_edge - request);
            errors++;
          end else if (offset > LATEST_OFFER && starts != plans) begin
            $error("first_beat %0d: a batch started at edge %0d after the port closed", offset, start_edge - request);
            errors++;
          end
          repeat (20) @(negedge clk);
          set_mbist(1'b0);
        end
      join
      $display("  offered at edge %0d: taken at edge %0d, %s MBIST", offset, start_edge - request,
               start_edge < grant_edge ? "before" : "after");
    end
    wait_idle();

    repeat (16) @(negedge clk);
    if (errors == 0) begin
      $display("PASS batch_sequencer_tb: %0d batches", done_count);
    end else begin
      $fatal(1, "FAIL batch_sequencer_tb: %0d errors", errors);
    end
    $finish;
  end

  // ------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------
  initial begin
    repeat (40000) @(posedge clk);
    $fatal(1, "FAIL batch_sequencer_tb: watchdog at cycle %0d", cycle);
  end

endmodule
