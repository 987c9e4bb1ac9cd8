// ==============================================================
// final_pass.sv
// Lane final pass: reads, sorts, merges, carry writes
// ==============================================================

module final_pass #(
  parameter int W = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // Plan loads, for the end of side 0
  input  logic        plan_clear,
  input  logic        plan_load,
  input  logic [10:0] plan_count0,

  // Batch control
  input  logic        plan_final,
  input  logic [6:0]  group_count,
  input  logic [9:0]  carry_words,
  output logic        final_busy,
  output logic        final_done,

  // Run table and group ID, two cycles after run_read
  output logic        run_read,
  output logic [5:0]  run_index,
  input  logic [27:0] run_entry,
  input  logic [15:0] run_group,
  input  logic [10:0] run_carry_count,

  // Rows still missing per side, two cycles after fill_index
  output logic [5:0]  fill_index,
  input  logic [10:0] fill_missing0,
  input  logic [10:0] fill_missing1,
  input  logic [1:0]  fill_over,

  // Key store, read data two cycles after fp_rd_valid
  output logic        fp_rd_valid,
  output logic [9:0]  fp_rd_word,
  input  logic [63:0] fp_rd_data,
  input  logic        fp_rd_data_valid,
  output logic        fp_wr_valid,
  output logic [9:0]  fp_wr_word,
  output logic [63:0] fp_wr_data,

  // Sorted stream to rank_select
  output logic        sort_valid,
  input  logic        sort_ready,
  output logic        sort_first,
  output logic        sort_last,
  output logic [63:0] sort_keys,
  output logic [15:0] sort_group,
  output logic [10:0] sort_count,
  output logic [3:0]  sort_status,
  output logic        sort_nodata
);

  // Some instances of the walker and the queue leave outputs open
  /* verilator lint_off PINCONNECTEMPTY */

  localparam int PAIRS       = W / 2;
  localparam int PAIR_BITS   = $clog2(PAIRS);
  localparam int PAIR_COUNT  = 2;
  localparam int SLOTS       = 2 * PAIR_COUNT;
  localparam int PAIR_INDEX  = $clog2(PAIR_COUNT);
  localparam int QUEUE_DEPTH = 2;
  localparam int FIFO_DEPTH  = 3;
  localparam int SHORT_DEPTH = 2;
  localparam int INFO_DEPTH  = 2;

  localparam logic [1:0] STATUS_OK         = 2'd0;
  localparam logic [1:0] STATUS_UNPLACED   = 2'd1;
  localparam logic [1:0] STATUS_MISMATCH   = 2'd3;

  // Walks over the group table
  localparam logic [1:0] WALK_SORT   = 2'd0;
  localparam logic [1:0] WALK_STAGE  = 2'd1;
  localparam logic [1:0] WALK_GATHER = 2'd2;

  // Read streams
  localparam logic [1:0] STREAM_INPUT = 2'd0;
  localparam logic [1:0] STREAM_A     = 2'd1;
  localparam logic [1:0] STREAM_B     = 2'd2;
  localparam logic [1:0] STREAM_C     = 2'd3;

  // Write sources
  localparam logic [1:0] SOURCE_BLOCK = 2'd0;
  localparam logic [1:0] SOURCE_LEVEL = 2'd1;
  localparam logic [1:0] SOURCE_FINAL = 2'd2;
  localparam logic [1:0] SOURCE_COPY  = 2'd3;

  // Run-buffer pair and slot numbers, and a run-queue entry of a pair
  // and a run length in beats
  typedef logic [PAIR_INDEX-1:0] pair_t;
  typedef logic [PAIR_INDEX:0]   slot_t;
  typedef logic [PAIR_INDEX+4:0] run_entry_t;

  // A group as the fetch pipeline sizes it, and as the queue holds it
  // with its side bases. Word counts that follow from one field by a
  // rounding, and the bases of the carried run, stack share and copies,
  // are left to the back end.
  typedef struct packed {
    logic [15:0] group;
    logic [1:0]  status;
    logic        nodata;
    logic        carried;
    logic        stored;
    logic        reserve;
    logic        odd0;
    logic        odd1;
    logic [10:0] new_count;
    logic [10:0] carry_count;
    logic [9:0]  side0_words;
    logic [9:0]  side1_words;
  } sized_t;

  typedef struct packed {
    logic [15:0] group;
    logic [1:0]  status;
    logic        nodata;
    logic        carried;
    logic        stored;
    logic        reserve;
    logic        odd0;
    logic        odd1;
    logic [10:0] new_count;
    logic [10:0] carry_count;
    logic [10:0] total;
    logic [9:0]  side0_base;
    logic [9:0]  side0_words;
    logic [9:0]  side1_base;
    logic [9:0]  side1_words;
    logic [9:0]  stack_words;
    logic [9:0]  low_words;
  } group_t;

  typedef struct packed {
    logic        nodata;
    logic        stored;
    logic [15:0] group;
    logic [1:0]  status;
    logic [10:0] total;
  } info_t;

  // ============================================================
  // Batch control
  // ============================================================
  logic [9:0] side0_loaded;
  logic [9:0] merge_base;
  logic [6:0] groups;
  logic [9:0] carry_area;
  logic       running;
  logic       walk_start;
  logic [1:0] walk_mode;
  logic       finished;

  always_ff @(posedge clk) begin
    if (!rst_n || plan_clear) begin
      side0_loaded <= '0;
    end else if (plan_load) begin
      side0_loaded <= side0_loaded + plan_count0[10:1] + 10'(plan_count0[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      groups     <= '0;
      carry_area <= '0;
      merge_base <= '0;
      final_done <= 1'b0;
    end else begin
      final_done <= finished;
      if (plan_final && !running) begin
        running    <= 1'b1;
        groups     <= group_count;
        carry_area <= carry_words;
        merge_base <= carry_words + side0_loaded;
      end else if (finished) begin
        running <= 1'b0;
      end
    end
  end

  assign final_busy = running;

  // ============================================================
  // Group fetch
  // ============================================================
  // Each group's entry and fill counts are read in plan order, and
  // the region bases are rebuilt by running sums, as the writer did.
  // The fetch is a pipeline without stalls, so it starts a read only
  // while the group queue has room for every group in flight.
  logic [6:0]  fetch_index;
  logic [2:0]  fetch_flight;
  logic        fetch_issue;
  logic        fetch_push;
  logic [2:0]  queue_level;
  logic [2:0]  read_pipe;

  assign fetch_issue = running && !walk_start && fetch_index != groups
                       && {1'b0, queue_level} + {1'b0, fetch_flight} < 4'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_index  <= '0;
      fetch_flight <= '0;
      run_read     <= 1'b0;
      run_index    <= '0;
      read_pipe    <= '0;
    end else begin
      run_read  <= fetch_issue;
      run_index <= fetch_index[5:0];
      read_pipe <= {read_pipe[1:0], fetch_issue};
      if (walk_start) begin
        fetch_index <= '0;
      end else if (fetch_issue) begin
        fetch_index <= fetch_index + 7'd1;
      end
      fetch_flight <= fetch_flight + 3'(fetch_issue) - 3'(fetch_push);
    end
  end

  assign fill_index = run_index;

  // Stage 1: raw entry, two cycles after the read
  logic        raw_valid;
  logic [15:0] raw_group;
  logic [10:0] raw_count0;
  logic [10:0] raw_count1;
  logic        raw_continue;
  logic        raw_carried;
  logic [1:0]  raw_status;
  logic [10:0] raw_carry_count;
  logic        raw_mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid       <= 1'b0;
      raw_group       <= '0;
      raw_count0      <= '0;
      raw_count1      <= '0;
      raw_continue    <= 1'b0;
      raw_carried     <= 1'b0;
      raw_status      <= '0;
      raw_carry_count <= '0;
      raw_mismatch    <= 1'b0;
    end else begin
      raw_valid       <= read_pipe[2];
      raw_group       <= run_group;
      raw_count0      <= run_entry[10:0];
      raw_count1      <= run_entry[21:11];
      raw_continue    <= run_entry[22];
      raw_carried     <= run_entry[23];
      raw_status      <= run_entry[25:24];
      raw_carry_count <= run_entry[23] ? run_carry_count : '0;
      raw_mismatch    <= fill_missing0 != '0 || fill_missing1 != '0 || fill_over != '0;
    end
  end

  // Carry marks
  // A continuing group with a mismatch is marked at its carry index,
  // which is its table index in the next batch. The sort walk reads the
  // old marks by table index and writes new ones by carry index, never
  // ahead of a read, and the end walks read the new ones.
  logic [63:0] carry_marks;
  logic [5:0]  entry_number;
  logic [5:0]  carry_order;
  logic        raw_reserve;
  logic [5:0]  mark_index;
  logic        marked;

  assign raw_reserve = raw_continue && raw_status == STATUS_OK;
  assign mark_index  = walk_mode == WALK_SORT ? entry_number : carry_order;
  assign marked      = carry_marks[mark_index] && (walk_mode == WALK_SORT ? raw_carried : raw_reserve);

  always_ff @(posedge clk) begin
    if (!rst_n || walk_start) begin
      entry_number <= '0;
      carry_order  <= '0;
    end else if (raw_valid) begin
      entry_number <= entry_number + 6'd1;
      carry_order  <= carry_order + 6'(raw_reserve);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_marks <= '0;
    end else if (raw_valid && raw_reserve && walk_mode == WALK_SORT) begin
      carry_marks[carry_order] <= raw_mismatch || marked;
    end
  end

  // Stage 2: words per region, totals and group class
  sized_t      size_group;
  logic        size_valid;
  logic [10:0] size_total;
  logic [9:0]  size_new_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_valid     <= 1'b0;
      size_group     <= '0;
      size_total     <= '0;
      size_new_words <= '0;
    end else begin
      size_valid             <= raw_valid;
      size_total             <= raw_count0 + raw_count1 + raw_carry_count;
      size_new_words         <= 10'((raw_count0 + raw_count1 + 11'd1) >> 1);
      size_group.group       <= raw_group;
      size_group.carried     <= raw_carried;
      size_group.carry_count <= raw_carry_count;
      size_group.odd0        <= raw_count0[0];
      size_group.odd1        <= raw_count1[0];
      size_group.new_count   <= raw_count0 + raw_count1;
      size_group.side0_words <= 10'((raw_count0 + 11'd1) >> 1);
      size_group.side1_words <= 10'((raw_count1 + 11'd1) >> 1);
      if (raw_status == STATUS_UNPLACED && !marked) begin
        size_group.status <= STATUS_UNPLACED;
      end else if (raw_mismatch || marked) begin
        size_group.status <= STATUS_MISMATCH;
      end else begin
        size_group.status <= raw_status;
      end
      size_group.nodata  <= raw_status == STATUS_UNPLACED || raw_mismatch || marked
                            || (raw_count0 == '0 && raw_count1 == '0 && !raw_carried);
      size_group.reserve <= raw_reserve;
      size_group.stored  <= raw_reserve && !raw_mismatch && !marked;
    end
  end

  // Stage 3, on the way into the queue: output words, split into the
  // stack share and the words below it. A stored group's sorted keys
  // fill its stack share, its side-0 region and its carried run. The
  // stack share plus side 0 holds at least the new keys, so the merge
  // with the carried run never overtakes its own reads.
  logic [9:0]  total_out_words;
  logic [10:0] stack_excess;
  sized_t      split_group;
  logic        split_valid;
  logic [10:0] split_total;
  logic [9:0]  split_stack_words;
  logic [9:0]  split_low_words;

  assign split_valid     = size_valid;
  assign split_group     = size_group;
  assign split_total     = size_total;
  assign total_out_words = 10'((size_total + 11'd1) >> 1);
  assign stack_excess    = {1'b0, size_new_words} - {1'b0, size_group.side0_words};

  always_comb begin
    if (size_group.stored && !stack_excess[10]) begin
      split_stack_words = stack_excess[9:0];
      split_low_words   = total_out_words - stack_excess[9:0];
    end else begin
      split_stack_words = '0;
      split_low_words   = size_group.stored ? total_out_words : '0;
    end
  end

  // Side bases by running sums, and the queue push. Side 0 runs upward
  // from the end of the carry area, side 1 downward from word 1023.
  logic [9:0]  side0_next;
  logic [10:0] side1_end;
  group_t      push_group;

  assign fetch_push = split_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || walk_start) begin
      side0_next <= walk_start ? carry_area : '0;
      side1_end  <= 11'd1024;
    end else if (fetch_push) begin
      side0_next <= side0_next + split_group.side0_words;
      side1_end  <= side1_end - {1'b0, split_group.side1_words};
    end
  end

  always_comb begin
    push_group.group       = split_group.group;
    push_group.status      = split_group.status;
    push_group.nodata      = split_group.nodata;
    push_group.carried     = split_group.carried;
    push_group.stored      = split_group.stored;
    push_group.reserve     = split_group.reserve;
    push_group.odd0        = split_group.odd0;
    push_group.odd1        = split_group.odd1;
    push_group.new_count   = split_group.new_count;
    push_group.carry_count = split_group.carry_count;
    push_group.total       = split_total;
    push_group.side0_base  = side0_next;
    push_group.side0_words = split_group.side0_words;
    push_group.side1_base  = 10'(side1_end - {1'b0, split_group.side1_words});
    push_group.side1_words = split_group.side1_words;
    push_group.stack_words = split_stack_words;
    push_group.low_words   = split_low_words;
  end

  // ============================================================
  // Group queue
  // ============================================================
  // The head, entry 0, is the group of the back end (or of the copy
  // in the end walks). The reader takes groups ahead of the head.
  group_t [QUEUE_DEPTH-1:0] queue;
  logic                     queue_pop;
  logic [2:0]               reader_ahead;
  logic                     reader_take;

  // Each consumer uses only its own fields of a group
  /* verilator lint_off UNUSEDSIGNAL */
  group_t                   head;
  group_t                   reader_group;
  /* verilator lint_on UNUSEDSIGNAL */

  assign head         = queue[0];
  assign reader_group = queue[reader_ahead[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue       <= '0;
      queue_level <= '0;
    end else begin
      if (queue_pop) begin
        for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
          queue[i] <= queue[i+1];
        end
      end
      if (fetch_push) begin
        queue[2'(queue_level - 3'(queue_pop))] <= push_group;
      end
      queue_level <= queue_level + 3'(fetch_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || walk_start) begin
      reader_ahead <= '0;
    end else begin
      reader_ahead <= reader_ahead + 3'(reader_take) - 3'(queue_pop && walk_mode == WALK_SORT);
    end
  end

  // ============================================================
  // Input reader
  // ============================================================
  // Side 0 is read upward from its base and side 1 upward from the
  // lowest word of its region. The pad of an odd side sits in the
  // last word written: the top word of side 0, the lowest of side 1.
  // Run-buffer slots are reserved in pairs, one pair a group at most
  // for the small groups.
  logic        reader_busy;
  logic        reader_odd0;
  logic        reader_odd1;
  logic        reader_odd;
  logic        reader_bubble;
  logic [5:0]  reader_room;
  logic [1:0]  pair_credit;
  logic        input_valid;
  logic [9:0]  input_word;
  logic [1:0]  input_segment;
  logic        input_first;
  logic        input_last_in_segment;
  logic        input_last;
  logic        input_single;
  logic        input_need_pair;
  logic        input_request;
  logic        input_grant;
  logic        reader_load;
  logic        reader_free;
  logic        reader_hold;
  logic [10:0] reader_words;
  group_t      reader_last_group;

  assign reader_words = 11'(reader_group.side0_words) + 11'(reader_group.side1_words);

  // The reader shares its walker with stream A, which the merge levels
  // of a large group use. It therefore takes no group behind a large
  // one until the large group has left the queue.
  assign reader_last_group = queue[2'(reader_ahead - 3'd1)];
  assign reader_hold       = reader_ahead != '0 && !reader_last_group.nodata
                             && reader_last_group.new_count > 11'(2 * W);

  assign reader_free = !reader_busy || (input_grant && input_last);
  assign reader_take = walk_mode == WALK_SORT && running && {1'b0, reader_ahead} < {1'b0, queue_level}
                       && reader_free && !reader_hold;
  assign reader_load = reader_take && !reader_group.nodata && reader_group.new_count != '0;

  assign input_single    = (input_segment == 2'd0 && input_last_in_segment && reader_odd0)
                           || (input_segment == 2'd1 && input_first && reader_odd1);
  assign input_need_pair = reader_room < (input_single ? 6'd1 : 6'd2);
  assign input_request   = reader_busy && input_valid && !reader_bubble
                           && (!input_need_pair || pair_credit != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_busy   <= 1'b0;
      reader_odd0   <= 1'b0;
      reader_odd1   <= 1'b0;
      reader_odd    <= 1'b0;
      reader_bubble <= 1'b0;
      reader_room   <= '0;
    end else begin
      // An odd group ends with a single key after its last word, so
      // the next group waits a cycle for the realigner.
      reader_bubble <= input_grant && input_last && reader_odd;
      if (reader_load) begin
        reader_busy <= 1'b1;
        reader_odd0 <= reader_group.odd0;
        reader_odd1 <= reader_group.odd1;
        reader_odd  <= reader_group.new_count[0];
        reader_room <= '0;
      end else begin
        if (input_grant && input_last) begin
          reader_busy <= 1'b0;
        end
        if (input_grant) begin
          reader_room <= reader_room + (input_need_pair ? 6'(2 * W) : 6'd0) - (input_single ? 6'd1 : 6'd2);
        end
      end
    end
  end

  // ============================================================
  // Stream walkers and queues
  // ============================================================
  // A and B feed the merge unit from the key store in level merges
  // and large final merges, C feeds a carried run to the carry merge.
  // The copy of the end walks reads through A.
  logic             walker_a_load;
  logic             walker_b_load;
  logic             walker_c_load;
  logic [2:0][9:0]  walker_a_base;
  logic [2:0][10:0] walker_a_length;
  logic [10:0]      walker_a_skip;
  logic [10:0]      walker_a_count;
  logic [2:0][9:0]  walker_b_base;
  logic [2:0][10:0] walker_b_length;
  logic [10:0]      walker_b_skip;
  logic [10:0]      walker_b_count;
  logic [9:0]       walker_c_base;
  logic [10:0]      walker_c_count;

  logic [3:1]       walker_busy;
  logic [3:0]       stream_valid;
  logic [3:0][9:0]  stream_word;
  logic [3:0]       stream_grant;
  logic [3:0]       stream_return;
  logic [3:1][2:0]  stream_flight;
  logic [3:1][2:0]  stream_credit;
  logic [3:1][2:0]  stream_level;
  logic [3:1]       stream_room;
  logic [3:1]       fifo_valid;
  logic [3:1]       fifo_ready;
  logic [3:1][63:0] fifo_keys;

  assign stream_valid[STREAM_INPUT] = input_request;
  assign stream_word[STREAM_INPUT]  = input_word;
  assign input_grant                = stream_grant[STREAM_INPUT];

  // Walker A serves the input reader while reader_busy is high
  logic        shared_busy;
  logic        shared_valid;
  logic [9:0]  shared_word;

  word_walker #(.SEGMENTS(2)) u_walker_a (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          (reader_load || walker_a_load),
    .load_base     (reader_load ? {10'd0, reader_group.side1_base, reader_group.side0_base} : walker_a_base),
    .load_length   (reader_load ? {11'd0, 1'b0, reader_group.side1_words, 1'b0, reader_group.side0_words}
                                : walker_a_length),
    .load_skip     (reader_load ? '0 : walker_a_skip),
    .load_count    (reader_load ? reader_words : walker_a_count),
    .step          (input_grant || stream_grant[STREAM_A]),
    .busy          (shared_busy),
    .valid         (shared_valid),
    .word          (shared_word),
    .segment       (input_segment),
    .segment_first (input_first),
    .segment_last  (input_last_in_segment),
    .last          (input_last)
  );

  assign input_valid            = shared_valid;
  assign input_word             = shared_word;
  assign stream_valid[STREAM_A] = shared_valid && !reader_busy;
  assign stream_word[STREAM_A]  = shared_word;
  assign walker_busy[STREAM_A]  = shared_busy && !reader_busy;

  word_walker #(.SEGMENTS(2)) u_walker_b (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          (walker_b_load),
    .load_base     (walker_b_base),
    .load_length   (walker_b_length),
    .load_skip     (walker_b_skip),
    .load_count    (walker_b_count),
    .step          (stream_grant[STREAM_B]),
    .busy          (walker_busy[STREAM_B]),
    .valid         (stream_valid[STREAM_B]),
    .word          (stream_word[STREAM_B]),
    .segment       (),
    .segment_first (),
    .segment_last  (),
    .last          ()
  );

  word_walker #(.SEGMENTS(1), .SKIP(1'b0)) u_walker_c (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          (walker_c_load),
    .load_base     ({20'd0, walker_c_base}),
    .load_length   ({22'd0, walker_c_count}),
    .load_skip     ('0),
    .load_count    (walker_c_count),
    .step          (stream_grant[STREAM_C]),
    .busy          (walker_busy[STREAM_C]),
    .valid         (stream_valid[STREAM_C]),
    .word          (stream_word[STREAM_C]),
    .segment       (),
    .segment_first (),
    .segment_last  (),
    .last          ()
  );

  // Stream A keeps three words, because the end walks copy through it
  // alone, at three words in five cycles. B and C take two words, which
  // slows level and carried merges by 4% to 13%.
  for (genvar s = 1; s < 4; s++) begin : g_stream
    localparam int DEPTH = s == int'(STREAM_A) ? FIFO_DEPTH : SHORT_DEPTH;

    // A read is started only while its queue has room on return. The
    // credit counts the free entries less the reads in flight.
    assign stream_room[s] = stream_credit[s] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stream_flight[s] <= '0;
        stream_credit[s] <= 3'(DEPTH);
      end else begin
        stream_flight[s] <= stream_flight[s] + 3'(stream_grant[s]) - 3'(stream_return[s]);
        stream_credit[s] <= stream_credit[s] + 3'(fifo_valid[s] && fifo_ready[s]) - 3'(stream_grant[s]);
      end
    end

    logic [$clog2(DEPTH):0] level;

    assign stream_level[s] = 3'(level);

    fifo_sync #(.WIDTH(64), .DEPTH(DEPTH), .RESET_DATA(1'b0)) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (stream_return[s]),
      .in_ready  (),
      .in_data   (fp_rd_data),
      .out_valid (fifo_valid[s]),
      .out_ready (fifo_ready[s]),
      .out_data  (fifo_keys[s]),
      .level     (level)
    );
  end

  // ============================================================
  // Key-store arbitration
  // ============================================================
  // One read and one write a cycle in different macros. The carried
  // run reads first, A and B alternate, the input reader takes the
  // rest. On a macro conflict the read and the write take turns.
  logic [1:0]       write_source;
  logic             write_load;
  logic [2:0][9:0]  write_base;
  logic [2:0][10:0] write_length;
  logic [10:0]      write_count;
  logic             write_valid;
  logic             write_busy;
  logic             write_data_valid;
  logic             block_take;
  logic             block_last_beat;
  pair_t            block_pair;
  logic             block_half;
  slot_t            block_slot;
  logic [4:0]       block_beat;
  logic [10:0]      block_words_left;
  logic [1:0]  read_pick;
  logic        read_wanted;
  logic [9:0]  read_word;
  logic        pick_b_first;
  logic        write_wanted;
  logic [9:0]  write_word;
  logic [63:0] write_data;
  logic        write_grant;
  logic        read_grant;
  logic        conflict;
  logic        read_turn;
  logic        want_a;
  logic        want_b;
  logic        want_c;

  assign want_a = stream_valid[STREAM_A] && stream_room[STREAM_A];
  assign want_b = stream_valid[STREAM_B] && stream_room[STREAM_B];
  assign want_c = stream_valid[STREAM_C] && stream_room[STREAM_C];

  always_comb begin
    read_wanted = 1'b1;
    if (want_c) begin
      read_pick = STREAM_C;
    end else if (want_b && (pick_b_first || !want_a)) begin
      read_pick = STREAM_B;
    end else if (want_a) begin
      read_pick = STREAM_A;
    end else begin
      read_pick   = STREAM_INPUT;
      read_wanted = stream_valid[STREAM_INPUT];
    end
  end

  assign read_word  = stream_word[read_pick];
  assign conflict   = read_wanted && write_wanted && {read_word[9], read_word[0]} == {write_word[9], write_word[0]};
  assign read_grant = read_wanted && (!conflict || read_turn);
  assign write_grant = write_wanted && (!conflict || !read_turn);

  always_comb begin
    stream_grant            = '0;
    stream_grant[read_pick] = read_grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_b_first <= 1'b0;
      read_turn    <= 1'b0;
    end else begin
      if (read_grant && (read_pick == STREAM_A || read_pick == STREAM_B)) begin
        pick_b_first <= read_pick == STREAM_A;
      end
      if (conflict) begin
        read_turn <= !read_turn;
      end
    end
  end

  // Port registers and the tag of each read, aligned with its data
  logic [1:0] tag_stream [3];
  logic       tag_single [3];
  logic       tag_end    [3];
  logic [2:0] tag_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fp_rd_valid <= 1'b0;
      fp_rd_word  <= '0;
      fp_wr_valid <= 1'b0;
      fp_wr_word  <= '0;
      fp_wr_data  <= '0;
      tag_valid   <= '0;
      for (int i = 0; i < 3; i++) begin
        tag_stream[i] <= '0;
        tag_single[i] <= 1'b0;
        tag_end[i]    <= 1'b0;
      end
    end else begin
      fp_rd_valid   <= read_grant;
      fp_rd_word    <= read_word;
      fp_wr_valid   <= write_grant;
      fp_wr_word    <= write_word;
      fp_wr_data    <= write_data;
      tag_valid     <= {tag_valid[1:0], read_grant};
      tag_stream[0] <= read_pick;
      tag_single[0] <= input_single;
      tag_end[0]    <= input_last;
      for (int i = 1; i < 3; i++) begin
        tag_stream[i] <= tag_stream[i-1];
        tag_single[i] <= tag_single[i-1];
        tag_end[i]    <= tag_end[i-1];
      end
    end
  end

  // The key store gives each read back two cycles after the port
  // register, which is the third tag stage
  always_comb begin
    stream_return = '0;
    stream_return[tag_stream[2]] = tag_valid[2];
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fp_rd_data_valid == tag_valid[2]);

  // ============================================================
  // Realigner and sorter
  // ============================================================
  // Dropping the pad of an odd side leaves a single key, which the
  // realigner holds, so the sorter gets whole pairs from the start
  // of each group.
  logic        return_input;
  logic        held;
  logic [31:0] held_key;
  logic        flush;
  logic        sorter_valid;
  logic [63:0] sorter_keys;
  logic        sorter_single;
  logic        sorter_end;

  assign return_input = tag_valid[2] && tag_stream[2] == STREAM_INPUT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held          <= 1'b0;
      held_key      <= '0;
      flush         <= 1'b0;
      sorter_valid  <= 1'b0;
      sorter_keys   <= '0;
      sorter_single <= 1'b0;
      sorter_end    <= 1'b0;
    end else begin
      sorter_valid  <= 1'b0;
      sorter_single <= 1'b0;
      sorter_end    <= 1'b0;
      flush         <= 1'b0;
      if (flush) begin
        sorter_valid  <= 1'b1;
        sorter_keys   <= {32'hFFFF_FFFF, held_key};
        sorter_single <= 1'b1;
        sorter_end    <= 1'b1;
        held          <= 1'b0;
      end else if (return_input) begin
        if (!held && !tag_single[2]) begin
          sorter_valid <= 1'b1;
          sorter_keys  <= fp_rd_data;
          sorter_end   <= tag_end[2];
        end else if (!held) begin
          if (tag_end[2]) begin
            sorter_valid  <= 1'b1;
            sorter_keys   <= {32'hFFFF_FFFF, fp_rd_data[31:0]};
            sorter_single <= 1'b1;
            sorter_end    <= 1'b1;
          end else begin
            held     <= 1'b1;
            held_key <= fp_rd_data[31:0];
          end
        end else if (tag_single[2]) begin
          sorter_valid <= 1'b1;
          sorter_keys  <= {fp_rd_data[31:0], held_key};
          sorter_end   <= tag_end[2];
          held         <= 1'b0;
        end else begin
          sorter_valid <= 1'b1;
          sorter_keys  <= {fp_rd_data[31:0], held_key};
          held_key     <= fp_rd_data[63:32];
          flush        <= tag_end[2];
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) flush |-> !return_input);

  logic            block_valid;
  logic            block_end;
  logic [32*W-1:0] block_keys;

  bitonic_sorter #(.W(W)) u_sorter (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (sorter_valid),
    .in_keys   (sorter_keys),
    .in_single (sorter_single),
    .in_end    (sorter_end),
    .out_valid (block_valid),
    .out_end   (block_end),
    .out_keys  (block_keys)
  );

  // ============================================================
  // Run buffer
  // ============================================================
  // Sorted blocks fill the slots in order, two slots a pair. A group
  // that ends on an even slot leaves its odd partner empty. A slot is
  // written once and read by the beat count of its reader.
  logic [SLOTS-1:0][PAIRS-1:0][63:0] run_slot;
  logic [SLOTS-1:0]                  slot_filled;
  logic [SLOTS-1:0]                  slot_done;
  logic [SLOTS-1:0]                  slot_finish;
  pair_t                             write_pair;
  logic                              write_half;
  logic                              pair_release;
  pair_t                             release_pair;
  logic                              pair_reserve;

  assign pair_reserve = input_grant && input_need_pair;
  assign pair_release = slot_done[{release_pair, 1'b0}] && slot_done[{release_pair, 1'b1}];

  function automatic pair_t next_pair(pair_t pair);
    return pair == pair_t'(PAIR_COUNT - 1) ? '0 : pair + 1'b1;
  endfunction

  // Slot data have no reset, because a slot is read only while it is
  // marked filled
  always_ff @(posedge clk) begin
    if (block_valid) begin
      run_slot[{write_pair, write_half}] <= block_keys;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_filled  <= '0;
      slot_done    <= '0;
      write_pair   <= '0;
      write_half   <= 1'b0;
      release_pair <= '0;
      pair_credit  <= 2'(PAIR_COUNT);
    end else begin
      pair_credit <= pair_credit + 2'(pair_release) - 2'(pair_reserve);
      if (pair_release) begin
        release_pair <= next_pair(release_pair);
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_finish[s]) begin
          slot_done[s] <= 1'b1;
        end
        if (pair_release && s / 2 == int'(release_pair)) begin
          slot_filled[s] <= 1'b0;
          slot_done[s]   <= 1'b0;
        end
      end
      if (block_valid) begin
        slot_filled[{write_pair, write_half}] <= 1'b1;
        if (block_end && !write_half) begin
          slot_done[{write_pair, 1'b1}]   <= 1'b1;
          slot_filled[{write_pair, 1'b1}] <= 1'b1;
        end
        if (block_end || write_half) begin
          write_pair <= next_pair(write_pair);
          write_half <= 1'b0;
        end else begin
          write_half <= 1'b1;
        end
      end
    end
  end

  // ============================================================
  // Run-buffer sources of the merge unit
  // ============================================================
  // Small jobs name a slot pair. Run A is the even slot, run B the odd
  // one, each with its own queue of run lengths in beats.
  logic        run_a_push;
  logic        run_b_push;
  logic        run_a_ready;
  logic        run_b_ready;
  logic [4:0]  run_a_beats_in;
  logic [4:0]  run_b_beats_in;
  pair_t       run_pair;
  logic        run_a_valid;
  logic        run_b_valid;
  run_entry_t  run_a_head;
  run_entry_t  run_b_head;
  logic [4:0]  run_a_taken;
  logic [4:0]  run_b_taken;
  slot_t       run_a_slot;
  slot_t       run_b_slot;
  logic        buffer_a_valid;
  logic        buffer_b_valid;
  logic        buffer_a_take;
  logic        buffer_b_take;

  fifo_sync #(.WIDTH($bits(run_entry_t)), .DEPTH(2)) u_run_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (run_a_push),
    .in_ready  (run_a_ready),
    .in_data   ({run_pair, run_a_beats_in}),
    .out_valid (run_a_valid),
    .out_ready (buffer_a_take && run_a_taken + 5'd1 == run_a_head[4:0]),
    .out_data  (run_a_head),
    .level     ()
  );

  fifo_sync #(.WIDTH($bits(run_entry_t)), .DEPTH(2)) u_run_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (run_b_push),
    .in_ready  (run_b_ready),
    .in_data   ({run_pair, run_b_beats_in}),
    .out_valid (run_b_valid),
    .out_ready (buffer_b_take && run_b_taken + 5'd1 == run_b_head[4:0]),
    .out_data  (run_b_head),
    .level     ()
  );

  assign run_a_slot     = {run_a_head[PAIR_INDEX+4:5], 1'b0};
  assign run_b_slot     = {run_b_head[PAIR_INDEX+4:5], 1'b1};

  // Two read ports, even and odd slots. The block writer of a large
  // group uses them while no job reads the buffer.
  logic                 block_mode;
  slot_t                read_a_slot;
  slot_t                read_b_slot;
  logic [PAIR_BITS-1:0] read_a_beat;
  logic [PAIR_BITS-1:0] read_b_beat;
  logic [63:0]          slot_a_keys;
  logic [63:0]          slot_b_keys;

  assign read_a_slot = block_mode ? {block_pair, 1'b0} : run_a_slot;
  assign read_b_slot = block_mode ? {block_pair, 1'b1} : run_b_slot;
  assign read_a_beat = block_mode ? block_beat[PAIR_BITS-1:0] : run_a_taken[PAIR_BITS-1:0];
  assign read_b_beat = block_mode ? block_beat[PAIR_BITS-1:0] : run_b_taken[PAIR_BITS-1:0];
  assign slot_a_keys = run_slot[read_a_slot][read_a_beat];
  assign slot_b_keys = run_slot[read_b_slot][read_b_beat];
  assign buffer_a_valid = run_a_valid && slot_filled[run_a_slot];
  assign buffer_b_valid = run_b_valid && slot_filled[run_b_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_a_taken <= '0;
      run_b_taken <= '0;
    end else begin
      if (buffer_a_take) begin
        run_a_taken <= run_a_taken + 5'd1 == run_a_head[4:0] ? '0 : run_a_taken + 5'd1;
      end
      if (buffer_b_take) begin
        run_b_taken <= run_b_taken + 5'd1 == run_b_head[4:0] ? '0 : run_b_taken + 5'd1;
      end
    end
  end

  // ============================================================
  // Merge units
  // ============================================================
  // The main unit merges blocks or runs. The carry unit merges its
  // output with a carried run, and passes nothing else.
  logic        from_memory;
  logic        level_mode;
  logic        carry_mode;
  logic        main_job_valid;
  logic        main_job_ready;
  logic [10:0] main_count_a;
  logic [10:0] main_count_b;
  logic        main_idle;
  logic        main_a_valid;
  logic        main_a_ready;
  logic [63:0] main_a_keys;
  logic        main_b_valid;
  logic        main_b_ready;
  logic [63:0] main_b_keys;
  logic        main_out_valid;
  logic        main_out_ready;
  logic [63:0] main_out_keys;
  logic        main_out_first;
  logic        main_out_last;

  assign main_a_valid = from_memory ? fifo_valid[STREAM_A] : buffer_a_valid;
  assign main_a_keys  = from_memory ? fifo_keys[STREAM_A] : slot_a_keys;
  assign main_b_valid = from_memory ? fifo_valid[STREAM_B] : buffer_b_valid;
  assign main_b_keys  = from_memory ? fifo_keys[STREAM_B] : slot_b_keys;

  assign buffer_a_take = !from_memory && main_a_ready && buffer_a_valid;
  assign buffer_b_take = !from_memory && main_b_ready && buffer_b_valid;

  merge_unit u_merge (
    .clk         (clk),
    .rst_n       (rst_n),
    .job_valid   (main_job_valid),
    .job_ready   (main_job_ready),
    .job_count_a (main_count_a),
    .job_count_b (main_count_b),
    .idle        (main_idle),
    .a_valid     (main_a_valid),
    .a_ready     (main_a_ready),
    .a_keys      (main_a_keys),
    .b_valid     (main_b_valid),
    .b_ready     (main_b_ready),
    .b_keys      (main_b_keys),
    .out_valid   (main_out_valid),
    .out_ready   (main_out_ready),
    .out_keys    (main_out_keys),
    .out_first   (main_out_first),
    .out_last    (main_out_last)
  );

  logic        carry_job_valid;
  logic        carry_job_ready;
  logic [10:0] carry_count_a;
  logic [10:0] carry_count_b;
  logic        carry_idle;
  logic        carry_a_ready;
  logic        carry_b_ready;
  logic        carry_out_valid;
  logic        carry_out_ready;
  logic [63:0] carry_out_keys;
  logic        carry_out_first;
  logic        carry_out_last;

  merge_unit u_merge_carry (
    .clk         (clk),
    .rst_n       (rst_n),
    .job_valid   (carry_job_valid),
    .job_ready   (carry_job_ready),
    .job_count_a (carry_count_a),
    .job_count_b (carry_count_b),
    .idle        (carry_idle),
    .a_valid     (fifo_valid[STREAM_C]),
    .a_ready     (carry_a_ready),
    .a_keys      (fifo_keys[STREAM_C]),
    .b_valid     (carry_mode && main_out_valid),
    .b_ready     (carry_b_ready),
    .b_keys      (main_out_keys),
    .out_valid   (carry_out_valid),
    .out_ready   (carry_out_ready),
    .out_keys    (carry_out_keys),
    .out_first   (carry_out_first),
    .out_last    (carry_out_last)
  );

  // Run-buffer releases
  always_comb begin
    slot_finish = '0;
    if (buffer_a_take && run_a_taken + 5'd1 == run_a_head[4:0]) begin
      slot_finish[run_a_slot] = 1'b1;
    end
    if (buffer_b_take && run_b_taken + 5'd1 == run_b_head[4:0]) begin
      slot_finish[run_b_slot] = 1'b1;
    end
    if (block_take && block_last_beat) begin
      slot_finish[block_slot] = 1'b1;
    end
  end

  // ============================================================
  // Final path
  // ============================================================
  // Groups leave in order: a nodata beat, or the merged keys, to the
  // sorted stream or, for a continuing group, to its carry words.
  logic        info_push;
  info_t       info_in;
  logic        info_ready;
  logic        info_valid;
  info_t       info;
  logic        info_pop;
  logic        final_valid;
  logic [63:0] final_keys;
  logic        final_first;
  logic        final_last;
  logic        final_take;
  logic        sort_free;
  logic        store_take;

  fifo_sync #(.WIDTH($bits(info_t)), .DEPTH(INFO_DEPTH)) u_info (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (info_push),
    .in_ready  (info_ready),
    .in_data   (info_in),
    .out_valid (info_valid),
    .out_ready (info_pop),
    .out_data  (info),
    .level     ()
  );

  assign final_valid = !level_mode && (carry_mode ? carry_out_valid : main_out_valid);
  assign final_keys  = carry_mode ? carry_out_keys : main_out_keys;
  assign final_first = carry_mode ? carry_out_first : main_out_first;
  assign final_last  = carry_mode ? carry_out_last : main_out_last;

  assign sort_free  = !sort_valid || sort_ready;
  assign final_take = info_valid && !info.nodata && final_valid
                      && (info.stored ? store_take : sort_free);
  assign info_pop   = info_valid && (info.nodata ? sort_free : final_take && final_last);

  assign carry_out_ready = carry_mode && final_take;
  always_comb begin
    if (level_mode) begin
      main_out_ready = write_source == SOURCE_LEVEL && write_grant;
    end else if (carry_mode) begin
      main_out_ready = carry_b_ready;
    end else begin
      main_out_ready = final_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sort_valid  <= 1'b0;
      sort_first  <= 1'b0;
      sort_last   <= 1'b0;
      sort_keys   <= '0;
      sort_group  <= '0;
      sort_count  <= '0;
      sort_status <= '0;
      sort_nodata <= 1'b0;
    end else if (sort_free) begin
      sort_valid  <= info_valid && (info.nodata || (!info.stored && final_valid));
      sort_first  <= info.nodata || final_first;
      sort_last   <= info.nodata || final_last;
      sort_keys   <= info.nodata ? '0 : final_keys;
      sort_group  <= info.group;
      sort_count  <= info.total;
      sort_status <= {2'b00, info.status};
      sort_nodata <= info.nodata;
    end
  end

  // ============================================================
  // Write port
  // ============================================================

  word_walker #(.SKIP(1'b0)) u_write_walker (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          (write_load),
    .load_base     (write_base),
    .load_length   (write_length),
    .load_skip     ('0),
    .load_count    (write_count),
    .step          (write_grant),
    .busy          (write_busy),
    .valid         (write_valid),
    .word          (write_word),
    .segment       (),
    .segment_first (),
    .segment_last  (),
    .last          ()
  );

  always_comb begin
    case (write_source)
      SOURCE_BLOCK: begin
        write_data_valid = slot_filled[block_slot];
        write_data       = block_half ? slot_b_keys : slot_a_keys;
      end
      SOURCE_LEVEL: begin
        write_data_valid = main_out_valid;
        write_data       = main_out_keys;
      end
      SOURCE_FINAL: begin
        write_data_valid = final_valid && info_valid && info.stored;
        write_data       = final_keys;
      end
      default: begin
        write_data_valid = fifo_valid[STREAM_A];
        write_data       = fifo_keys[STREAM_A];
      end
    endcase
  end

  assign write_wanted = write_valid && write_data_valid;
  assign store_take   = write_source == SOURCE_FINAL && write_grant;
  assign fifo_ready[STREAM_A] = from_memory ? main_a_ready : write_source == SOURCE_COPY && write_grant;
  assign fifo_ready[STREAM_B] = main_b_ready;
  assign fifo_ready[STREAM_C] = carry_a_ready;

  // Block writer: blocks of a large group leave the run buffer in
  // slot order, the last one cut to the group's words
  assign block_slot      = {block_pair, block_half};
  assign block_take      = write_source == SOURCE_BLOCK && write_grant;
  assign block_last_beat = block_beat == 5'(PAIRS - 1) || block_words_left == 11'd1;

  // ============================================================
  // Back end
  // ============================================================
  typedef enum logic [3:0] {
    BACK_IDLE,
    BACK_DRAIN,
    BACK_SMALL,
    BACK_PLAN,
    BACK_BLOCKS,
    BACK_LEVEL,
    BACK_SIZE,
    BACK_JOB,
    BACK_LEVEL_END,
    BACK_FINAL,
    BACK_FINISH,
    BACK_WALK_END,
    BACK_COPY,
    BACK_COPY_WAIT,
    BACK_DONE
  } back_state_t;

  back_state_t back_state;
  logic        engine_idle;
  logic        head_valid;
  logic        head_small;
  logic        head_simple;
  logic        head_large;
  logic        head_silent;
  logic [10:0] head_blocks;
  pair_t       back_pair;
  logic        any_stored;
  logic        walk_fetched;

  // Level merges
  logic [10:0] runs;
  logic [2:0]  levels;
  logic [2:0]  level;
  logic        input_in_merge;
  logic [10:0] run_keys;
  logic [10:0] final_keys_b;
  logic [10:0] keys_left;
  logic [10:0] keys_rest;
  logic [10:0] run_offset;
  logic [10:0] run_offset_next;
  logic [10:0] job_a;
  logic [10:0] job_b;

  assign finished     = back_state == BACK_DONE && !sort_valid;
  assign block_mode   = back_state == BACK_BLOCKS;
  assign walk_fetched = !walk_start && fetch_index == groups && fetch_flight == '0 && queue_level == '0;
  assign head_valid  = queue_level != '0 && (walk_mode != WALK_SORT || reader_ahead != '0);
  assign head_large  = head.new_count > 11'(2 * W);
  assign head_small  = !head.carried && !head_large;

  // A stored small group is taken without a drain once the write walker
  // is free. Its stack share lies in side-1 words of groups already
  // read, so no later read meets its writes.
  assign head_simple = head_small && !(head.stored && write_busy);
  assign head_blocks = (head.new_count + 11'(W - 1)) / 11'(W);

  // A continuing group with a mismatch keeps its carry words and gives
  // no beat until the batch in which it ends
  assign head_silent = head.nodata && head.reserve;

  assign engine_idle = main_idle && carry_idle && !info_valid && !write_busy && walker_busy == '0
                       && !fifo_valid[STREAM_A] && !fifo_valid[STREAM_B] && !fifo_valid[STREAM_C]
                       && stream_flight[STREAM_A] == '0 && stream_flight[STREAM_B] == '0
                       && stream_flight[STREAM_C] == '0;

  // Segments of the areas of the head group
  // R: its own side regions, M: the merge space, O: its carry words
  logic [2:0][9:0]  area_r_base;
  logic [2:0][10:0] area_r_length;
  logic [2:0][9:0]  area_m_base;
  logic [2:0][10:0] area_m_length;
  logic [9:0]       new_words;
  logic [9:0]       head_carry_words;
  logic [9:0]       head_out_words;

  assign new_words        = 10'((head.new_count + 11'd1) >> 1);
  assign head_carry_words = 10'((head.carry_count + 11'd1) >> 1);
  assign head_out_words   = 10'((head.total + 11'd1) >> 1);

  // Bases of the head group, running sums over the groups popped before
  // it in plan order. Stored groups stack their shares downward from
  // word 1023 and take carry-area and staging words in plan order.
  logic [9:0]  head_carry_base;
  logic [10:0] head_stack_top;
  logic [9:0]  head_dest_base;
  logic [9:0]  head_stage_base;
  logic [9:0]  head_stack_base;

  assign head_stack_base = 10'(head_stack_top - {1'b0, head.stack_words});

  always_ff @(posedge clk) begin
    if (!rst_n || walk_start) begin
      head_carry_base <= '0;
      head_stack_top  <= 11'd1024;
      head_dest_base  <= '0;
      head_stage_base <= '0;
    end else if (queue_pop) begin
      head_carry_base <= head_carry_base + (head.carried ? head.carry_count[10:1] : '0)
                         + 10'(head.carried && head.carry_count[0]);
      head_stack_top  <= head_stack_top - {1'b0, head.stack_words};
      head_dest_base  <= head_dest_base + (head.reserve ? head.total[10:1] : '0)
                         + 10'(head.reserve && head.total[0]);
      head_stage_base <= head_stage_base + head.low_words;
    end
  end
  assign area_r_base   = {10'd0, head.side1_base, head.side0_base};
  assign area_r_length = {11'd0, 1'b0, head.side1_words, 1'b0, head.side0_words};
  assign area_m_base   = {20'd0, merge_base};
  assign area_m_length = {22'd0, 1'b0, new_words};

  always_comb begin
    queue_pop       = 1'b0;
    info_push       = 1'b0;
    info_in         = '0;
    info_in.group   = head.group;
    info_in.status  = head.status;
    info_in.total   = head.total;
    info_in.nodata  = head.nodata;
    info_in.stored  = head.stored;
    main_job_valid  = 1'b0;
    main_count_a    = '0;
    main_count_b    = '0;
    carry_job_valid = 1'b0;
    carry_count_a   = head.carry_count;
    carry_count_b   = head.new_count;
    run_a_push      = 1'b0;
    run_b_push      = 1'b0;
    run_pair        = back_pair;
    run_a_beats_in  = 5'((head.new_count > 11'(W) ? 11'(W) : head.new_count) + 11'd1 >> 1);
    run_b_beats_in  = 5'((head.new_count - 11'(W) + 11'd1) >> 1);
    walker_a_load   = 1'b0;
    walker_b_load   = 1'b0;
    walker_c_load   = 1'b0;
    walker_a_base   = input_in_merge ? area_m_base : area_r_base;
    walker_a_length = input_in_merge ? area_m_length : area_r_length;
    walker_a_skip   = run_offset;
    walker_a_count  = (job_a + 11'd1) >> 1;
    walker_b_base   = walker_a_base;
    walker_b_length = walker_a_length;
    walker_b_skip   = run_offset + (run_keys >> 1);
    walker_b_count  = (job_b + 11'd1) >> 1;
    walker_c_base   = head_carry_base;
    walker_c_count  = 11'(head_carry_words);

    case (back_state)
      BACK_IDLE: begin
        if (head_valid && head_silent) begin
          queue_pop = 1'b1;
        end else if (head_valid && head.nodata) begin
          info_push = info_ready;
          queue_pop = info_ready;
        end else if (head_valid && head_simple) begin
          if (info_ready && main_job_ready && run_a_ready && run_b_ready) begin
            info_push      = 1'b1;
            queue_pop      = 1'b1;
            main_job_valid = 1'b1;
            main_count_a   = head.new_count > 11'(W) ? 11'(W) : head.new_count;
            main_count_b   = head.new_count > 11'(W) ? head.new_count - 11'(W) : '0;
            run_a_push     = 1'b1;
            run_b_push     = head.new_count > 11'(W);
          end
        end
      end

      BACK_SMALL: begin
        info_push       = 1'b1;
        main_job_valid  = head.new_count != '0;
        main_count_a    = head.new_count > 11'(W) ? 11'(W) : head.new_count;
        main_count_b    = head.new_count > 11'(W) ? head.new_count - 11'(W) : '0;
        run_a_push      = head.new_count != '0;
        run_b_push      = head.new_count > 11'(W);
        carry_job_valid = head.carried;
        walker_c_load   = head.carried;
      end

      BACK_JOB: begin
        if (!walker_busy[STREAM_A] && !walker_busy[STREAM_B] && main_job_ready) begin
          main_job_valid = 1'b1;
          main_count_a   = job_a;
          main_count_b   = job_b;
          walker_a_load  = 1'b1;
          walker_b_load  = job_b != '0;
        end
      end

      BACK_FINAL: begin
        info_push       = 1'b1;
        main_job_valid  = 1'b1;
        main_count_a    = run_keys;
        main_count_b    = final_keys_b;
        walker_a_base   = area_m_base;
        walker_a_length = area_m_length;
        walker_a_skip   = '0;
        walker_a_count  = {1'b0, run_keys[10:1]};
        walker_b_base   = area_m_base;
        walker_b_length = area_m_length;
        walker_b_skip   = {1'b0, run_keys[10:1]};
        walker_b_count  = (final_keys_b + 11'd1) >> 1;
        walker_a_load   = 1'b1;
        walker_b_load   = 1'b1;
        carry_job_valid = head.carried;
        walker_c_load   = head.carried;
      end

      BACK_FINISH: begin
        queue_pop = engine_idle;
      end

      BACK_COPY: begin
        if (walk_mode == WALK_STAGE) begin
          walker_a_base   = {10'd0, head_carry_base, head.side0_base};
          walker_a_length = {11'd0, 1'b0, head_carry_words, 1'b0, head.side0_words};
          walker_a_count  = 11'(head.low_words);
        end else begin
          walker_a_base   = {10'd0, 10'(10'd512 + head_stage_base), head_stack_base};
          walker_a_length = {11'd0, 1'b0, head.low_words, 1'b0, head.stack_words};
          walker_a_count  = 11'(head_out_words);
        end
        walker_a_skip = '0;
        if (head_valid && !walk_start) begin
          if (walk_mode == WALK_STAGE ? head.stored && head.low_words != '0 : head.stored) begin
            walker_a_load = 1'b1;
          end else begin
            queue_pop = 1'b1;
          end
        end
      end

      BACK_COPY_WAIT: begin
        queue_pop = engine_idle;
      end

      default: begin
      end
    endcase
  end

  // Write walker loads
  always_comb begin
    write_load   = 1'b0;
    write_base   = input_in_merge ? area_r_base : area_m_base;
    write_length = input_in_merge ? area_r_length : area_m_length;
    write_count  = 11'(new_words);
    case (back_state)
      BACK_IDLE, BACK_SMALL, BACK_FINAL: begin
        write_load   = back_state == BACK_IDLE ? main_job_valid && head.stored : head.stored;
        write_base   = {head_carry_base, head.side0_base, head_stack_base};
        write_length = {1'b0, head_carry_words, 1'b0, head.side0_words, 1'b0, head.stack_words};
        write_count  = 11'(head_out_words);
      end
      BACK_PLAN: begin
        write_load   = runs <= 11'd2;
        write_base   = levels[0] ? area_r_base : area_m_base;
        write_length = levels[0] ? area_r_length : area_m_length;
      end
      BACK_LEVEL: begin
        write_load = 1'b1;
      end
      BACK_COPY: begin
        write_base   = walk_mode == WALK_STAGE ? {20'd0, 10'(10'd512 + head_stage_base)} : {20'd0, head_dest_base};
        write_length = {22'd0, walk_mode == WALK_STAGE ? 11'(head.low_words) : 11'(head_out_words)};
        write_count  = write_length[0];
        write_load   = walker_a_load;
      end
      default: begin
      end
    endcase
  end

  // Back-end state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_state       <= BACK_IDLE;
      back_pair        <= '0;
      from_memory      <= 1'b0;
      level_mode       <= 1'b0;
      carry_mode       <= 1'b0;
      write_source     <= SOURCE_BLOCK;
      any_stored       <= 1'b0;
      runs             <= '0;
      levels           <= '0;
      level            <= '0;
      input_in_merge   <= 1'b0;
      run_keys         <= '0;
      final_keys_b     <= '0;
      keys_left        <= '0;
      keys_rest        <= '0;
      run_offset       <= '0;
      run_offset_next  <= '0;
      job_a            <= '0;
      job_b            <= '0;
      block_pair       <= '0;
      block_half       <= 1'b0;
      block_beat       <= '0;
      block_words_left <= '0;
      walk_start       <= 1'b0;
      walk_mode        <= WALK_SORT;
    end else begin
      walk_start <= 1'b0;

      // Block writer position
      if (block_take) begin
        block_words_left <= block_words_left - 11'd1;
        if (block_last_beat) begin
          block_beat <= '0;
          block_pair <= block_half ? next_pair(block_pair) : block_pair;
          block_half <= !block_half;
        end else begin
          block_beat <= block_beat + 5'd1;
        end
      end

      case (back_state)
        BACK_IDLE: begin
          if (plan_final && !running) begin
            walk_start <= 1'b1;
            walk_mode  <= WALK_SORT;
            any_stored <= 1'b0;
          end else if (running && walk_mode == WALK_SORT) begin
            if (head_valid && !head.nodata && head_small) begin
              if (head_simple && info_ready && main_job_ready && run_a_ready && run_b_ready) begin
                back_pair    <= next_pair(back_pair);
                any_stored   <= any_stored || head.stored;
                write_source <= SOURCE_FINAL;
              end
            end else if (head_valid && !head.nodata) begin
              back_state <= BACK_DRAIN;
            end else if (!head_valid && walk_fetched) begin
              back_state <= BACK_WALK_END;
            end
          end
        end

        BACK_DRAIN: begin
          if (engine_idle) begin
            any_stored <= any_stored || head.stored;
            if (head_large) begin
              back_state <= BACK_PLAN;
              runs       <= head_blocks;
              levels     <= '0;
            end else begin
              back_state   <= BACK_SMALL;
              from_memory  <= 1'b0;
              carry_mode   <= head.carried;
              write_source <= SOURCE_FINAL;
            end
          end
        end

        BACK_SMALL: begin
          if (head.new_count != '0) begin
            back_pair <= next_pair(back_pair);
          end
          back_state <= BACK_FINISH;
        end

        // Count the merge levels down to two runs, so that the last
        // of them writes to the merge space
        BACK_PLAN: begin
          if (runs > 11'd2) begin
            runs   <= (runs + 11'd1) >> 1;
            levels <= levels + 3'd1;
          end else begin
            back_state       <= BACK_BLOCKS;
            write_source     <= SOURCE_BLOCK;
            input_in_merge   <= !levels[0];
            block_pair       <= back_pair;
            block_half       <= 1'b0;
            block_beat       <= '0;
            block_words_left <= 11'(new_words);
            level            <= 3'd1;
            run_keys         <= 11'(W);
          end
        end

        BACK_BLOCKS: begin
          if (!write_busy) begin
            back_pair  <= block_half ? next_pair(block_pair) : block_pair;
            back_state <= BACK_LEVEL;
          end
        end

        BACK_LEVEL: begin
          from_memory    <= 1'b1;
          level_mode     <= 1'b1;
          write_source   <= SOURCE_LEVEL;
          keys_left      <= head.new_count;
          run_offset     <= '0;
          back_state     <= BACK_SIZE;
        end

        // The keys left after the job and the next job's offset are
        // made here, to keep the subtractions off the job's cycle
        BACK_SIZE: begin
          job_a           <= keys_left > run_keys ? run_keys : keys_left;
          keys_rest       <= {1'b0, keys_left} > {run_keys, 1'b0} ? keys_left - 11'(run_keys << 1) : '0;
          run_offset_next <= run_offset + run_keys;
          if ({1'b0, keys_left} > {run_keys, 1'b0}) begin
            job_b <= run_keys;
          end else if (keys_left > run_keys) begin
            job_b <= keys_left - run_keys;
          end else begin
            job_b <= '0;
          end
          back_state <= BACK_JOB;
        end

        BACK_JOB: begin
          if (!walker_busy[STREAM_A] && !walker_busy[STREAM_B] && main_job_ready) begin
            keys_left  <= keys_rest;
            run_offset <= run_offset_next;
            back_state <= keys_rest == '0 ? BACK_LEVEL_END : BACK_SIZE;
          end
        end

        // The final merge's second run is sized here, to keep the
        // subtraction off the merge unit's job inputs
        BACK_LEVEL_END: begin
          if (engine_idle) begin
            input_in_merge <= !input_in_merge;
            run_keys       <= run_keys << 1;
            final_keys_b   <= head.new_count - (run_keys << 1);
            if (level == levels) begin
              back_state   <= BACK_FINAL;
              level_mode   <= 1'b0;
              carry_mode   <= head.carried;
              write_source <= SOURCE_FINAL;
            end else begin
              level      <= level + 3'd1;
              back_state <= BACK_LEVEL;
            end
          end
        end

        BACK_FINAL: begin
          back_state <= BACK_FINISH;
        end

        BACK_FINISH: begin
          if (engine_idle) begin
            back_state  <= BACK_IDLE;
            from_memory <= 1'b0;
            level_mode  <= 1'b0;
            carry_mode  <= 1'b0;
          end
        end

        // End walks: copy the stored groups' lower words up to the
        // staging area, then every stored group down to the carry area
        BACK_WALK_END: begin
          if (engine_idle && !walk_start) begin
            if (walk_mode == WALK_SORT && any_stored) begin
              walk_start   <= 1'b1;
              walk_mode    <= WALK_STAGE;
              write_source <= SOURCE_COPY;
              back_state   <= BACK_COPY;
            end else if (walk_mode == WALK_STAGE) begin
              walk_start <= 1'b1;
              walk_mode  <= WALK_GATHER;
              back_state <= BACK_COPY;
            end else begin
              back_state <= BACK_DONE;
            end
          end
        end

        BACK_COPY: begin
          if (head_valid && walker_a_load) begin
            back_state <= BACK_COPY_WAIT;
          end else if (!head_valid && walk_fetched) begin
            back_state <= BACK_WALK_END;
          end
        end

        BACK_COPY_WAIT: begin
          if (engine_idle) begin
            back_state <= BACK_COPY;
          end
        end

        BACK_DONE: begin
          if (finished) begin
            back_state <= BACK_IDLE;
            walk_mode  <= WALK_SORT;
          end
        end

        default: begin
          back_state <= BACK_IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------
  // Entry bits 27:26 are zero
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_pipe[2] |-> run_entry[27:26] == '0);

  // Jobs of a complex group find the units drained
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) main_job_valid |-> main_job_ready);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) carry_job_valid |-> carry_job_ready);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) info_push |-> info_ready);

  // Stream A's walks never meet a walk of the reader
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) walker_a_load |-> !reader_busy && !reader_load);

  // The key store takes one read and one write in different macros
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    fp_rd_valid && fp_wr_valid |-> {fp_rd_word[9], fp_rd_word[0]} != {fp_wr_word[9], fp_wr_word[0]});

  // A stream queue never overflows, because reads wait for room
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    stream_return[STREAM_A] |-> stream_level[STREAM_A] != 3'(FIFO_DEPTH));

endmodule
