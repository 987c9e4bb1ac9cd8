// ==============================================================
// counter_readout.sv
// Counter list to the planner, one bucket a cycle
// ==============================================================

module counter_readout #(
  parameter int ENTRIES   = 48,
  parameter int INDEX     = 6,
  parameter int QUAD_BITS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Control from the planner
  input  logic                 start,
  input  logic                 fast,
  input  logic [1:0]           round,
  input  logic                 advance,
  output logic                 finished,

  // Bucket reads through both slot pipelines
  output logic                 walk_issue,
  output logic [5:0]           walk_bucket,
  input  logic [11:0]          peek_valid,
  input  logic                 merge_walk,
  input  logic [255:0]         merge_rdata,
  input  logic [11:0]          merge_valid,
  input  logic [11:0]          merge_continue,

  // Overflow store, four entries at a time
  input  logic [INDEX:0]       overflow_used,
  output logic [QUAD_BITS-1:0] quad_index,
  input  logic [3:0]           quad_valid,
  input  logic [3:0]           quad_settled,
  input  logic [63:0]          quad_group,
  input  logic [91:0]          quad_counts,

  // One entry slot a lane
  output logic [3:0]           entry_valid,
  output logic [63:0]          entry_group,
  output logic [43:0]          entry_count0,
  output logic [43:0]          entry_count1,
  output logic [3:0]           entry_continue,
  output logic [43:0]          entry_handle
);

  typedef struct packed {
    logic [10:0] count;
    logic [9:0]  tag;
  } way_t;

  typedef struct packed {
    logic [5:0]      bucket;
    way_t [11:0]     way;
    logic [5:0][5:0] partner;
    logic [11:0]     listed;
    logic [11:0]     carry_on;
  } joined_t;

  // ------------------------------------------------------------
  // Walk
  // ------------------------------------------------------------
  // A bucket is read while fewer than four buckets lie between the walk
  // and the emitter, read or joined but not yet taken, so the walk needs
  // no guess of a bucket's length and no read is ever taken back. Four
  // cover the four cycles from a read to its capture, so that buckets of
  // one cycle follow each other without a gap, and the join register and
  // the queue have room for all four.
  logic       running;
  logic       walking;
  logic       fast_order;
  logic [1:0] round_held;
  logic [6:0] pointer;
  logic [2:0] ahead;

  logic       read_valid;
  logic [5:0] read_bucket;
  logic       read_open;
  logic       data_valid;
  logic [5:0] data_bucket;
  logic       data_open;
  logic       bucket_due;

  logic       join_valid;
  logic [1:0] queue_count;

  assign ahead       = 3'(read_valid) + 3'(data_valid) + 3'(join_valid) + 3'(queue_count);
  assign walk_bucket = pointer[5:0];
  assign walk_issue  = walking && !pointer[6] && ahead < 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= walk_issue;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bucket <= walk_bucket;
    read_open   <= |peek_valid;
    data_bucket <= read_bucket;
    data_open   <= read_open;
  end

  // ------------------------------------------------------------
  // Join of the bucket's two slots
  // ------------------------------------------------------------
  // Candidates 0 to 5 are the slot-0 ways (bank 0 ways 0 to 2, then
  // bank 1), each with the slot-1 way of its tag. Candidates 6 to 11 are
  // the slot-1 ways (bank 2, then bank 3) that have no slot-0 way.
  way_t [11:0]     data_way;
  logic [5:0][5:0] partner;
  logic [5:0]      partnered;

  assign bucket_due = data_valid && merge_walk && data_open;

  always_comb begin
    for (int c = 0; c < 12; c++) begin
      data_way[c] = way_t'(merge_rdata[64*(c/3) + 21*(c%3) +: 21]);
    end
    partnered = '0;
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 6; j++) begin
        partner[i][j] = merge_valid[i] && merge_valid[6+j] && data_way[i].tag == data_way[6+j].tag;
        partnered[j]  = partnered[j] || partner[i][j];
      end
    end
  end

  // Joined bucket, registered ahead of the list index
  joined_t    joined;
  logic       join_free;
  logic       join_load;
  logic [3:0] listed_count;

  assign join_load = bucket_due && join_free;

  assert property (@(posedge clk) disable iff (!rst_n) bucket_due |-> join_free);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      join_valid <= 1'b0;
    end else if (join_load) begin
      join_valid <= 1'b1;
    end else if (join_free) begin
      join_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    logic [11:0] carry_on;
    if (join_load) begin
      joined.bucket  <= data_bucket;
      joined.way     <= data_way;
      joined.partner <= partner;
      joined.listed  <= {merge_valid[11:6] & ~partnered, merge_valid[5:0]};

      // Continuing entries, each slot-0 way with its partner's bit
      carry_on = {merge_continue[11:6], merge_continue[5:0]};
      for (int i = 0; i < 6; i++) begin
        for (int j = 0; j < 6; j++) begin
          if (partner[i][j] && merge_continue[6+j]) begin
            carry_on[i] = 1'b1;
          end
        end
      end
      joined.carry_on <= carry_on;
    end
  end

  always_comb begin
    listed_count = '0;
    for (int c = 0; c < 12; c++) begin
      listed_count = listed_count + 4'(joined.listed[c]);
    end
  end

  // ------------------------------------------------------------
  // Queue of joined buckets
  // ------------------------------------------------------------
  // The joined bucket is written at the queue's tail whenever there is
  // room, and the emitter takes the head, or the join register itself
  // while the queue is empty. Writes wait only on the registered count,
  // so that the emitter's loop reaches the head and the count alone. A
  // full queue holds the join register, which then has no bucket behind
  // it.
  joined_t [2:0]   queue;
  logic [2:0][1:0] queue_lane;
  logic [1:0]      entering_lane;
  joined_t         next_bucket;
  logic [1:0]      next_lane;
  logic [1:0]      queue_head;
  logic [2:0]      queue_sum;
  logic [1:0]      queue_tail;
  logic            queue_write;
  logic [9:0]      list_base;
  logic            held_valid;
  logic            held_last;
  logic            held_free;
  logic            capture;

  assign queue_sum   = 3'(queue_head) + 3'(queue_count);
  assign queue_tail  = queue_sum > 3'd2 ? 2'(queue_sum - 3'd3) : 2'(queue_sum);
  assign queue_write = join_valid && queue_count != 2'd3;
  assign join_free   = !join_valid || queue_write;
  assign held_free   = !held_valid || held_last;
  assign capture     = held_free && (queue_count != '0 || join_valid);

  // Lane of the bucket's first candidate
  assign entering_lane = list_base[1:0] + round_held;
  assign next_bucket   = queue_count != '0 ? queue[queue_head] : joined;
  assign next_lane     = queue_count != '0 ? queue_lane[queue_head] : entering_lane;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      queue_head  <= '0;
      queue_count <= '0;
    end else begin
      if (capture) begin
        queue_head <= queue_head == 2'd2 ? 2'd0 : queue_head + 2'd1;
      end
      queue_count <= queue_count + 2'(queue_write) - 2'(capture);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_write) begin
      queue[queue_tail]      <= joined;
      queue_lane[queue_tail] <= entering_lane;
    end
  end

  // ------------------------------------------------------------
  // Held bucket
  // ------------------------------------------------------------
  // In the first round a bucket leaves four entries a cycle, which are
  // consecutive in the list and so go to four different lanes. A bucket
  // with a settled entry, which would break that run, leaves one entry a
  // cycle. Until fast shows the carry table full, a cycle also ends ahead
  // of its second continuing entry, because the table takes one write a
  // cycle. Later rounds take one a cycle.
  logic [5:0]       held_bucket;
  way_t [11:0]      held_way;
  logic [5:0][5:0]  held_partner;
  logic [11:0]      held_open;
  logic             held_settled;
  logic [11:0]      held_entry_continue;
  logic [11:0][1:0] held_lane;
  logic [11:0]      held_emitted;

  always_ff @(posedge clk) begin
    logic [11:0] open;
    logic [1:0]  lane;
    if (capture) begin
      // A settled entry has a zero count in the way that heads it
      lane = next_lane;
      for (int c = 0; c < 12; c++) begin
        open[c]      = next_bucket.listed[c] && next_bucket.way[c].count != '0;
        held_lane[c] <= lane;
        lane         = lane + 2'(next_bucket.listed[c]);
      end
      held_bucket         <= next_bucket.bucket;
      held_way            <= next_bucket.way;
      held_partner        <= next_bucket.partner;
      held_open           <= open;
      held_settled        <= (next_bucket.listed & ~open) != '0;
      held_entry_continue <= next_bucket.carry_on;
    end
  end

  // ------------------------------------------------------------
  // Overflow store after the last bucket
  // ------------------------------------------------------------
  logic                 overflow_phase;
  logic [QUAD_BITS-1:0] quad;
  logic [QUAD_BITS:0]   quad_total;
  logic [3:0]           quad_emitted;
  logic [3:0]           quad_open;
  logic [3:0][9:0]      quad_list_index;
  logic [2:0]           quad_listed;
  logic                 quad_single;

  assign quad_index = quad;
  assign quad_total = (QUAD_BITS+1)'((overflow_used + (INDEX+1)'(3)) >> 2);

  always_comb begin
    quad_listed = '0;
    for (int c = 0; c < 4; c++) begin
      quad_open[c]       = quad_valid[c] && !quad_settled[c];
      quad_list_index[c] = list_base + 10'(quad_listed);
      quad_listed        = quad_listed + 3'(quad_valid[c]);
    end
    quad_single = !fast_order;
    for (int c = 0; c < 4; c++) begin
      if (quad_valid[c] && !quad_open[c]) begin
        quad_single = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------
  // Emitter: up to four entries a cycle in list order
  // ------------------------------------------------------------
  logic [11:0]       source_open;
  logic              source_single;
  logic              carry_limit;
  logic [11:0][1:0]  source_lane;
  logic [11:0]       source_emitted;
  logic [11:0][15:0] source_group;
  logic [11:0][10:0] source_count0;
  logic [11:0][10:0] source_count1;
  logic [11:0]       source_continue;
  logic [11:0][10:0] source_handle;
  logic              source_active;

  assign carry_limit = fast_order && !fast;

  always_comb begin
    source_open     = '0;
    source_single   = 1'b1;
    source_lane     = '0;
    source_emitted  = '0;
    source_group    = '0;
    source_count0   = '0;
    source_count1   = '0;
    source_continue = '0;
    source_handle   = '0;
    source_active   = held_valid || (overflow_phase && running);
    if (held_valid) begin
      source_open    = held_open;
      source_single  = !fast_order || held_settled;
      source_lane    = held_lane;
      source_emitted = held_emitted;
      source_continue = held_entry_continue;
      for (int i = 0; i < 6; i++) begin
        source_group[i]  = {held_way[i].tag, held_bucket};
        source_count0[i] = held_way[i].count;
        for (int j = 0; j < 6; j++) begin
          if (held_partner[i][j]) begin
            source_count1[i] = source_count1[i] | held_way[6+j].count;
          end
        end
        source_group[6+i]  = {held_way[6+i].tag, held_bucket};
        source_count1[6+i] = held_way[6+i].count;
      end
      // Entry name: the bank, bucket and way of the way that heads it
      for (int c = 0; c < 12; c++) begin
        source_handle[c] = {1'b0, 2'(c / 3), held_bucket, 2'(c % 3)};
      end
    end else begin
      source_single = quad_single;
      for (int c = 0; c < 4; c++) begin
        source_open[c]     = quad_open[c];
        source_lane[c]     = quad_list_index[c][1:0] + round_held;
        source_emitted[c]  = quad_emitted[c];
        source_group[c]    = quad_group[16*c +: 16];
        source_count0[c]   = quad_counts[23*c +: 11];
        source_count1[c]   = quad_counts[23*c + 11 +: 11];
        source_continue[c] = quad_counts[23*c + 22];
        source_handle[c]   = {1'b1, 4'd0, INDEX'({quad, 2'(c)})};
      end
    end
  end

  logic [11:0] remaining;
  logic [11:0] first;
  logic [11:0] eligible;
  logic [11:0] selected;
  logic        source_last;
  logic        emit;

  always_comb begin
    logic       seen;
    logic [3:0] taken;
    logic       carried;
    logic       stop;
    remaining = source_open & ~source_emitted;
    seen      = 1'b0;
    for (int c = 0; c < 12; c++) begin
      first[c] = remaining[c] && !seen;
      seen     = seen || remaining[c];
    end
    eligible = source_single ? first : remaining;

    // One carry-table write a cycle while the table is open
    taken   = '0;
    carried = 1'b0;
    stop    = 1'b0;
    for (int c = 0; c < 12; c++) begin
      if (eligible[c] && carry_limit && carried && source_continue[c]) begin
        stop = 1'b1;
      end
      selected[c] = eligible[c] && taken < 4'd4 && !stop;
      if (eligible[c]) begin
        taken   = taken + 4'd1;
        carried = carried || source_continue[c];
      end
    end
    source_last = (remaining & ~selected) == '0;
  end

  logic [3:0][11:0] lane_selected;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int c = 0; c < 12; c++) begin
        lane_selected[l][c] = selected[c] && source_lane[c] == 2'(l);
      end
    end
  end

  // A cycle's size depends on the continue bits and the table's state, so
  // a bucket's end is found from the entries left
  assign emit      = source_active && advance;
  assign held_last = held_valid && advance && source_last;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      held_valid   <= 1'b0;
      held_emitted <= '0;
    end else if (capture) begin
      held_valid   <= 1'b1;
      held_emitted <= '0;
    end else if (held_valid && emit) begin
      held_valid   <= !held_last;
      held_emitted <= held_emitted | selected;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        entry_valid[l] <= emit && |lane_selected[l];
      end
    end
  end

  // A bucket's entries carry h = {tag, bucket}, and the group ID is
  // rebuilt once a lane's entry is chosen, so that four tag functions
  // serve the twelve ways
  logic [3:0][15:0] lane_source;
  logic [3:0][5:0]  lane_tag_value;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_source[l] = '0;
      for (int c = 0; c < 12; c++) begin
        if (lane_selected[l][c]) begin
          lane_source[l] = lane_source[l] | source_group[c];
        end
      end
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_rebuild
    tag_function u_tag_function (
      .tag   (lane_source[l][15:6]),
      .value (lane_tag_value[l])
    );
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      logic [10:0] count0;
      logic [10:0] count1;
      logic        carry_on;
      logic [10:0] handle;
      handle   = '0;
      count0   = '0;
      count1   = '0;
      carry_on = 1'b0;
      for (int c = 0; c < 12; c++) begin
        if (lane_selected[l][c]) begin
          count0   = count0 | source_count0[c];
          count1   = count1 | source_count1[c];
          carry_on = carry_on | source_continue[c];
          handle   = handle | source_handle[c];
        end
      end
      entry_group[16*l +: 16] <= held_valid ? {lane_source[l][15:6], lane_source[l][5:0] ^ lane_tag_value[l]}
                                            : lane_source[l];
      entry_count0[11*l +: 11] <= count0;
      entry_count1[11*l +: 11] <= count1;
      entry_continue[l]        <= carry_on;
      entry_handle[11*l +: 11] <= handle;
    end
  end

  // ------------------------------------------------------------
  // Sequence and list index
  // ------------------------------------------------------------
  logic walk_done;
  logic overflow_done;
  logic ending;

  assign walk_done     = walking && pointer[6] && !read_valid && !data_valid && !join_valid
                      && queue_count == '0 && !held_valid;
  assign overflow_done = overflow_phase && !held_valid && (QUAD_BITS+1)'(quad) >= quad_total;
  assign ending        = running && (overflow_done || (walk_done && quad_total == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running        <= 1'b0;
      walking        <= 1'b0;
      overflow_phase <= 1'b0;
      fast_order     <= 1'b0;
      round_held     <= '0;
      pointer        <= '0;
      list_base      <= '0;
      quad           <= '0;
      quad_emitted   <= '0;
      finished       <= 1'b0;
    end else begin
      finished <= 1'b0;
      if (start) begin
        running        <= 1'b1;
        walking        <= 1'b1;
        overflow_phase <= 1'b0;
        fast_order     <= round == '0;
        round_held     <= round;
        pointer        <= '0;
        list_base      <= '0;
        quad           <= '0;
        quad_emitted   <= '0;
      end else if (ending) begin
        running        <= 1'b0;
        walking        <= 1'b0;
        overflow_phase <= 1'b0;
        finished       <= 1'b1;
      end else begin
        if (walk_issue) begin
          pointer <= pointer + 7'd1;
        end
        if (queue_write) begin
          list_base <= list_base + 10'(listed_count);
        end
        if (walk_done) begin
          walking        <= 1'b0;
          overflow_phase <= 1'b1;
        end
        if (overflow_phase && !held_valid && emit) begin
          quad_emitted <= quad_emitted | selected[3:0];
          if (source_last) begin
            quad         <= quad + QUAD_BITS'(1);
            quad_emitted <= '0;
            list_base    <= list_base + 10'(quad_listed);
          end
        end
      end
    end
  end

endmodule
