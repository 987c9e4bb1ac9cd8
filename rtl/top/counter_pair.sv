// ==============================================================
// counter_pair.sv
// Request queue and count pipeline of one bank pair
// ==============================================================

// A group's primary set (bank b) and second set (bank b ^ 2) always lie
// in one pair of banks, so each pair keeps its own queue in arrival
// order and needs no other pair except for the overflow store.
module counter_pair #(
  parameter logic PAIR  = 1'b0,
  parameter int   DEPTH = 16
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          batch_start,

  // Requests in age order, request 0 at the tail first. A lookup comes
  // alone, after the last count of a batch.
  input  logic [1:0]    push_count,
  input  logic [24:0]   push_request0,
  input  logic [24:0]   push_request1,
  input  logic          push_lookup,
  output logic [4:0]    queue_free,
  output logic          pair_idle,

  // Oldest request not yet done, for overflow order
  output logic          head_valid,
  output logic [6:0]    head_order,
  input  logic          other_valid,
  input  logic [6:0]    other_order,

  // Overflow store: hashed IDs, and counts at overflow_index
  input  logic [31:0]   overflow_valid,
  input  logic [511:0]  overflow_hash,
  input  logic [22:0]   overflow_read,
  input  logic          overflow_full,
  input  logic          overflow_load,
  input  logic [4:0]    overflow_load_index,
  input  logic          overflow_yield,
  output logic          overflow_need,
  output logic          overflow_write,
  output logic          overflow_insert,
  output logic          overflow_take,
  output logic          overflow_found,
  output logic [4:0]    overflow_index,
  output logic [22:0]   overflow_counts,
  output logic [15:0]   overflow_group_hash,
  output logic          overflow_rise,

  // Register files of the pair, bank 0 of the pair first
  output logic [1:0]    bank_ren,
  output logic [11:0]   bank_raddr,
  input  logic [127:0]  bank_rdata,
  output logic [1:0]    bank_wen,
  output logic [11:0]   bank_waddr,
  output logic [127:0]  bank_wdata,
  output logic [127:0]  bank_wmask,

  // Entries for the read-out
  output logic [255:0]  way_valid,
  output logic [15:0]   bank_entries,

  // Counts written last cycle, for the list summary and lookups
  output logic [1:0]    written,
  output logic [21:0]   written_count0,
  output logic [21:0]   written_count1,
  output logic [1:0]    written_rise,
  output logic [1:0]    written_continue,

  // Results
  output logic          lost,
  output logic [1:0]    lost_rows,
  output logic          lookup_done,
  output logic          lookup_found,
  output logic          lookup_bank,
  output logic          lookup_overflow
);

  // ------------------------------------------------------------
  // Formats
  // ------------------------------------------------------------
  // Way in a register file word (way 0 in [31:0], way 1 in [63:32]):
  // [7:0] tag, [18:8] n0, [29:19] n1, [30] continue, [31] second.
  typedef struct packed {
    logic        second;
    logic        carry_on;
    logic [10:0] count1;
    logic [10:0] count0;
    logic [7:0]  tag;
  } way_t;

  // A request holds h[15:1] of its hash, and h[0] is the pair
  typedef struct packed {
    logic [7:0]  tag;
    logic [5:0]  word;
    logic        bank;
    logic        add0;
    logic        add1;
    logic        carry_on;
    logic [6:0]  order;
  } request_t;

  // A way that matched keeps its tag and second-set bit, which the
  // request holds, so the count stage carries the counts alone
  typedef struct packed {
    logic        carry_on;
    logic [10:0] count1;
    logic [10:0] count0;
  } counts_t;

  typedef struct packed {
    logic       valid;
    logic       rise;
    logic [5:0] word;
    logic [1:0] mask;
    way_t       value;
  } history_t;

  typedef struct packed {
    logic       valid;
    logic [5:0] word;
    logic [1:0] mask;
    way_t       value;
  } older_t;

  localparam logic [10:0] COUNT_LIMIT = 11'd2047;

  function automatic logic [10:0] saturate(input logic [10:0] count, input logic add);
    saturate = (add && count != COUNT_LIMIT) ? count + 11'd1 : count;
  endfunction

  function automatic counts_t increment(input counts_t counts, input logic add0, input logic add1,
                                        input logic carry_on);
    increment.count0   = saturate(counts.count0, add0);
    increment.count1   = saturate(counts.count1, add1);
    increment.carry_on = counts.carry_on | carry_on;
  endfunction

  function automatic counts_t counts_of(input way_t way);
    counts_of = {way.carry_on, way.count1, way.count0};
  endfunction

  // Second word h[7:2] ^ h[13:8]
  function automatic logic [5:0] second_word(input request_t request);
    second_word = request.word ^ request.tag[5:0];
  endfunction

  // ------------------------------------------------------------
  // State of the sets
  // ------------------------------------------------------------
  logic [1:0][63:0][1:0] valid;
  logic [1:0][63:0]      spilled;
  logic [1:0][7:0]       entries;
  logic                  lookup_mode;

  // Every request from the first lookup to the next batch is a lookup
  always_ff @(posedge clk) begin
    if (!rst_n || batch_start) begin
      lookup_mode <= 1'b0;
    end else if (push_lookup) begin
      lookup_mode <= 1'b1;
    end
  end

  // ------------------------------------------------------------
  // Request queue
  // ------------------------------------------------------------
  // Entries stay from push until their count is done, so that a
  // flush can issue them again.
  localparam int INDEX   = $clog2(DEPTH);
  localparam int POINTER = INDEX + 1;

  request_t [DEPTH-1:0] queue;
  logic [DEPTH-1:0]     queue_wide;
  logic [DEPTH-1:0]     wide_now;
  logic [DEPTH-1:0]     queue_write;
  logic [POINTER-1:0]   head;
  logic [POINTER-1:0]   issue;
  logic [POINTER-1:0]   tail;
  logic [POINTER-1:0]   tail_plus;
  logic [POINTER-1:0]   live;
  logic [POINTER-1:0]   head_next;
  logic [1:0]           done_count;
  logic                 flush;
  logic                 spill_mark;
  logic [6:0]           spill_marked;
  request_t             push0;
  request_t             push1;
  request_t             even_request;
  request_t             odd_request;
  logic                 push_wide0;
  logic                 push_wide1;
  logic                 even_wide;
  logic                 odd_wide;

  assign push0        = request_t'(push_request0);
  assign push1        = request_t'(push_request1);
  assign live         = tail - head;
  assign queue_free   = 5'(DEPTH) - 5'(live);
  assign pair_idle    = live == '0;
  assign head_next    = head + POINTER'(done_count);
  assign tail_plus    = tail + 1'b1;

  // The other pair sees the head a cycle late, which can only make it
  // older than it is
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_order <= '0;
    end else begin
      head_valid <= live != '0;
      head_order <= queue[head[INDEX-1:0]].order;
    end
  end

  // A spill is marked in the set and the queue entries of that set a
  // cycle after its count, and counts at once for the requests issued
  // and pushed in that cycle.
  assign push_wide0 = push_lookup
                   || spilled[push0.bank][push0.word]
                   || (spill_mark && spill_marked == {push0.bank, push0.word});
  assign push_wide1 = spilled[push1.bank][push1.word]
                   || (spill_mark && spill_marked == {push1.bank, push1.word});

  // Request 0 goes to the tail and request 1 after it, so even and odd
  // entries each take one of them
  always_comb begin
    even_request = tail[0] ? push1 : push0;
    odd_request  = tail[0] ? push0 : push1;
    even_wide    = tail[0] ? push_wide1 : push_wide0;
    odd_wide     = tail[0] ? push_wide0 : push_wide1;
    for (int i = 0; i < DEPTH; i++) begin
      queue_write[i] = (push_count != 2'd0 && tail[INDEX-1:0] == INDEX'(i))
                    || (push_count == 2'd2 && tail_plus[INDEX-1:0] == INDEX'(i));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (queue_write[i]) begin
        queue[i] <= i % 2 == 0 ? even_request : odd_request;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      wide_now[i] = queue_wide[i] || (spill_mark && spill_marked == {queue[i].bank, queue[i].word});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wide <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        queue_wide[i] <= queue_write[i] ? (i % 2 == 0 ? even_wide : odd_wide) : wide_now[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      head <= head_next;
      tail <= tail + POINTER'(push_count);
    end
  end

  // ------------------------------------------------------------
  // Issue: two requests on different banks, or one
  // ------------------------------------------------------------
  request_t           candidate0;
  request_t           candidate1;
  logic               wide0;
  logic               wide1;
  logic               available0;
  logic               available1;
  logic               issue0;
  logic               issue1;
  logic [POINTER-1:0] issue_plus;
  logic [POINTER-1:0] issue_plus2;

  // The two candidates are always one even and one odd entry, so each
  // half of the queue is read once
  logic [INDEX-2:0] even_index;
  logic [INDEX-2:0] odd_index;
  request_t         even_candidate;
  request_t         odd_candidate;
  logic             even_candidate_wide;
  logic             odd_candidate_wide;

  assign issue_plus          = issue + 1'b1;
  assign issue_plus2         = issue + POINTER'(2);
  assign even_index          = issue[INDEX-1:1] + (INDEX-1)'(issue[0]);
  assign odd_index           = issue[INDEX-1:1];
  assign even_candidate      = queue[{even_index, 1'b0}];
  assign odd_candidate       = queue[{odd_index, 1'b1}];
  assign even_candidate_wide = wide_now[{even_index, 1'b0}];
  assign odd_candidate_wide  = wide_now[{odd_index, 1'b1}];
  assign candidate0 = issue[0] ? odd_candidate : even_candidate;
  assign candidate1 = issue[0] ? even_candidate : odd_candidate;
  assign wide0      = issue[0] ? odd_candidate_wide : even_candidate_wide;
  assign wide1      = issue[0] ? even_candidate_wide : odd_candidate_wide;
  assign available0 = issue != tail;
  assign available1 = available0 && issue_plus != tail;
  // A flush kills this cycle's issue in the pipeline registers below,
  // not at the read ports, to keep the count loop off the macro inputs.
  assign issue0     = available0;
  assign issue1     = issue0 && available1 && !wide0 && !wide1 && candidate0.bank != candidate1.bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue <= '0;
    end else if (flush) begin
      issue <= head_next;
    end else if (issue1) begin
      issue <= issue_plus2;
    end else if (issue0) begin
      issue <= issue_plus;
    end
  end

  // ------------------------------------------------------------
  // Pipeline: issue, macro read, merge, count
  // ------------------------------------------------------------
  // Each bank carries the request that reads it. A wide request reads
  // its primary set in its own bank and its second set in the other.
  typedef struct packed {
    logic [1:0] valid;
    logic       wide;
    logic       bank;
    logic [1:0] active;
  } control_t;

  typedef struct packed {
    logic [5:0] word;
    logic [7:0] tag;
    logic       add0;
    logic       add1;
    logic       carry_on;
  } lane_t;

  control_t       issue_control;
  lane_t [1:0]    issue_lane;
  control_t       read_control;
  lane_t [1:0]    read_lane;
  logic [6:0]     read_order;
  control_t       merge_control;
  lane_t [1:0]    merge_lane;
  logic [6:0]     merge_order;
  control_t       count_control;
  lane_t [1:0]    count_lane;

  always_comb begin
    issue_control.valid  = {issue1, issue0};
    issue_control.wide   = wide0;
    issue_control.bank   = candidate0.bank;
    for (int k = 0; k < 2; k++) begin
      logic first;
      first                   = candidate0.bank == 1'(k) || wide0;
      issue_control.active[k] = issue0 && first || issue1 && candidate1.bank == 1'(k);
      issue_lane[k].word      = first ? (candidate0.bank == 1'(k) ? candidate0.word : second_word(candidate0))
                                      : candidate1.word;
      issue_lane[k].tag       = first ? candidate0.tag : candidate1.tag;
      issue_lane[k].add0      = first ? candidate0.add0 : candidate1.add0;
      issue_lane[k].add1      = first ? candidate0.add1 : candidate1.add1;
      issue_lane[k].carry_on  = first ? candidate0.carry_on : candidate1.carry_on;
    end
  end

  assign bank_ren   = issue_control.active;
  assign bank_raddr = {issue_lane[1].word, issue_lane[0].word};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_control  <= '0;
      merge_control <= '0;
    end else begin
      read_control  <= issue_control;
      merge_control <= read_control;
    end
  end

  always_ff @(posedge clk) begin
    read_lane   <= issue_lane;
    read_order  <= candidate0.order;
    merge_lane  <= read_lane;
    merge_order <= read_order;
  end

  // The second set of a wide request is the one in the other bank
  function automatic logic reads_second(input control_t control, input int k);
    reads_second = control.wide && control.bank != 1'(k);
  endfunction

  // ------------------------------------------------------------
  // Macro read: valid bits and overflow match
  // ------------------------------------------------------------
  // Valid bits reach the flops two cycles after their count. They are
  // read here and completed with the two counts since at the merge.
  logic [1:0][1:0] merge_valid_bits;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      merge_valid_bits[k] <= valid[k][read_lane[k].word];
    end
  end

  // Group IDs in the store are unique, so the entry number is an OR of
  // the matches. An overflow insert in between flushes this request.
  logic [15:0] read_hash;
  logic        read_overflow_hit;
  logic [4:0]  read_overflow_index;
  logic        overflow_hit;
  logic [4:0]  overflow_hit_index;

  assign read_hash = {read_lane[0].tag, read_lane[read_control.bank].word, read_control.bank, PAIR};

  always_comb begin
    read_overflow_hit   = 1'b0;
    read_overflow_index = '0;
    for (int e = 0; e < 32; e++) begin
      if (overflow_valid[e] && overflow_hash[16*e +: 16] == read_hash) begin
        read_overflow_hit   = 1'b1;
        read_overflow_index = read_overflow_index | 5'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    overflow_hit       <= read_overflow_hit && read_control.wide;
    overflow_hit_index <= read_overflow_index;
  end

  // ------------------------------------------------------------
  // Merge: macro data with the two counts not yet in the macro
  // ------------------------------------------------------------
  history_t [1:0] history1;
  older_t [1:0]   history2;

  way_t [1:0][1:0] merged;
  logic [1:0][1:0] merged_valid;
  logic [1:0][1:0] merged_match;
  logic [1:0]      forward;
  logic [1:0]      forward_same;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic history1_here;
      logic history2_here;
      history1_here = history1[k].valid && history1[k].word == merge_lane[k].word;
      history2_here = history2[k].valid && history2[k].word == merge_lane[k].word;
      for (int j = 0; j < 2; j++) begin
        merged[k][j] = way_t'(bank_rdata[64*k+32*j +: 32]);
        if (history2_here && history2[k].mask[j]) begin
          merged[k][j] = history2[k].value;
        end
        if (history1_here && history1[k].mask[j]) begin
          merged[k][j] = history1[k].value;
        end
        merged_match[k][j] = merged[k][j].tag == merge_lane[k].tag
                          && merged[k][j].second == reads_second(merge_control, k);
      end
      merged_valid[k] = merge_valid_bits[k]
                      | (history2_here ? history2[k].mask : 2'b00)
                      | (history1_here ? history1[k].mask : 2'b00);
      // A count written on bank k holds the tag and second-set bit of the
      // request that reads the bank, so its match is known a cycle early
      forward[k]      = merge_control.active[k] && count_control.active[k]
                     && count_lane[k].word == merge_lane[k].word;
      forward_same[k] = merge_lane[k].tag == count_lane[k].tag
                     && reads_second(merge_control, k) == reads_second(count_control, k);
    end
  end

  counts_t [1:0][1:0] count_data;
  logic [1:0][1:0] count_valid;
  logic [1:0][1:0] count_match;
  logic [1:0]      count_forward;
  logic [1:0]      count_forward_same;
  logic            count_overflow_hit;
  logic [4:0]      count_overflow_index;
  logic            count_older;
  logic [6:0]      order_gap;

  // The other pair holds an older request: overflow entries are given
  // strictly in arrival order, so this request waits for it. The other
  // pair's head is taken a cycle before the count, which can only make
  // it older than it is.
  assign order_gap = merge_order - other_order;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count_control      <= '0;
      count_forward      <= '0;
      count_overflow_hit <= 1'b0;
    end else begin
      count_control      <= merge_control;
      count_forward      <= forward;
      count_overflow_hit <= overflow_hit;
    end
  end

  always_ff @(posedge clk) begin
    count_lane           <= merge_lane;
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 2; j++) begin
        count_data[k][j] <= counts_of(merged[k][j]);
      end
    end
    count_valid          <= merged_valid;
    count_match          <= merged_match;
    count_forward_same   <= forward_same;
    count_overflow_index <= overflow_load ? overflow_load_index : overflow_hit_index;
    count_older          <= other_valid && order_gap != '0 && !order_gap[6];
  end

  // ------------------------------------------------------------
  // Count: one compare and one select after the registers
  // ------------------------------------------------------------
  // The count of the previous cycle is forwarded here. Both the merged
  // and the forwarded way are incremented beside the select, and the
  // forwarded way's match comes from a register, so that the loop
  // through history1 is two selects.
  counts_t [1:0][1:0] way;
  counts_t [1:0][1:0] way_next;
  logic [1:0][1:0] way_used;
  logic [1:0][1:0] way_match;
  logic [1:0]      bank_hit;
  logic [1:0]      bank_hit_way;
  logic [1:0]      bank_full;
  logic [1:0]      bank_free_way;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 2; j++) begin
        logic    forward_way;
        counts_t merged_next;
        counts_t forward_next;
        forward_way     = count_forward[k] && history1[k].valid && history1[k].mask[j];
        merged_next     = increment(count_data[k][j], count_lane[k].add0, count_lane[k].add1,
                                    count_lane[k].carry_on);
        forward_next    = increment(counts_of(history1[k].value), count_lane[k].add0, count_lane[k].add1,
                                    count_lane[k].carry_on);
        way[k][j]       = forward_way ? counts_of(history1[k].value) : count_data[k][j];
        way_next[k][j]  = forward_way ? forward_next : merged_next;
        way_used[k][j]  = count_valid[k][j] || forward_way;
        way_match[k][j] = forward_way ? count_forward_same[k] : count_valid[k][j] && count_match[k][j];
      end
      bank_hit[k]      = |way_match[k];
      bank_hit_way[k]  = !way_match[k][0];
      bank_full[k]     = &way_used[k];
      bank_free_way[k] = way_used[k][0];
    end
  end

  // ------------------------------------------------------------
  // Outcome of each request
  // ------------------------------------------------------------
  // A narrow request counts in its primary set or takes a free way
  // there. A new group that finds its primary set full marks the set
  // spilled and is issued again, now wide, with every younger request.
  // A wide request looks in both sets and the overflow store, and a new
  // group takes the second set, then the overflow store.
  logic present0;
  logic present1;
  logic wide;
  logic lookup;
  logic primary_bank;
  logic other_bank;
  logic spill0;
  logic spill1;
  logic wide_primary;
  logic wide_second;
  logic wide_overflow_hit;
  logic wide_new;
  logic wide_overflow;
  logic wide_lose;

  assign present0     = count_control.valid[0];
  assign present1     = count_control.valid[1];
  assign wide         = count_control.wide;
  assign lookup       = lookup_mode;
  assign primary_bank = count_control.bank;
  assign other_bank   = !primary_bank;

  assign spill0 = present0 && !wide && !bank_hit[primary_bank] && bank_full[primary_bank];
  assign spill1 = present1 && !bank_hit[other_bank] && bank_full[other_bank];

  assign wide_primary      = bank_hit[primary_bank];
  assign wide_second       = !bank_hit[primary_bank] && bank_hit[other_bank];
  assign wide_overflow_hit = !bank_hit[primary_bank] && !bank_hit[other_bank] && count_overflow_hit;
  assign wide_new          = !bank_hit[primary_bank] && !bank_hit[other_bank] && !count_overflow_hit;
  assign wide_overflow     = wide_new && bank_full[other_bank] && !overflow_full;
  assign wide_lose         = wide_new && bank_full[other_bank] && overflow_full;

  // The store has one port. A request that may use it while the other
  // pair uses it is issued again. A request that waits for an older one
  // does not hold the port, or the two pairs could wait on each other.
  assign overflow_need = present0 && wide && !bank_hit[primary_bank] && !bank_hit[other_bank]
                      && (count_overflow_hit || (bank_full[other_bank] && !count_older));

  // ------------------------------------------------------------
  // Done, replay and flush
  // ------------------------------------------------------------
  // An overflow insert flushes the younger requests, whose match was
  // made before it.
  logic replay0;
  logic done0;
  logic done1;
  logic counted;
  logic flush_after0;

  assign replay0      = spill0 || (wide && !lookup && wide_overflow && count_older) || (overflow_need && overflow_yield);
  assign done0        = present0 && !replay0;
  assign counted      = done0 && wide && !lookup;
  assign flush_after0 = counted && wide_overflow;
  assign done1        = present1 && done0 && !flush_after0 && !spill1;

  assign flush      = (present0 && !done0) || flush_after0 || (present1 && !done1);
  assign done_count = 2'(done0) + 2'(done1);

  // ------------------------------------------------------------
  // Writes
  // ------------------------------------------------------------
  logic [1:0]      write;
  logic [1:0][1:0] write_mask;
  way_t [1:0]      write_value;
  logic [1:0]      write_rise;
  logic [1:0]      take;

  // The write enables are the outcomes above without the replays that
  // write nothing anyway, which keeps them short
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic primary;
      logic wide_write;
      logic narrow_write;
      way_t fresh;
      primary      = primary_bank == 1'(k);
      wide_write   = primary ? bank_hit[k]
                             : !bank_hit[primary_bank] && (bank_hit[k] || (!bank_full[k] && !count_overflow_hit));
      narrow_write = (bank_hit[k] || !bank_full[k])
                  && (primary ? present0 : present1 && (bank_hit[primary_bank] || !bank_full[primary_bank]));
      if (wide) begin
        write[k] = present0 && !lookup && wide_write;
        take[k]  = present0 && lookup && wide_write && bank_hit[k];
      end else begin
        write[k] = narrow_write;
        take[k]  = 1'b0;
      end
      fresh.tag      = count_lane[k].tag;
      fresh.count0   = 11'(count_lane[k].add0);
      fresh.count1   = 11'(count_lane[k].add1);
      fresh.carry_on = count_lane[k].carry_on;
      fresh.second   = reads_second(count_control, k);
      if (bank_hit[k]) begin
        write_mask[k]  = bank_hit_way[k] ? 2'b10 : 2'b01;
        write_value[k] = {reads_second(count_control, k), way_next[k][bank_hit_way[k]], count_lane[k].tag};
        write_rise[k]  = count_lane[k].carry_on && !way[k][bank_hit_way[k]].carry_on;
      end else begin
        write_mask[k]  = bank_free_way[k] ? 2'b10 : 2'b01;
        write_value[k] = fresh;
        write_rise[k]  = count_lane[k].carry_on;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      bank_wen[k]            = write[k];
      bank_waddr[6*k +: 6]   = count_lane[k].word;
      bank_wdata[64*k +: 64] = {write_value[k], write_value[k]};
      bank_wmask[64*k +: 64] = {{32{write_mask[k][1]}}, {32{write_mask[k][0]}}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history1[0].valid <= 1'b0;
      history1[1].valid <= 1'b0;
      history2[0].valid <= 1'b0;
      history2[1].valid <= 1'b0;
    end else begin
      history1[0].valid <= write[0];
      history1[1].valid <= write[1];
      history2[0].valid <= history1[0].valid;
      history2[1].valid <= history1[1].valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      history1[k].rise  <= write_rise[k];
      history1[k].word  <= count_lane[k].word;
      history1[k].mask  <= write_mask[k];
      history1[k].value <= write_value[k];
      history2[k].word  <= history1[k].word;
      history2[k].mask  <= history1[k].mask;
      history2[k].value <= history1[k].value;
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      written[k]                 = history1[k].valid;
      written_count0[11*k +: 11] = history1[k].value.count0;
      written_count1[11*k +: 11] = history1[k].value.count1;
      written_rise[k]            = history1[k].valid && history1[k].rise;
      written_continue[k]        = history1[k].value.carry_on;
    end
  end

  // ------------------------------------------------------------
  // Valid bits, spill marks and entry counts
  // ------------------------------------------------------------
  // Inserts, takes and spill marks are applied a cycle after the count.
  // A bank inserts or takes one way a cycle, so its valid bits change
  // through one port: the way marked takes mark_insert.
  logic [1:0]      mark_insert;
  logic [1:0]      mark_take;
  logic [1:0][1:0] mark_ways;
  logic [1:0][5:0] mark_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_insert <= '0;
      mark_take   <= '0;
      mark_ways   <= '0;
      spill_mark  <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        mark_insert[k] <= write[k] && !bank_hit[k];
        mark_take[k]   <= take[k];
        mark_ways[k]   <= (write[k] && !bank_hit[k]) || take[k] ? write_mask[k] : 2'b00;
      end
      spill_mark <= spill0 || (present1 && done0 && !flush_after0 && spill1);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      mark_word[k] <= count_lane[k].word;
    end
    spill_marked <= spill0 ? {primary_bank, count_lane[primary_bank].word}
                           : {other_bank, count_lane[other_bank].word};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || batch_start) begin
      valid   <= '0;
      spilled <= '0;
      entries <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        for (int w = 0; w < 64; w++) begin
          for (int j = 0; j < 2; j++) begin
            if (mark_word[k] == 6'(w) && mark_ways[k][j]) begin
              valid[k][w][j] <= mark_insert[k];
            end
          end
        end
        if (mark_insert[k]) begin
          entries[k] <= entries[k] + 8'd1;
        end
        if (mark_take[k]) begin
          entries[k] <= entries[k] - 8'd1;
        end
      end
      if (spill_mark) begin
        spilled[spill_marked[6]][spill_marked[5:0]] <= 1'b1;
      end
    end
  end

  assign way_valid    = valid;
  assign bank_entries = entries;

  // ------------------------------------------------------------
  // Overflow store requests
  // ------------------------------------------------------------
  // The store puts an insert at its next free entry. An update and a
  // take name the entry that matched, which overflow_found tells a
  // cycle ahead of the decision. While the pair is idle, overflow_load
  // sets the entry that overflow_read gives for others.
  way_t old_counts;

  assign old_counts = way_t'({1'b0, overflow_read, 8'h00});

  assign overflow_insert     = flush_after0;
  assign overflow_write      = counted && (wide_overflow || wide_overflow_hit);
  assign overflow_take       = done0 && lookup && wide_overflow_hit;
  assign overflow_found      = present0 && wide && count_overflow_hit;
  assign overflow_index      = count_overflow_index;
  assign overflow_group_hash = {count_lane[0].tag, count_lane[primary_bank].word, primary_bank, PAIR};

  always_comb begin
    if (count_overflow_hit) begin
      overflow_counts = {old_counts.carry_on | count_lane[0].carry_on,
                         saturate(old_counts.count1, count_lane[0].add1),
                         saturate(old_counts.count0, count_lane[0].add0)};
      overflow_rise   = count_lane[0].carry_on && !old_counts.carry_on;
    end else begin
      overflow_counts = {count_lane[0].carry_on, 11'(count_lane[0].add1), 11'(count_lane[0].add0)};
      overflow_rise   = count_lane[0].carry_on;
    end
  end

  // ------------------------------------------------------------
  // Results
  // ------------------------------------------------------------
  logic lose_done;

  assign lose_done = counted && wide_lose;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost        <= 1'b0;
      lookup_done <= 1'b0;
    end else begin
      lost        <= lose_done;
      lookup_done <= done0 && lookup;
    end
  end

  // A lookup adds nothing, so the way it finds is the value written to
  // its bank's history, and the entry it finds in the overflow store the
  // counts that the store's port takes, both a cycle later
  always_ff @(posedge clk) begin
    lost_rows       <= 2'(count_lane[0].add0) + 2'(count_lane[0].add1);
    lookup_found    <= wide_primary || wide_second || count_overflow_hit;
    lookup_bank     <= wide_primary ? primary_bank : other_bank;
    lookup_overflow <= !wide_primary && !wide_second;
  end

endmodule
