// ==============================================================
// lane_planner.sv
// Lane assignment of counted groups and carry table rebuild
// ==============================================================

// Carried groups are planned first, one a cycle, each into its own lane.
// The counter list then goes through a fast check: when no group is
// carried or continues and every lane can take all its first-round
// offers however large they are within the counter's maxima, every
// offer is taken whatever the order, and the counter gives four entries
// a cycle. Any other list is planned one entry a cycle in exact order,
// round by round.
module lane_planner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         plan_start,
  output logic         plan_done,

  // Hash counter list summary
  input  logic [9:0]   list_size,
  input  logic [10:0]  list_max_count0,
  input  logic [10:0]  list_max_count1,
  input  logic [11:0]  list_max_rows,
  input  logic         list_continuing,

  // Hash counter lookup of carried groups
  output logic         lookup_valid,
  output logic [15:0]  lookup_group,
  input  logic         lookup_done,
  input  logic         lookup_found,
  input  logic [10:0]  lookup_count0,
  input  logic [10:0]  lookup_count1,
  input  logic         lookup_continue,

  // Hash counter read-out
  output logic         read_start,
  output logic         read_fast,
  output logic [1:0]   read_round,
  input  logic [3:0]   read_valid,
  output logic         read_ready,
  input  logic [63:0]  read_group,
  input  logic [43:0]  read_count0,
  input  logic [43:0]  read_count1,
  input  logic [3:0]   read_continue,
  input  logic [10:0]  read_entry,
  input  logic         read_beyond,
  input  logic         read_end,
  output logic         read_settle,
  output logic [10:0]  read_settle_entry,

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
    PLAN_CHECK,
    PLAN_FAST,
    PLAN_LIST,
    PLAN_ROUND,
    PLAN_FINISH
  } plan_state_t;

  plan_state_t state;
  logic [2:0]  wait_count;
  logic [1:0]  round;
  logic        refused;
  logic        sequence_busy;
  logic        fast_accept;
  logic        list_phase;

  // ------------------------------------------------------------
  // Stages of a group decided in sequence
  // ------------------------------------------------------------
  typedef struct packed {
    logic [1:0]  lane;
    logic [15:0] group;
    logic [10:0] count0;
    logic [10:0] count1;
    logic        carry_on;
    logic        carried;
    logic [10:0] carry_count;
    logic [10:0] entry;
  } entry_t;

  logic        arrival_valid;
  entry_t      arrival_entry;
  logic        third_valid;
  entry_t      third_entry;
  logic [10:0] third_words0;
  logic [10:0] third_words1;
  logic [10:0] third_words;
  logic [10:0] third_merge;
  logic [10:0] third_words_merge;
  logic [12:0] third_total_rows;
  logic [10:0] third_carry_words;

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
  logic [2:0]  pending_level;

  // The table has one port: no read is issued while a continuing group
  // is decided, since its write follows a cycle later. At most four
  // entries are read and wait for their counts.
  assign carried_issue = state == PLAN_CARRIED && carried_read != carried_total
                      && !(third_valid && third_entry.carry_on)
                      && pending_level + 3'(carry_read) + 3'(read_pipe[0]) + 3'(read_pipe[1]) < 3'd4;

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
    .DEPTH (4)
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
  // Groups in sequence: arrival, words, decision
  // ------------------------------------------------------------
  // Stage inputs come from a lookup answer or a list-order entry
  logic        input_valid;
  logic [1:0]  input_lane;
  logic [15:0] input_group;
  logic [10:0] input_count0;
  logic [10:0] input_count1;
  logic        input_continue;
  logic        input_carried;
  logic [10:0] input_carry_count;
  logic [10:0] input_entry;

  always_comb begin
    input_valid       = 1'b0;
    input_lane        = '0;
    input_group       = '0;
    input_count0      = '0;
    input_count1      = '0;
    input_continue    = 1'b0;
    input_carried     = 1'b0;
    input_carry_count = '0;
    input_entry       = read_entry;
    if (lookup_done && pending_valid) begin
      input_valid       = 1'b1;
      input_lane        = pending_entry[17:16];
      input_group       = pending_entry[15:0];
      input_carried     = 1'b1;
      input_carry_count = 11'(pending_entry[27:18]) + 11'd1;
      if (lookup_found) begin
        input_count0   = lookup_count0;
        input_count1   = lookup_count1;
        input_continue = lookup_continue;
      end
    end else if (state == PLAN_LIST) begin
      // One lane slot at a time in list order. The counter gives zero
      // on every slot without an entry.
      input_valid = |read_valid;
      for (int l = 0; l < 4; l++) begin
        input_lane     = input_lane | (read_valid[l] ? 2'(l) : 2'd0);
        input_group    = input_group | read_group[16*l +: 16];
        input_count0   = input_count0 | read_count0[11*l +: 11];
        input_count1   = input_count1 | read_count1[11*l +: 11];
        input_continue = input_continue | read_continue[l];
      end
    end
  end

  // Arriving entry, registered once before the arithmetic
  always_ff @(posedge clk) begin
    if (!rst_n || plan_start) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_entry <= '{input_lane, input_group, input_count0, input_count1, input_continue,
                       input_carried, input_carry_count, input_entry};
  end

  // Words of each side ceil(n_s / 2), merge space ceil(n / 2) for more
  // than 16 rows, and the total with the carried keys. Words of a group
  // stop at 2047, since no lane has more than 1024 free.
  logic [11:0] group_rows;
  logic [11:0] group_words;
  logic [10:0] group_merge;
  logic [12:0] group_words_merge;
  logic [12:0] group_total;

  always_comb begin
    group_rows        = 12'(arrival_entry.count0) + 12'(arrival_entry.count1);
    group_words       = 12'((13'(arrival_entry.count0) + 13'(arrival_entry.count1)
                            + 13'(arrival_entry.count0[0]) + 13'(arrival_entry.count1[0])) >> 1);
    group_merge       = group_rows > 12'd16 ? 11'((13'(group_rows) + 13'd1) >> 1) : 11'd0;
    group_words_merge = 13'(group_words) + 13'(group_merge);
    group_total       = 13'(group_rows) + 13'(arrival_entry.carry_count);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || plan_start) begin
      third_valid <= 1'b0;
    end else begin
      third_valid <= arrival_valid;
    end
  end

  always_ff @(posedge clk) begin
    third_entry       <= arrival_entry;
    third_words0      <= 11'(arrival_entry.count0[10:1]) + 11'(arrival_entry.count0[0]);
    third_words1      <= 11'(arrival_entry.count1[10:1]) + 11'(arrival_entry.count1[0]);
    third_words       <= group_words > 12'd2047 ? 11'd2047 : 11'(group_words);
    third_merge       <= group_merge;
    third_words_merge <= group_words_merge > 13'd2047 ? 11'd2047 : 11'(group_words_merge);
    third_total_rows  <= group_total;
    third_carry_words <= 11'(group_total[11:1]) + 11'(group_total[0]);
  end

  // ------------------------------------------------------------
  // Lane loads
  // ------------------------------------------------------------
  // Each lane keeps its groups, its largest merge space and the words
  // still free: on each side (carried words on side 0), in total, and
  // in total with the largest merge space. A group fits when its words
  // are at most those free words, so the decision is compares only and
  // the subtractions of the update run beside them. Words of a group
  // stop at 2047, since no lane has more than 1024 free.
  logic [3:0][6:0]  lane_groups;
  logic [3:0][9:0]  lane_room0;
  logic [3:0][9:0]  lane_room1;
  logic [3:0][10:0] lane_room_total;
  logic [3:0][10:0] lane_room_peak;
  logic [3:0][10:0] lane_merge;

  logic        fits;
  logic        accept;
  logic        refuse;
  logic        final_round;

  assign fits = lane_groups[third_entry.lane] < 7'd64
             && third_words0 <= 11'(lane_room0[third_entry.lane])
             && third_words1 <= 11'(lane_room1[third_entry.lane])
             && 11'(third_words) <= lane_room_peak[third_entry.lane]
             && third_words_merge <= lane_room_total[third_entry.lane];

  assign final_round = round == 2'd3;
  assign accept      = third_valid && fits;
  assign refuse      = third_valid && !fits;

  // Fast list: every lane has been checked to take all its offers. The
  // last decisions of a list round fall into the wait after it.
  assign fast_accept = state == PLAN_FAST;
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
    end else if (accept) begin
      lane_groups[third_entry.lane]     <= lane_groups[third_entry.lane] + 7'd1;
      lane_room0[third_entry.lane]      <= lane_room0[third_entry.lane] - 10'(third_words0);
      lane_room1[third_entry.lane]      <= lane_room1[third_entry.lane] - 10'(third_words1);
      lane_room_total[third_entry.lane] <= lane_room_total[third_entry.lane] - 11'(third_words);
      if (lane_merge[third_entry.lane] >= third_merge) begin
        lane_room_peak[third_entry.lane] <= lane_room_peak[third_entry.lane] - 11'(third_words);
      end else begin
        lane_merge[third_entry.lane]     <= third_merge;
        lane_room_peak[third_entry.lane] <= lane_room_total[third_entry.lane] - third_words_merge;
      end
    end else if (refuse && third_entry.carried) begin
      // A refused carried group still takes a place in its lane's table
      lane_groups[third_entry.lane] <= lane_groups[third_entry.lane] + 7'd1;
    end
  end

  // ------------------------------------------------------------
  // Carry table rebuild in plan order
  // ------------------------------------------------------------
  logic [6:0]      carry_entries;
  logic [3:0][9:0] carry_room;
  logic            carry_full;
  logic            carry_new;

  assign carry_full = carry_entries == 7'd64 || third_total_rows > 13'd1024
                   || third_carry_words > 11'(carry_room[third_entry.lane]);
  assign carry_new  = accept && third_entry.carry_on && !carry_full;

  always_ff @(posedge clk) begin
    if (!rst_n || plan_start) begin
      carry_entries <= '0;
      carry_room    <= {4{10'd512}};
    end else if (carry_new) begin
      carry_entries          <= carry_entries + 7'd1;
      carry_room[third_entry.lane] <= carry_room[third_entry.lane] - 10'(third_carry_words);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_write <= 1'b0;
    end else begin
      carry_write <= carry_new;
    end
  end

  always_ff @(posedge clk) begin
    carry_write_index <= carry_entries[5:0];
    carry_write_data  <= {10'(third_total_rows - 13'd1), third_entry.lane, third_entry.group};
  end

  // ------------------------------------------------------------
  // Plan loads, settles and UNPLACED records
  // ------------------------------------------------------------
  // A refused carried group is loaded with no rows, because its lane
  // sizes regions from the counts and has no room for them.
  logic       unplaced_push;
  logic       unplaced_space;
  logic [3:0] unplaced_level;

  // In the fast order every lane holds 64 groups once 256 are loaded, so
  // the counter marks each entry after those and it is UNPLACED at once,
  // as the four rounds would find it
  logic        beyond_push;
  logic [15:0] beyond_group;
  logic [15:0] unplaced_data;

  assign beyond_push   = fast_accept && read_beyond;
  assign unplaced_push = (refuse && !third_entry.carried && final_round && list_phase) || beyond_push;

  always_comb begin
    beyond_group = '0;
    for (int l = 0; l < 4; l++) begin
      beyond_group = beyond_group | read_group[16*l +: 16];
    end
    unplaced_data = beyond_push ? beyond_group : third_entry.group;
  end

  // The lanes take the fields only with plan_load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_load <= '0;
    end else if (fast_accept) begin
      plan_load <= read_beyond ? 4'b0000 : read_valid;
    end else begin
      plan_load <= '0;
      for (int l = 0; l < 4; l++) begin
        if ((accept || (refuse && third_entry.carried)) && third_entry.lane == 2'(l)) begin
          plan_load[l] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fast_accept) begin
      for (int l = 0; l < 4; l++) begin
        plan_group[16*l +: 16]       <= read_group[16*l +: 16];
        plan_count0[11*l +: 11]      <= read_count0[11*l +: 11];
        plan_count1[11*l +: 11]      <= read_count1[11*l +: 11];
        plan_carried[l]              <= 1'b0;
        plan_carry_count[11*l +: 11] <= '0;
        plan_continue[l]             <= 1'b0;
        plan_status[2*l +: 2]        <= STATUS_NONE;
      end
    end else if (accept || (refuse && third_entry.carried)) begin
      for (int l = 0; l < 4; l++) begin
        if (third_entry.lane == 2'(l)) begin
          plan_group[16*l +: 16]       <= third_entry.group;
          plan_count0[11*l +: 11]      <= accept ? third_entry.count0 : 11'd0;
          plan_count1[11*l +: 11]      <= accept ? third_entry.count1 : 11'd0;
          plan_carried[l]              <= third_entry.carried;
          plan_carry_count[11*l +: 11] <= third_entry.carry_count;
          plan_continue[l]             <= carry_new;
          if (!accept) begin
            plan_status[2*l +: 2] <= STATUS_UNPLACED;
          end else if (third_entry.carry_on && carry_full) begin
            plan_status[2*l +: 2] <= STATUS_CARRY_FULL;
          end else begin
            plan_status[2*l +: 2] <= STATUS_NONE;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_settle      <= 1'b0;
      unplaced_event   <= 1'b0;
      carry_full_event <= 1'b0;
    end else begin
      read_settle      <= list_phase && !third_entry.carried && (accept || unplaced_push);
      unplaced_event   <= unplaced_push || (refuse && third_entry.carried);
      carry_full_event <= accept && third_entry.carry_on && carry_full;
    end
  end

  always_ff @(posedge clk) begin
    read_settle_entry <= third_entry.entry;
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
  // Fast check of the list
  // ------------------------------------------------------------
  // The fast order is taken only when no group is carried, so every
  // lane starts empty. Lane l gets ceil((size - l) / 4) first-round
  // offers, at most k, where the counter's size is a bound and k stops
  // at 64, since the offers past the 256th are never taken. The check
  // holds when k groups of the largest
  // words each fit on each side and, with the merge space of the largest
  // n, in the lane. k is rounded up to a power of two, so that each
  // product k * W is a shift. The check is then at most twice as strict,
  // and exact for 64 offers. It follows the list summary all the time,
  // three cycles behind.
  logic [7:0]  check_offers;
  logic [2:0]  check_shift;
  logic [11:0] check_words0;
  logic [11:0] check_words1;
  logic [11:0] check_words_rows;
  logic [11:0] check_words_both;
  logic [10:0] check_merge;
  logic        check_fit;
  logic        check_pass;
  logic [7:0]  offers_less;

  assign offers_less = check_offers - 8'd1;

  // Products stop at 4095: no lane has more than 1024 words
  function automatic logic [11:0] shifted(input logic [11:0] words, input logic [2:0] shift);
    logic [18:0] wide;
    wide    = 19'(words) << shift;
    shifted = wide > 19'd4095 ? 12'd4095 : 12'(wide);
  endfunction

  always_ff @(posedge clk) begin
    check_offers     <= list_size > 10'd253 ? 8'd64 : 8'((11'(list_size) + 11'd3) >> 2);
    check_words0     <= 12'(list_max_count0[10:1]) + 12'(list_max_count0[0]);
    check_words1     <= 12'(list_max_count1[10:1]) + 12'(list_max_count1[0]);
    check_words_rows <= 12'(list_max_rows[11:1]) + 12'd1;
    check_merge      <= list_max_rows > 12'd16 ? 11'(list_max_rows[11:1]) + 11'(list_max_rows[0]) : 11'd0;
    // Both sides together at most min(W0 + W1, floor(max n / 2) + 1)
    check_words_both <= check_words0 + check_words1 < check_words_rows ? check_words0 + check_words1
                                                                       : check_words_rows;
    // Bit length of k - 1, for k up to 64
    check_shift <= '0;
    for (int b = 0; b < 6; b++) begin
      if (offers_less[b] && check_offers > 8'd1) begin
        check_shift <= 3'(b + 1);
      end
    end
    check_fit <= check_offers <= 8'd64
              && shifted(check_words0, check_shift) <= 12'd512
              && shifted(check_words1, check_shift) <= 12'd512
              && 13'(shifted(check_words_both, check_shift)) + 13'(check_merge) <= 13'd1024;
  end

  assign check_pass = check_fit && carried_total == '0 && !list_continuing;

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  assign sequence_busy = arrival_valid || third_valid || input_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= PLAN_IDLE;
      carried_total <= '0;
      wait_count    <= '0;
      round      <= '0;
      refused    <= 1'b0;
      read_start <= 1'b0;
      read_fast  <= 1'b0;
      read_round <= '0;
      plan_clear <= 1'b0;
      plan_done  <= 1'b0;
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
        PLAN_CARRIED: begin
          if (carried_back == carried_total && !sequence_busy) begin
            state      <= PLAN_CHECK;
            wait_count <= '0;
          end
        end
        // The check follows the summary all the time. Lane loads reach
        // it two cycles after the last carried group, and the list size
        // after the takes of the carried lookups six cycles later.
        PLAN_CHECK: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == (carried_total == '0 ? 3'd2 : 3'd7)) begin
            read_start <= 1'b1;
            read_round <= '0;
            round      <= '0;
            refused    <= 1'b0;
            if (check_pass) begin
              state     <= PLAN_FAST;
              read_fast <= 1'b1;
            end else begin
              state     <= PLAN_LIST;
              read_fast <= 1'b0;
            end
          end
        end
        PLAN_FAST: begin
          if (read_end) begin
            state <= PLAN_FINISH;
          end
        end
        PLAN_LIST: begin
          if (refuse && !third_entry.carried) begin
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
          if (refuse && !third_entry.carried) begin
            refused <= 1'b1;
          end
          if (wait_count == 3'd4) begin
            if ((refused || refuse) && !final_round) begin
              state      <= PLAN_LIST;
              round      <= round + 2'd1;
              read_start <= 1'b1;
              read_fast  <= 1'b0;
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
