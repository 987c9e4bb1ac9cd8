// ==============================================================
// lane_planner.sv
// Lane assignment of counted groups and carry table rebuild
// ==============================================================

module lane_planner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         plan_start,
  output logic         plan_done,

  // Hash counter lookup of carried groups
  output logic         lookup_valid,
  output logic [15:0]  lookup_group,
  input  logic         lookup_done,
  input  logic         lookup_found,
  input  logic [10:0]  lookup_count0,
  input  logic [10:0]  lookup_count1,
  input  logic         lookup_continue,

  // Hash counter read-out, lane l in the l-th field of each bus
  output logic         read_start,
  output logic         read_fast,
  output logic [1:0]   read_round,
  input  logic [3:0]   read_valid,
  output logic         read_ready,
  input  logic [63:0]  read_group,
  input  logic [43:0]  read_count0,
  input  logic [43:0]  read_count1,
  input  logic [3:0]   read_continue,
  input  logic [43:0]  read_entry,
  input  logic         read_end,
  output logic [3:0]   read_settle,
  output logic [43:0]  read_settle_entry,

  // Carry table
  output logic         carry_read,
  output logic [5:0]   carry_read_index,
  input  logic [27:0]  carry_read_data,
  output logic         carry_write,
  output logic [5:0]   carry_write_index,
  output logic [27:0]  carry_write_data,
  output logic         carry_commit,
  output logic [6:0]   carry_commit_count,
  output logic [39:0]  carry_commit_lane_words,
  input  logic [6:0]   carry_count,
  input  logic [39:0]  carry_lane_words,

  // Lane table loads, lane l in the l-th field of each bus
  output logic         plan_clear,
  output logic [3:0]   plan_load,
  output logic [63:0]  plan_group,
  output logic [43:0]  plan_count0,
  output logic [43:0]  plan_count1,
  output logic [3:0]   plan_carried,
  output logic [43:0]  plan_carry_count,
  output logic [3:0]   plan_continue,
  output logic [7:0]   plan_status,

  // UNPLACED records toward the result port
  output logic         unplaced_valid,
  input  logic         unplaced_ready,
  output logic [15:0]  unplaced_group,

  // Register file
  output logic [9:0]   group_count,
  output logic         unplaced_event,
  output logic         carry_full_event
);

  localparam logic [1:0] STATUS_NONE       = 2'd0;
  localparam logic [1:0] STATUS_UNPLACED   = 2'd1;
  localparam logic [1:0] STATUS_CARRY_FULL = 2'd2;

  typedef enum logic [2:0] {
    PLAN_IDLE,
    PLAN_CARRIED,
    PLAN_LIST,
    PLAN_ROUND,
    PLAN_FINISH
  } plan_state_t;

  plan_state_t state;
  logic [2:0]  wait_count;
  logic [1:0]  round;
  logic        refused;
  logic        sequence_busy;
  logic        list_phase;

  typedef struct packed {
    logic [15:0] group;
    logic [10:0] count0;
    logic [10:0] count1;
    logic        carry_on;
    logic        carried;
    logic [10:0] carry_count;
    logic [10:0] entry;
  } entry_t;

  // Decider stages, one a lane
  logic [3:0]        third_valid;
  entry_t [3:0]      third_entry;
  logic [3:0][10:0]  third_words0;
  logic [3:0][10:0]  third_words1;
  logic [3:0][10:0]  third_words;
  logic [3:0][10:0]  third_merge;
  logic [3:0][10:0]  third_words_merge;
  logic [3:0][12:0]  third_total_rows;
  logic [3:0][10:0]  third_carry_words;
  logic [3:0]        decided_accept;
  logic [3:0]        decided_refuse;
  entry_t [3:0]      decided_entry;
  logic [3:0][12:0]  decided_total_rows;
  logic [3:0][10:0]  decided_carry_words;
  logic              deciding_carry_on;

  always_comb begin
    deciding_carry_on = 1'b0;
    for (int l = 0; l < 4; l++) begin
      if ((third_valid[l] && third_entry[l].carry_on)
          || ((decided_accept[l] || decided_refuse[l]) && decided_entry[l].carry_on)) begin
        deciding_carry_on = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------
  // Carried groups: table read, counter lookup
  // ------------------------------------------------------------
  // Table entry: [15:0] group, [17:16] lane, [27:18] rows minus one
  logic [6:0]  carried_total;
  logic [6:0]  carried_read;
  logic [6:0]  carried_back;
  logic [1:0]  read_pipe;
  logic        carried_issue;
  logic        pending_push;
  logic        pending_pop;
  logic        pending_valid;
  logic [27:0] pending_entry;
  logic        pending_space;
  logic [4:0]  pending_level;

  // The table has one port: no read is issued while a continuing group
  // is decided, since its write follows a cycle later. Up to sixteen
  // entries are read and wait for their counts, more than the ten
  // cycles from a read to its answer, so lookups go one a cycle.
  assign carried_issue = state == PLAN_CARRIED && carried_read != carried_total
                      && !deciding_carry_on
                      && pending_level + 5'(carry_read) + 5'(read_pipe[0]) + 5'(read_pipe[1]) < 5'd16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_read       <= 1'b0;
      carry_read_index <= '0;
      read_pipe        <= '0;
      lookup_valid     <= 1'b0;
      lookup_group     <= '0;
    end else begin
      carry_read       <= carried_issue;
      carry_read_index <= carried_read[5:0];
      read_pipe        <= {read_pipe[0], carry_read};
      lookup_valid     <= read_pipe[1];
      lookup_group     <= carry_read_data[15:0];
    end
  end

  assign pending_push = read_pipe[1];
  assign pending_pop  = lookup_done;

  fifo_sync #(
    .WIDTH (28),
    .DEPTH (16)
  ) u_pending (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pending_push),
    .in_ready  (pending_space),
    .in_data   (carry_read_data),
    .out_valid (pending_valid),
    .out_ready (pending_pop),
    .out_data  (pending_entry),
    .level     (pending_level)
  );

  assert property (@(posedge clk) disable iff (!rst_n) pending_push |-> pending_space);

  always_ff @(posedge clk) begin
    if (!rst_n || plan_start) begin
      carried_read <= '0;
      carried_back <= '0;
    end else begin
      carried_read <= carried_read + 7'(carried_issue);
      carried_back <= carried_back + 7'(lookup_done);
    end
  end

  // ------------------------------------------------------------
  // Offers to the deciders
  // ------------------------------------------------------------
  // A lookup answer goes to the lane of its carried group. List entries
  // come on the lane fields of the read-out, up to four a cycle in the
  // first round and one a cycle in later rounds.
  logic         carried_answer;
  logic [3:0]   input_valid;
  entry_t [3:0] input_entry;

  assign carried_answer = lookup_done && pending_valid;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      input_valid[l] = state == PLAN_LIST && read_valid[l];
      input_entry[l] = '{read_group[16*l +: 16], read_count0[11*l +: 11], read_count1[11*l +: 11],
                         read_continue[l], 1'b0, 11'd0, read_entry[11*l +: 11]};
      if (carried_answer) begin
        input_valid[l]             = pending_entry[17:16] == 2'(l);
        input_entry[l].group       = pending_entry[15:0];
        input_entry[l].count0      = lookup_found ? lookup_count0 : 11'd0;
        input_entry[l].count1      = lookup_found ? lookup_count1 : 11'd0;
        input_entry[l].carry_on    = lookup_found && lookup_continue;
        input_entry[l].carried     = 1'b1;
        input_entry[l].carry_count = 11'(pending_entry[27:18]) + 11'd1;
      end
    end
  end

  // ------------------------------------------------------------
  // Words of each offer
  // ------------------------------------------------------------
  // Words of each side ceil(n_s / 2), merge space ceil(n / 2) for more
  // than 16 rows, and the total with the carried keys. Words of a group
  // stop at 2047, since no lane has more than 1024 free.
  always_ff @(posedge clk) begin
    if (!rst_n || plan_start) begin
      third_valid <= '0;
    end else begin
      third_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      logic [11:0] rows;
      logic [11:0] words;
      logic [10:0] merge;
      logic [12:0] words_merge;
      logic [12:0] total;
      rows        = 12'(input_entry[l].count0) + 12'(input_entry[l].count1);
      words       = 12'((13'(input_entry[l].count0) + 13'(input_entry[l].count1)
                      + 13'(input_entry[l].count0[0]) + 13'(input_entry[l].count1[0])) >> 1);
      merge       = rows > 12'd16 ? 11'((13'(rows) + 13'd1) >> 1) : 11'd0;
      words_merge = 13'(words) + 13'(merge);
      total       = 13'(rows) + 13'(input_entry[l].carry_count);

      third_entry[l]       <= input_entry[l];
      third_words0[l]      <= 11'(input_entry[l].count0[10:1]) + 11'(input_entry[l].count0[0]);
      third_words1[l]      <= 11'(input_entry[l].count1[10:1]) + 11'(input_entry[l].count1[0]);
      third_words[l]       <= words > 12'd2047 ? 11'd2047 : 11'(words);
      third_merge[l]       <= merge;
      third_words_merge[l] <= words_merge > 13'd2047 ? 11'd2047 : 11'(words_merge);
      third_total_rows[l]  <= total;
      third_carry_words[l] <= 11'(total[11:1]) + 11'(total[0]);
    end
  end

  // ------------------------------------------------------------
  // Lane loads and decisions
  // ------------------------------------------------------------
  // Each lane keeps its groups, its largest merge space and the words
  // still free: on each side (carried words on side 0), in total, and
  // in total with the largest merge space. A group fits when its words
  // are at most those free words, so the decision is compares only and
  // the subtractions of the update run beside them.
  logic [3:0][6:0]  lane_groups;
  logic [3:0][9:0]  lane_room0;
  logic [3:0][9:0]  lane_room1;
  logic [3:0][10:0] lane_room_total;
  logic [3:0][10:0] lane_room_peak;
  logic [3:0][10:0] lane_merge;

  logic [3:0] fits;
  logic [3:0] accept;
  logic [3:0] refuse;
  logic       final_round;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      fits[l] = lane_groups[l] < 7'd64
             && third_words0[l] <= 11'(lane_room0[l])
             && third_words1[l] <= 11'(lane_room1[l])
             && third_words[l] <= lane_room_peak[l]
             && third_words_merge[l] <= lane_room_total[l];
    end
  end

  assign final_round = round == 2'd3;
  assign accept      = third_valid & fits;
  assign refuse      = third_valid & ~fits;
  assign list_phase  = state == PLAN_LIST || state == PLAN_ROUND;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_groups     <= '0;
      lane_room0      <= '0;
      lane_room1      <= '0;
      lane_room_total <= '0;
      lane_room_peak  <= '0;
      lane_merge      <= '0;
    end else if (plan_start) begin
      lane_groups <= '0;
      lane_merge  <= '0;
      for (int l = 0; l < 4; l++) begin
        lane_room0[l]      <= 10'd512 - carry_lane_words[10*l +: 10];
        lane_room1[l]      <= 10'd512;
        lane_room_total[l] <= 11'd1024 - 11'(carry_lane_words[10*l +: 10]);
        lane_room_peak[l]  <= 11'd1024 - 11'(carry_lane_words[10*l +: 10]);
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (accept[l]) begin
          lane_groups[l]     <= lane_groups[l] + 7'd1;
          lane_room0[l]      <= lane_room0[l] - 10'(third_words0[l]);
          lane_room1[l]      <= lane_room1[l] - 10'(third_words1[l]);
          lane_room_total[l] <= lane_room_total[l] - third_words[l];
          if (lane_merge[l] >= third_merge[l]) begin
            lane_room_peak[l] <= lane_room_peak[l] - third_words[l];
          end else begin
            lane_merge[l]     <= third_merge[l];
            lane_room_peak[l] <= lane_room_total[l] - third_words_merge[l];
          end
        end else if (refuse[l] && third_entry[l].carried) begin
          // A refused carried group still takes a place in its lane's table
          lane_groups[l] <= lane_groups[l] + 7'd1;
        end
      end
    end
  end

  // Decisions are registered before the loads, settles and carry
  // table, which fan out from them
  always_ff @(posedge clk) begin
    if (!rst_n || plan_start) begin
      decided_accept <= '0;
      decided_refuse <= '0;
    end else begin
      decided_accept <= accept;
      decided_refuse <= refuse;
    end
  end

  always_ff @(posedge clk) begin
    decided_entry       <= third_entry;
    decided_total_rows  <= third_total_rows;
    decided_carry_words <= third_carry_words;
  end

  // ------------------------------------------------------------
  // Carry table rebuild in plan order
  // ------------------------------------------------------------
  // At most one continuing group is decided a cycle while the table can
  // take a write, because the read-out gives such groups one at a time
  // until read_fast shows the table full.
  logic [6:0]      carry_entries;
  logic [3:0][9:0] carry_room;
  logic [3:0]      carry_full;
  logic [3:0]      carry_new;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      carry_full[l] = carry_entries == 7'd64 || decided_total_rows[l] > 13'd1024
                   || decided_carry_words[l] > 11'(carry_room[l]);
      carry_new[l]  = decided_accept[l] && decided_entry[l].carry_on && !carry_full[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || plan_start) begin
      carry_entries <= '0;
      carry_room    <= {4{10'd512}};
    end else begin
      carry_entries <= carry_entries + 7'(|carry_new);
      for (int l = 0; l < 4; l++) begin
        if (carry_new[l]) begin
          carry_room[l] <= carry_room[l] - 10'(decided_carry_words[l]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_write <= 1'b0;
    end else begin
      carry_write <= |carry_new;
    end
  end

  // Table full, with the count
  always_ff @(posedge clk) begin
    if (!rst_n || plan_start) begin
      read_fast <= 1'b0;
    end else begin
      read_fast <= carry_entries + 7'(|carry_new) == 7'd64;
    end
  end

  always_ff @(posedge clk) begin
    logic [27:0] data;
    data = '0;
    for (int l = 0; l < 4; l++) begin
      if (carry_new[l]) begin
        data = data | {10'(decided_total_rows[l] - 13'd1), 2'(l), decided_entry[l].group};
      end
    end
    carry_write_index <= carry_entries[5:0];
    carry_write_data  <= data;
  end

  // ------------------------------------------------------------
  // Plan loads, settles and UNPLACED records
  // ------------------------------------------------------------
  // A refused carried group is loaded with no rows, because its lane
  // sizes regions from the counts and has no room for them. Records
  // come only from the last round, one a cycle.
  logic [3:0]  unplaced_lane;
  logic        unplaced_push;
  logic        unplaced_space;
  logic [3:0]  unplaced_level;
  logic [15:0] unplaced_data;
  logic [3:0]  load;

  always_comb begin
    unplaced_data = '0;
    for (int l = 0; l < 4; l++) begin
      unplaced_lane[l] = decided_refuse[l] && !decided_entry[l].carried && final_round && list_phase;
      load[l]          = decided_accept[l] || (decided_refuse[l] && decided_entry[l].carried);
      if (unplaced_lane[l]) begin
        unplaced_data = unplaced_data | decided_entry[l].group;
      end
    end
  end

  assign unplaced_push = |unplaced_lane;

  // The lanes take the fields only with plan_load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_load <= '0;
    end else begin
      plan_load <= load;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (load[l]) begin
        plan_group[16*l +: 16]       <= decided_entry[l].group;
        plan_count0[11*l +: 11]      <= decided_accept[l] ? decided_entry[l].count0 : 11'd0;
        plan_count1[11*l +: 11]      <= decided_accept[l] ? decided_entry[l].count1 : 11'd0;
        plan_carried[l]              <= decided_entry[l].carried;
        plan_carry_count[11*l +: 11] <= decided_entry[l].carry_count;
        plan_continue[l]             <= carry_new[l];
        if (!decided_accept[l]) begin
          plan_status[2*l +: 2] <= STATUS_UNPLACED;
        end else if (decided_entry[l].carry_on && carry_full[l]) begin
          plan_status[2*l +: 2] <= STATUS_CARRY_FULL;
        end else begin
          plan_status[2*l +: 2] <= STATUS_NONE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_settle      <= '0;
      unplaced_event   <= 1'b0;
      carry_full_event <= 1'b0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        read_settle[l] <= list_phase && !decided_entry[l].carried && (decided_accept[l] || unplaced_lane[l]);
      end
      unplaced_event   <= unplaced_push || |(decided_refuse & {decided_entry[3].carried, decided_entry[2].carried,
                                                       decided_entry[1].carried, decided_entry[0].carried});
      carry_full_event <= |(decided_accept & carry_full & {decided_entry[3].carry_on, decided_entry[2].carry_on,
                                                   decided_entry[1].carry_on, decided_entry[0].carry_on});
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      read_settle_entry[11*l +: 11] <= decided_entry[l].entry;
    end
  end

  fifo_sync #(
    .WIDTH (16),
    .DEPTH (6)
  ) u_unplaced (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (unplaced_push),
    .in_ready  (unplaced_space),
    .in_data   (unplaced_data),
    .out_valid (unplaced_valid),
    .out_ready (unplaced_ready),
    .out_data  (unplaced_group),
    .level     (unplaced_level)
  );

  // Four entries are still on their way from the counter when the
  // read-out stops, so it stops while any record waits, and five
  // records can wait at once
  assign read_ready = unplaced_level == '0;

  assert property (@(posedge clk) disable iff (!rst_n) unplaced_push |-> unplaced_space);

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  logic any_refused;

  assign sequence_busy = |input_valid || |third_valid || |decided_accept || |decided_refuse;
  assign any_refused   = |(decided_refuse & ~{decided_entry[3].carried, decided_entry[2].carried,
                                              decided_entry[1].carried, decided_entry[0].carried});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= PLAN_IDLE;
      carried_total <= '0;
      wait_count    <= '0;
      round         <= '0;
      refused       <= 1'b0;
      read_start    <= 1'b0;
      read_round    <= '0;
      plan_clear    <= 1'b0;
      plan_done     <= 1'b0;
    end else begin
      read_start <= 1'b0;
      plan_clear <= 1'b0;
      plan_done  <= 1'b0;
      case (state)
        PLAN_IDLE: begin
          if (plan_start) begin
            state         <= PLAN_CARRIED;
            carried_total <= carry_count;
            plan_clear    <= 1'b1;
          end
        end
        // The settle of the last lookup is written before the first
        // read-out, which starts once its decision is out
        PLAN_CARRIED: begin
          if (carried_back == carried_total && !sequence_busy) begin
            state      <= PLAN_LIST;
            read_start <= 1'b1;
            read_round <= '0;
            round      <= '0;
            refused    <= 1'b0;
          end
        end
        PLAN_LIST: begin
          if (any_refused) begin
            refused <= 1'b1;
          end
          if (read_end) begin
            state      <= PLAN_ROUND;
            wait_count <= '0;
          end
        end
        // Last decisions and settles land before the next round reads
        PLAN_ROUND: begin
          wait_count <= wait_count + 3'd1;
          if (any_refused) begin
            refused <= 1'b1;
          end
          if (wait_count == 3'd4) begin
            if ((refused || any_refused) && !final_round) begin
              state      <= PLAN_LIST;
              round      <= round + 2'd1;
              read_start <= 1'b1;
              read_round <= round + 2'd1;
              refused    <= 1'b0;
            end else begin
              state <= PLAN_FINISH;
            end
          end
        end
        PLAN_FINISH: begin
          state     <= PLAN_IDLE;
          plan_done <= 1'b1;
        end
        default: begin
          state <= PLAN_IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------
  // Commit and register outputs
  // ------------------------------------------------------------
  logic [9:0] planned;

  // Every load and every UNPLACED record is a planned group. The loads
  // are counted a cycle late, from their registers, which the wait
  // before PLAN_FINISH covers.
  always_ff @(posedge clk) begin
    if (!rst_n || plan_start) begin
      planned <= '0;
    end else begin
      planned <= planned + 10'($countones(plan_load)) + 10'(unplaced_push);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_count  <= '0;
      carry_commit <= 1'b0;
    end else begin
      carry_commit <= state == PLAN_FINISH;
      if (state == PLAN_FINISH) begin
        group_count <= planned;
      end
    end
  end

  // The table entries and carry rooms hold from the last decision to the
  // next plan_start, so the commit takes them as they stand
  always_comb begin
    carry_commit_count = carry_entries;
    for (int l = 0; l < 4; l++) begin
      carry_commit_lane_words[10*l +: 10] = 10'd512 - carry_room[l];
    end
  end

endmodule
