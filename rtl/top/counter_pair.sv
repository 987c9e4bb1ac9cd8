// ==============================================================
// counter_pair.sv
// Request queue and count pipeline of one bank pair
// ==============================================================

// A group's primary set (bank b) and second set (bank b ^ 2) always lie
// in one pair of banks, so each pair keeps its own queue in arrival
// order and needs no other pair except for the overflow store.
module counter_pair #(
  parameter int DEPTH = 16
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          batch_start,

  // Requests in age order, request 0 at the tail first
  input  logic [1:0]    push_count,
  input  logic [26:0]   push_request0,
  input  logic [26:0]   push_request1,
  output logic [4:0]    queue_free,
  output logic          pair_idle,

  // Oldest request not yet done, for overflow order
  output logic          head_valid,
  output logic [6:0]    head_order,
  input  logic          other_valid,
  input  logic [6:0]    other_order,

  // Overflow store
  input  logic [31:0]   overflow_valid,
  input  logic [511:0]  overflow_group,
  input  logic [351:0]  overflow_count0,
  input  logic [351:0]  overflow_count1,
  input  logic [31:0]   overflow_continue,
  input  logic          overflow_full,
  output logic          overflow_insert,
  output logic          overflow_update,
  output logic          overflow_take,
  output logic [4:0]    overflow_index,
  output logic [38:0]   overflow_entry,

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

  // Results
  output logic          lost,
  output logic [2:0]    lost_rows,
  output logic [1:0]    update_valid,
  output logic [21:0]   update_count0,
  output logic [21:0]   update_count1,
  output logic [1:0]    update_continue,
  output logic          lookup_done,
  output logic          lookup_found,
  output logic [10:0]   lookup_count0,
  output logic [10:0]   lookup_count1,
  output logic          lookup_continue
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

  typedef struct packed {
    logic [15:0] group;
    logic        add0;
    logic        add1;
    logic        carry_on;
    logic        lookup;
    logic [6:0]  order;
  } request_t;

  typedef struct packed {
    logic       valid;
    logic [5:0] word;
    logic [1:0] mask;
    way_t       value;
  } history_t;

  localparam logic [10:0] COUNT_LIMIT = 11'd2047;

  function automatic logic [10:0] saturate(input logic [10:0] count, input logic add);
    saturate = (add && count != COUNT_LIMIT) ? count + 11'd1 : count;
  endfunction

  function automatic way_t increment(input way_t way, input logic add0, input logic add1,
                                     input logic carry_on);
    increment          = way;
    increment.count0   = saturate(way.count0, add0);
    increment.count1   = saturate(way.count1, add1);
    increment.carry_on = way.carry_on | carry_on;
  endfunction

  function automatic way_t new_way(input logic [7:0] tag, input logic add0, input logic add1,
                                   input logic carry_on, input logic second);
    new_way.tag      = tag;
    new_way.count0   = 11'(add0);
    new_way.count1   = 11'(add1);
    new_way.carry_on = carry_on;
    new_way.second   = second;
  endfunction

  // Hash h = {g[15:8], g[7:0] ^ g[15:8]}: bank h[1:0] (h[0] is the
  // pair), word h[7:2], second word h[7:2] ^ h[13:8]. The helpers take
  // the whole group ID and use part of it.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic hash_bank(input logic [15:0] group);
    hash_bank = group[1] ^ group[9];
  endfunction

  function automatic logic [5:0] hash_word(input logic [15:0] group);
    hash_word = group[7:2] ^ group[15:10];
  endfunction

  function automatic logic [5:0] second_word(input logic [15:0] group);
    second_word = hash_word(group) ^ group[13:8];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ------------------------------------------------------------
  // State of the sets
  // ------------------------------------------------------------
  logic [1:0][63:0][1:0] valid;
  logic [1:0][63:0]      spilled;
  logic [1:0][7:0]       entries;

  // ------------------------------------------------------------
  // Request queue
  // ------------------------------------------------------------
  // Entries stay from push until their count is done, so that a
  // flush can issue them again.
  localparam int INDEX   = $clog2(DEPTH);
  localparam int POINTER = INDEX + 1;

  request_t [DEPTH-1:0] queue;
  logic [DEPTH-1:0]     queue_wide;
  logic [DEPTH-1:0]     queue_bank;
  logic [POINTER-1:0]   head;
  logic [POINTER-1:0]   issue;
  logic [POINTER-1:0]   tail;
  logic [POINTER-1:0]   live;
  logic [POINTER-1:0]   head_next;
  logic [1:0]     done_count;
  logic           flush;
  logic           spill_set_valid;
  logic [6:0]     spill_set;
  logic           spill_mark;
  logic [6:0]     spill_marked;
  logic           flushed;
  request_t       push0;
  request_t       push1;
  logic           push_wide0;
  logic           push_wide1;

  assign push0      = request_t'(push_request0);
  assign push1      = request_t'(push_request1);
  assign live       = tail - head;
  assign queue_free = 5'(DEPTH) - 5'(live);
  assign pair_idle  = live == '0;
  assign head_next  = head + POINTER'(done_count);

  // The other pair sees the head a cycle late, which can only make it
  // older than it is
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      head_order <= '0;
    end else begin
      head_valid    <= live != '0;
      head_order <= queue[head[INDEX-1:0]].order;
    end
  end

  // A spill is marked in the set a cycle after its count, and in the
  // queue entries of that set a cycle later. A spill in the previous
  // cycle already counts for new requests.
  assign push_wide0 = push0.lookup
                   || spilled[hash_bank(push0.group)][hash_word(push0.group)]
                   || (spill_mark && spill_marked == {hash_bank(push0.group), hash_word(push0.group)});
  assign push_wide1 = push1.lookup
                   || spilled[hash_bank(push1.group)][hash_word(push1.group)]
                   || (spill_mark && spill_marked == {hash_bank(push1.group), hash_word(push1.group)});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue      <= '0;
      queue_bank <= '0;
    end else begin
      if (push_count != 2'd0) begin
        queue[tail[INDEX-1:0]]      <= push0;
        queue_bank[tail[INDEX-1:0]] <= hash_bank(push0.group);
      end
      if (push_count == 2'd2) begin
        queue[INDEX'(tail[INDEX-1:0] + 1'b1)]      <= push1;
        queue_bank[INDEX'(tail[INDEX-1:0] + 1'b1)] <= hash_bank(push1.group);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wide <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (spill_mark && spill_marked == {queue_bank[i], hash_word(queue[i].group)}) begin
          queue_wide[i] <= 1'b1;
        end
      end
      if (push_count != 2'd0) begin
        queue_wide[tail[INDEX-1:0]] <= push_wide0;
      end
      if (push_count == 2'd2) begin
        queue_wide[INDEX'(tail[INDEX-1:0] + 1'b1)] <= push_wide1;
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
  request_t   candidate0;
  request_t   candidate1;
  logic       wide0;
  logic       wide1;
  logic       available0;
  logic       available1;
  logic       issue0;
  logic       issue1;
  logic       bank0;
  logic       bank1;
  logic [POINTER-1:0] issue_plus;

  assign issue_plus = issue + 1'b1;
  assign candidate0 = queue[issue[INDEX-1:0]];
  assign candidate1 = queue[issue_plus[INDEX-1:0]];
  assign wide0      = queue_wide[issue[INDEX-1:0]];
  assign wide1      = queue_wide[issue_plus[INDEX-1:0]];
  assign available0 = issue != tail;
  assign available1 = available0 && issue_plus != tail;
  assign bank0      = queue_bank[issue[INDEX-1:0]];
  assign bank1      = queue_bank[issue_plus[INDEX-1:0]];
  // A flush kills this cycle's issue in the pipeline registers below,
  // not at the read ports, to keep the count loop off the macro inputs.
  // The cycle after a flush issues nothing, so that the spill marks of
  // the flushing request reach the queue first.
  assign issue0     = available0 && !flushed;
  assign issue1     = issue0 && available1 && !wide0 && !wide1 && bank0 != bank1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushed <= 1'b0;
    end else begin
      flushed <= flush;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue <= '0;
    end else if (flush) begin
      issue <= head_next;
    end else begin
      issue <= issue + POINTER'(issue0) + POINTER'(issue1);
    end
  end

  // Read words: a wide request reads its primary and second sets
  logic [1:0]      read_active;
  logic [1:0][5:0] read_word;
  logic [1:0]      read_owner;
  logic [1:0]      read_second;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      read_active[k] = 1'b0;
      read_word[k]   = '0;
      read_owner[k]  = 1'b0;
      read_second[k] = 1'b0;
      if (issue0 && bank0 == 1'(k)) begin
        read_active[k] = 1'b1;
        read_word[k]   = hash_word(candidate0.group);
      end else if (issue0 && wide0) begin
        read_active[k] = 1'b1;
        read_word[k]   = second_word(candidate0.group);
        read_second[k] = 1'b1;
      end else if (issue1 && bank1 == 1'(k)) begin
        read_active[k] = 1'b1;
        read_word[k]   = hash_word(candidate1.group);
        read_owner[k]  = 1'b1;
      end
    end
  end

  assign bank_ren   = read_active;
  assign bank_raddr = {read_word[1], read_word[0]};

  // ------------------------------------------------------------
  // Pipeline: issue, macro read, merge, count
  // ------------------------------------------------------------
  typedef struct packed {
    logic [1:0]      valid;
    request_t [1:0]  request;
    logic [1:0][5:0] second_word;
    logic            wide;
    logic [1:0]      bank;
    logic [1:0]      active;
    logic [1:0][5:0] word;
    logic [1:0]      owner;
    logic [1:0]      second;
  } stage_t;

  stage_t          read_stage;
  stage_t          merge_stage;
  stage_t          count_stage;
  logic [1:0][1:0] merge_valid_bits;
  logic [1:0][1:0] merge_second_bits;

  // Valid bits reach the flops two cycles after their count. They are
  // read here and completed with the two counts since at the merge.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      merge_valid_bits  <= '0;
      merge_second_bits <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        merge_valid_bits[k]  <= valid[k][read_stage.word[k]];
        merge_second_bits[k] <= valid[!read_stage.bank[k]][read_stage.second_word[k]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_stage  <= '0;
      merge_stage <= '0;
    end else begin
      read_stage.valid   <= {issue1, issue0};
      read_stage.request <= {candidate1, candidate0};
      read_stage.second_word <= {second_word(candidate1.group), second_word(candidate0.group)};
      read_stage.wide    <= wide0;
      read_stage.bank    <= {bank1, bank0};
      read_stage.active  <= read_active;
      read_stage.word    <= read_word;
      read_stage.owner   <= read_owner;
      read_stage.second  <= read_second;
      merge_stage        <= read_stage;
    end
  end

  // ------------------------------------------------------------
  // Merge: macro data with the two counts not yet in the macro
  // ------------------------------------------------------------
  history_t [1:0] history1;
  history_t [1:0] history2;

  way_t [1:0][1:0] merged;
  logic [1:0][1:0] merged_valid;
  logic [1:0]      forward;
  logic [1:0]      forward_same;
  logic [1:0][1:0] second_valid;
  logic [1:0]      second_forward;
  logic            overflow_hit;
  logic [4:0]      overflow_hit_index;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 2; j++) begin
        merged[k][j] = way_t'(bank_rdata[64*k+32*j +: 32]);
        if (history2[k].valid && history2[k].word == merge_stage.word[k] && history2[k].mask[j]) begin
          merged[k][j] = history2[k].value;
        end
        if (history1[k].valid && history1[k].word == merge_stage.word[k] && history1[k].mask[j]) begin
          merged[k][j] = history1[k].value;
        end
      end
      merged_valid[k] = merge_valid_bits[k]
                      | (history2[k].valid && history2[k].word == merge_stage.word[k] ? history2[k].mask : 2'b00)
                      | (history1[k].valid && history1[k].word == merge_stage.word[k] ? history1[k].mask : 2'b00);
      forward[k]      = merge_stage.active[k] && count_stage.active[k]
                     && count_stage.word[k] == merge_stage.word[k];
      // A count written on bank k holds the tag and second-set bit of the
      // request that owns the bank, so its match is known a cycle early
      forward_same[k] = merge_stage.request[merge_stage.owner[k]].group[15:8]
                        == count_stage.request[count_stage.owner[k]].group[15:8]
                     && merge_stage.second[k] == count_stage.second[k];
    end
  end

  // Second set of a narrow request, where a new group spills
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      logic       other_bank;
      logic [5:0] other_word;
      other_bank        = !merge_stage.bank[q];
      other_word        = merge_stage.second_word[q];
      second_valid[q]   = merge_second_bits[q]
                        | (history2[other_bank].valid && history2[other_bank].word == other_word
                           ? history2[other_bank].mask : 2'b00)
                        | (history1[other_bank].valid && history1[other_bank].word == other_word
                           ? history1[other_bank].mask : 2'b00);
      second_forward[q] = count_stage.active[other_bank] && count_stage.word[other_bank] == other_word;
    end
  end

  // Overflow store match of a wide request, a stage early. Group IDs in
  // the store are unique, so the entry number is an OR of the matches.
  // An overflow insert in between flushes this request.
  logic       read_overflow_hit;
  logic [4:0] read_overflow_index;

  always_comb begin
    read_overflow_hit   = 1'b0;
    read_overflow_index = '0;
    for (int e = 0; e < 32; e++) begin
      if (overflow_valid[e] && overflow_group[16*e +: 16] == read_stage.request[0].group) begin
        read_overflow_hit   = 1'b1;
        read_overflow_index = read_overflow_index | 5'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      overflow_hit       <= 1'b0;
      overflow_hit_index <= '0;
    end else begin
      overflow_hit       <= read_overflow_hit && read_stage.wide;
      overflow_hit_index <= read_overflow_index;
    end
  end

  way_t [1:0][1:0] count_data;
  logic [1:0][1:0] count_valid;
  logic [1:0]      count_forward;
  logic [1:0]      count_forward_same;
  logic [1:0][1:0] count_second_valid;
  logic [1:0]      count_second_forward;
  logic            count_overflow_hit;
  logic [4:0]      count_overflow_index;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count_stage          <= '0;
      count_data           <= '0;
      count_valid          <= '0;
      count_forward        <= '0;
      count_forward_same   <= '0;
      count_second_valid   <= '0;
      count_second_forward <= '0;
      count_overflow_hit   <= 1'b0;
      count_overflow_index <= '0;
    end else begin
      count_stage          <= merge_stage;
      count_data           <= merged;
      count_valid          <= merged_valid;
      count_forward        <= forward;
      count_forward_same   <= forward_same;
      count_second_valid   <= second_valid;
      count_second_forward <= second_forward;
      count_overflow_hit   <= overflow_hit;
      count_overflow_index <= overflow_hit_index;
    end
  end

  // ------------------------------------------------------------
  // Count: one compare and one select after the registers
  // ------------------------------------------------------------
  // The count of the previous cycle is forwarded here. Both the merged
  // and the forwarded way are incremented beside the compare, and the
  // forwarded way's match comes from a register, so that the loop
  // through history1 is two selects.
  way_t [1:0][1:0] way;
  way_t [1:0][1:0] way_next;
  logic [1:0][1:0] way_used;
  logic [1:0][1:0] way_match;
  logic [1:0]      bank_hit;
  logic [1:0]      bank_hit_way;
  logic [1:0]      bank_full;
  logic [1:0]      bank_free_way;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [7:0] owner_tag;
      logic       owner_add0;
      logic       owner_add1;
      logic       owner_continue;
      owner_tag      = count_stage.request[count_stage.owner[k]].group[15:8];
      owner_add0     = count_stage.request[count_stage.owner[k]].add0;
      owner_add1     = count_stage.request[count_stage.owner[k]].add1;
      owner_continue = count_stage.request[count_stage.owner[k]].carry_on;
      for (int j = 0; j < 2; j++) begin
        logic forward_way;
        way_t merged_next;
        way_t forward_next;
        forward_way  = count_forward[k] && history1[k].valid && history1[k].mask[j];
        merged_next  = increment(count_data[k][j], owner_add0, owner_add1, owner_continue);
        forward_next = increment(history1[k].value, owner_add0, owner_add1, owner_continue);
        way[k][j]       = forward_way ? history1[k].value : count_data[k][j];
        way_next[k][j]  = forward_way ? forward_next : merged_next;
        way_used[k][j]  = count_valid[k][j] || forward_way;
        way_match[k][j] = forward_way ? count_forward_same[k]
                                      : count_valid[k][j] && count_data[k][j].tag == owner_tag
                                        && count_data[k][j].second == count_stage.second[k];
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
  request_t [1:0]  request;
  logic [1:0]      present;
  logic [1:0]      own;
  logic [1:0]      hit;
  logic [1:0]      insert;
  logic [1:0]      spill;
  logic [1:0][1:0] spill_valid;
  logic [1:0]      spill_free;
  logic [1:0]      spill_way;
  logic            overflow_spill;
  logic [1:0]      lose;
  logic            overflow_older;
  logic [6:0]      order_gap;

  assign request        = count_stage.request;
  assign overflow_spill = !spill_free[0] && !overflow_full;
  assign present = count_stage.valid;

  // Another pair holds an older request: overflow entries are given
  // strictly in arrival order, so this request waits for it.
  assign order_gap   = request[0].order - other_order;
  assign overflow_older = other_valid && order_gap != '0 && !order_gap[6];

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      own[q]         = count_stage.bank[q];
      hit[q]         = bank_hit[own[q]];
      insert[q]      = !bank_hit[own[q]] && !bank_full[own[q]];
      spill[q]       = !bank_hit[own[q]] && bank_full[own[q]];
      spill_valid[q] = count_second_valid[q]
                     | (count_second_forward[q] && history1[!own[q]].valid ? history1[!own[q]].mask : 2'b00);
      spill_free[q]  = !(&spill_valid[q]);
      spill_way[q]   = spill_valid[q][0];
      lose[q]        = !spill_free[q] && overflow_full;
    end
  end

  // Wide request (slot 0 only): primary, second set or overflow store
  logic wide_request;
  logic wide_lookup;
  logic wide_primary;
  logic wide_second;
  logic wide_new;
  logic wide_insert;
  logic wide_overflow;
  logic wide_lose;
  logic primary_bank;
  logic other_bank;

  assign wide_request  = present[0] && count_stage.wide;
  assign wide_lookup   = wide_request && request[0].lookup;
  assign primary_bank  = count_stage.bank[0];
  assign other_bank    = !primary_bank;
  assign wide_primary  = bank_hit[primary_bank];
  assign wide_second   = !wide_primary && bank_hit[other_bank];
  assign wide_new      = !bank_hit[primary_bank] && !bank_hit[other_bank] && !count_overflow_hit;
  assign wide_insert   = wide_new && !bank_full[other_bank];
  assign wide_overflow = wide_new && bank_full[other_bank] && !overflow_full;
  assign wide_lose     = wide_new && bank_full[other_bank] && overflow_full;

  // ------------------------------------------------------------
  // Done, replay and flush
  // ------------------------------------------------------------
  // A narrow request of a new group that finds its primary set full
  // spills. The spill writes the other bank of the pair and marks the
  // set, so every younger request in the pipeline is issued again.
  // A spill of the younger slot beside an older one, and an overflow
  // entry while another pair holds an older request, are issued again
  // themselves.
  logic narrow0_spill;
  logic narrow1_spill;
  logic replay0;
  logic replay1;
  logic flush_after0;
  logic done0;
  logic done1;

  assign narrow0_spill = present[0] && !count_stage.wide && spill[0];
  assign narrow1_spill = present[1] && spill[1];

  assign replay0 = (narrow0_spill && overflow_spill && overflow_older)
                || (wide_request && !request[0].lookup && wide_overflow && overflow_older);
  assign replay1 = narrow1_spill && !lose[1];

  assign done0        = present[0] && !replay0;
  assign flush_after0 = done0 && ((narrow0_spill && !lose[0]) || (wide_request && !request[0].lookup && wide_overflow));
  assign done1        = present[1] && done0 && !flush_after0 && !replay1;

  assign flush      = replay0 || flush_after0 || (present[1] && done0 && !flush_after0 && replay1);
  assign done_count = 2'(done0) + 2'(done1);

  // ------------------------------------------------------------
  // Writes
  // ------------------------------------------------------------
  logic [1:0]       write;
  logic [1:0][5:0]  write_word;
  logic [1:0][1:0]  write_mask;
  way_t [1:0]       write_value;
  logic [1:0]       write_insert;
  logic [1:0]       take;
  logic [1:0][5:0]  take_word;
  logic [1:0][1:0]  take_mask;

  always_comb begin
    write        = '0;
    write_word   = count_stage.word;
    write_mask   = '0;
    write_value  = '0;
    write_insert = '0;
    take         = '0;
    take_word    = count_stage.word;
    take_mask    = '0;

    for (int q = 0; q < 2; q++) begin
      logic qdone;
      qdone = q == 0 ? done0 : done1;
      if (qdone && !(q == 0 && count_stage.wide)) begin
        if (hit[q]) begin
          write[own[q]]       = 1'b1;
          write_mask[own[q]]  = bank_hit_way[own[q]] ? 2'b10 : 2'b01;
          write_value[own[q]] = way_next[own[q]][bank_hit_way[own[q]]];
        end else if (insert[q]) begin
          write[own[q]]        = 1'b1;
          write_insert[own[q]] = 1'b1;
          write_mask[own[q]]   = bank_free_way[own[q]] ? 2'b10 : 2'b01;
          write_value[own[q]]  = new_way(request[q].group[15:8], request[q].add0, request[q].add1, request[q].carry_on, 1'b0);
        end else if (spill_free[q]) begin
          write[!own[q]]        = 1'b1;
          write_insert[!own[q]] = 1'b1;
          write_word[!own[q]]   = count_stage.second_word[q];
          write_mask[!own[q]]   = spill_way[q] ? 2'b10 : 2'b01;
          write_value[!own[q]]  = new_way(request[q].group[15:8], request[q].add0, request[q].add1, request[q].carry_on, 1'b1);
        end
      end
    end

    if (done0 && count_stage.wide) begin
      if (wide_lookup) begin
        if (wide_primary) begin
          take[primary_bank]      = 1'b1;
          take_mask[primary_bank] = bank_hit_way[primary_bank] ? 2'b10 : 2'b01;
        end else if (wide_second) begin
          take[other_bank]      = 1'b1;
          take_mask[other_bank] = bank_hit_way[other_bank] ? 2'b10 : 2'b01;
        end
      end else if (wide_primary) begin
        write[primary_bank]       = 1'b1;
        write_mask[primary_bank]  = bank_hit_way[primary_bank] ? 2'b10 : 2'b01;
        write_value[primary_bank] = way_next[primary_bank][bank_hit_way[primary_bank]];
      end else if (wide_second) begin
        write[other_bank]       = 1'b1;
        write_mask[other_bank]  = bank_hit_way[other_bank] ? 2'b10 : 2'b01;
        write_value[other_bank] = way_next[other_bank][bank_hit_way[other_bank]];
      end else if (wide_insert) begin
        write[other_bank]        = 1'b1;
        write_insert[other_bank] = 1'b1;
        write_mask[other_bank]   = bank_free_way[other_bank] ? 2'b10 : 2'b01;
        write_value[other_bank]  = new_way(request[0].group[15:8], request[0].add0, request[0].add1, request[0].carry_on, 1'b1);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      bank_wen[k]                = write[k];
      bank_waddr[6*k +: 6]       = write_word[k];
      bank_wdata[64*k +: 64]     = {write_value[k], write_value[k]};
      bank_wmask[64*k +: 64]     = {{32{write_mask[k][1]}}, {32{write_mask[k][0]}}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history1 <= '0;
      history2 <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        history1[k].valid <= write[k];
        history1[k].word  <= write_word[k];
        history1[k].mask  <= write_mask[k];
        history1[k].value <= write_value[k];
      end
      history2 <= history1;
    end
  end

  // ------------------------------------------------------------
  // Valid bits, spill marks and entry counts
  // ------------------------------------------------------------
  assign spill_set_valid = (done0 && narrow0_spill) || (done1 && narrow1_spill);
  assign spill_set       = done0 && narrow0_spill ? {own[0], count_stage.word[own[0]]}
                                                  : {own[1], count_stage.word[own[1]]};

  // Inserts, takes and spill marks are applied a cycle after the count
  logic [1:0]      mark_insert;
  logic [1:0]      mark_take;
  logic [1:0][5:0] mark_word;
  logic [1:0][1:0] mark_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_insert  <= '0;
      mark_take    <= '0;
      mark_word    <= '0;
      mark_mask    <= '0;
      spill_mark   <= 1'b0;
      spill_marked <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        mark_insert[k] <= write_insert[k];
        mark_take[k]   <= take[k];
        mark_word[k]   <= take[k] ? take_word[k] : write_word[k];
        mark_mask[k]   <= take[k] ? take_mask[k] : write_mask[k];
      end
      spill_mark   <= spill_set_valid;
      spill_marked <= spill_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || batch_start) begin
      valid   <= '0;
      spilled <= '0;
      entries <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (mark_insert[k]) begin
          valid[k][mark_word[k]] <= valid[k][mark_word[k]] | mark_mask[k];
          entries[k]             <= entries[k] + 8'd1;
        end
        if (mark_take[k]) begin
          valid[k][mark_word[k]] <= valid[k][mark_word[k]] & ~mark_mask[k];
          entries[k]             <= entries[k] - 8'd1;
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
  logic [10:0] overflow_old_count0;
  logic [10:0] overflow_old_count1;
  logic        overflow_old_continue;
  logic        overflow_insert0;

  assign overflow_old_count0   = overflow_count0[11*count_overflow_index +: 11];
  assign overflow_old_count1   = overflow_count1[11*count_overflow_index +: 11];
  assign overflow_old_continue = overflow_continue[count_overflow_index];

  // Slot 1 never takes an overflow entry: it is issued again instead
  assign overflow_insert0 = done0 && ((narrow0_spill && overflow_spill)
                                   || (count_stage.wide && !request[0].lookup && wide_overflow));

  // The store puts an insert at its first free entry. An update and a
  // take name the entry that matched.
  assign overflow_insert = overflow_insert0;
  assign overflow_update = done0 && count_stage.wide && count_overflow_hit && !wide_primary && !wide_second
                        && !request[0].lookup;
  assign overflow_take   = done0 && count_stage.wide && count_overflow_hit && !wide_primary && !wide_second
                        && request[0].lookup;
  assign overflow_index  = count_overflow_index;

  always_comb begin
    if (count_overflow_hit) begin
      overflow_entry = {overflow_old_continue | request[0].carry_on,
                        saturate(overflow_old_count1, request[0].add1),
                        saturate(overflow_old_count0, request[0].add0),
                        request[0].group};
    end else begin
      overflow_entry = {request[0].carry_on, 11'(request[0].add1), 11'(request[0].add0), request[0].group};
    end
  end

  // ------------------------------------------------------------
  // Results
  // ------------------------------------------------------------
  logic [1:0] lose_done;
  logic [1:0] slot_updated;
  way_t [1:0] slot_value;
  logic [1:0] slot_old_continue;

  assign lose_done[0] = done0 && !request[0].lookup
                     && ((narrow0_spill && lose[0]) || (count_stage.wide && wide_lose));
  assign lose_done[1] = done1 && narrow1_spill && lose[1];

  // Counts after each request, for the list summary. Slot 1 only
  // counts in its own primary set.
  always_comb begin
    logic target0;
    target0 = own[0];
    if (count_stage.wide) begin
      target0 = wide_primary ? primary_bank : other_bank;
    end else if (!hit[0] && !insert[0]) begin
      target0 = !own[0];
    end
    slot_updated[0]      = done0 && !request[0].lookup && !lose_done[0];
    slot_value[0]        = overflow_insert || overflow_update ? way_t'({1'b0, overflow_entry[38:16], 8'h00})
                                                              : write_value[target0];
    slot_old_continue[0] = overflow_insert || overflow_update ? overflow_update && overflow_old_continue
                                                              : (!write_insert[target0]
                                                                 && way[target0][write_mask[target0][1]].carry_on);
    slot_updated[1]      = done1 && !lose_done[1];
    slot_value[1]        = write_value[own[1]];
    slot_old_continue[1] = !write_insert[own[1]] && way[own[1]][write_mask[own[1]][1]].carry_on;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost            <= 1'b0;
      lost_rows       <= '0;
      update_valid    <= '0;
      update_count0   <= '0;
      update_count1   <= '0;
      update_continue <= '0;
    end else begin
      lost          <= |lose_done;
      lost_rows     <= (lose_done[0] ? 3'(request[0].add0) + 3'(request[0].add1) : 3'd0)
                     + (lose_done[1] ? 3'(request[1].add0) + 3'(request[1].add1) : 3'd0);
      update_valid  <= slot_updated;
      update_count0 <= {slot_value[1].count0, slot_value[0].count0};
      update_count1 <= {slot_value[1].count1, slot_value[0].count1};
      for (int q = 0; q < 2; q++) begin
        update_continue[q] <= slot_updated[q] && slot_value[q].carry_on && !slot_old_continue[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_done     <= 1'b0;
      lookup_found    <= 1'b0;
      lookup_count0   <= '0;
      lookup_count1   <= '0;
      lookup_continue <= 1'b0;
    end else begin
      lookup_done     <= done0 && wide_lookup;
      lookup_found    <= wide_primary || wide_second || count_overflow_hit;
      lookup_count0   <= '0;
      lookup_count1   <= '0;
      lookup_continue <= 1'b0;
      if (wide_primary) begin
        lookup_count0   <= way[primary_bank][bank_hit_way[primary_bank]].count0;
        lookup_count1   <= way[primary_bank][bank_hit_way[primary_bank]].count1;
        lookup_continue <= way[primary_bank][bank_hit_way[primary_bank]].carry_on;
      end else if (wide_second) begin
        lookup_count0   <= way[other_bank][bank_hit_way[other_bank]].count0;
        lookup_count1   <= way[other_bank][bank_hit_way[other_bank]].count1;
        lookup_continue <= way[other_bank][bank_hit_way[other_bank]].carry_on;
      end else if (count_overflow_hit) begin
        lookup_count0   <= overflow_old_count0;
        lookup_count1   <= overflow_old_count1;
        lookup_continue <= overflow_old_continue;
      end
    end
  end

endmodule
