// ==============================================================
// counter_slot.sv
// Count pipeline of one beat slot and its bank pair
// ==============================================================

module counter_slot #(
  parameter int SLOT    = 0,
  parameter int ENTRIES = 48,
  parameter int INDEX   = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  batch_start,

  // Request at issue
  input  logic                  issue_valid,
  input  logic [1:0]            issue_kind,
  input  logic [15:0]           issue_group,
  input  logic [5:0]            issue_bucket,
  input  logic                  issue_continue,
  input  logic [INDEX-1:0]      issue_entry,
  input  logic                  issue_pair,
  output logic                  slot_busy,

  // Bank pair, macro 0 in the low half
  output logic [1:0]            bank_ren,
  output logic [5:0]            bank_raddr,
  input  logic [127:0]          bank_rdata,
  output logic [1:0]            bank_wen,
  output logic [5:0]            bank_waddr,
  output logic [63:0]           bank_wdata,
  output logic [63:0]           bank_wmask,

  // Overflow store
  input  logic [ENTRIES-1:0]    overflow_valid,
  input  logic [16*ENTRIES-1:0] overflow_group,
  input  logic [23*ENTRIES-1:0] overflow_counts,
  input  logic [INDEX:0]        overflow_used,
  input  logic                  alloc_before,
  output logic                  entry_write,
  output logic [INDEX-1:0]      entry_index,
  output logic [10:0]           entry_value,
  output logic                  entry_alloc,
  output logic [15:0]           entry_group,
  output logic                  entry_continue,
  output logic                  entry_take,

  // The other slot, for entries made one cycle or one slot earlier
  output logic                  count_row,
  output logic [15:0]           count_group,
  output logic                  alloc_now,
  output logic [INDEX-1:0]      alloc_index,
  output logic                  last_alloc,
  output logic [INDEX-1:0]      last_alloc_index,
  input  logic                  other_count_row,
  input  logic [15:0]           other_count_group,
  input  logic                  other_alloc_now,
  input  logic [INDEX-1:0]      other_alloc_index,
  input  logic                  other_last_alloc,
  input  logic [INDEX-1:0]      other_last_alloc_index,
  input  logic                  other_lookup_way,

  // Outcome of the count stage
  output logic                  lost,
  output logic                  lookup_answer,
  output logic                  lookup_way,
  output logic [10:0]           lookup_count,
  output logic                  lookup_carry_on,
  output logic                  lookup_entry,
  output logic [22:0]           lookup_entry_counts,

  // Walk data at the merge stage, and valid bits of any bucket
  output logic                  merge_walk,
  output logic [5:0]            merge_valid_bits,
  output logic [5:0]            merge_continue_bits,
  input  logic [5:0]            peek_bucket,
  output logic [5:0]            peek_valid_bits
);

  localparam logic [1:0] KIND_ROW     = 2'd0;
  localparam logic [1:0] KIND_MIGRATE = 2'd1;
  localparam logic [1:0] KIND_LOOKUP  = 2'd2;
  localparam logic [1:0] KIND_WALK    = 2'd3;

  localparam logic [10:0] COUNT_LIMIT = 11'd2047;

  typedef struct packed {
    logic [10:0] count;
    logic [9:0]  tag;
  } way_t;

  typedef struct packed {
    logic [1:0]       kind;
    logic [15:0]      group;
    logic [5:0]       bucket;
    logic [9:0]       tag;
    logic             carry_on;
    logic [INDEX-1:0] entry;
    logic             pair;
  } request_t;

  typedef struct packed {
    logic [5:0] bucket;
    logic [5:0] position;
    way_t       value;
  } history_t;

  function automatic logic [10:0] saturate(input logic [10:0] count);
    saturate = count == COUNT_LIMIT ? count : count + 11'd1;
  endfunction

  // ------------------------------------------------------------
  // Issue
  // ------------------------------------------------------------
  // Tag g[15:6] and bucket g[5:0] ^ F(tag)
  request_t   issue;
  logic [5:0] issue_tag_value;

  tag_function u_tag_function (
    .tag   (issue_group[15:6]),
    .value (issue_tag_value)
  );

  always_comb begin
    issue.kind     = issue_kind;
    issue.group    = issue_group;
    issue.bucket   = issue_group[5:0] ^ issue_tag_value;
    issue.tag      = issue_group[15:6];
    issue.carry_on = issue_continue;
    issue.entry    = issue_entry;
    issue.pair     = issue_pair;
    if (issue_kind == KIND_WALK) begin
      issue.bucket = issue_bucket;
    end
  end

  assign bank_ren   = {2{issue_valid}};
  assign bank_raddr = issue.bucket;

  logic     read_valid;
  logic     merge_valid;
  logic     count_valid;
  request_t read_request;
  request_t merge_request;
  request_t count_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      merge_valid <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      read_valid  <= issue_valid;
      merge_valid <= read_valid;
      count_valid <= merge_valid && merge_request.kind != KIND_WALK;
    end
  end

  always_ff @(posedge clk) begin
    read_request  <= issue;
    merge_request <= read_request;
    count_request <= merge_request;
  end

  assign slot_busy = read_valid || merge_valid || count_valid;

  // ------------------------------------------------------------
  // Valid and continue bits of the ways
  // ------------------------------------------------------------
  // Position p is way p % 3 of macro p / 3
  logic [63:0][5:0] way_valid;
  logic [63:0][5:0] way_continue;
  logic             valid_write;
  logic             valid_value;
  logic [5:0]       valid_position;
  logic             continue_write;
  logic             continue_value;
  logic [5:0]       continue_position;

  always_ff @(posedge clk) begin
    if (!rst_n || batch_start) begin
      way_valid <= '0;
    end else if (valid_write) begin
      for (int p = 0; p < 6; p++) begin
        if (valid_position[p]) begin
          way_valid[count_request.bucket][p] <= valid_value;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (continue_write) begin
      for (int p = 0; p < 6; p++) begin
        if (continue_position[p]) begin
          way_continue[count_request.bucket][p] <= continue_value;
        end
      end
    end
  end

  assign peek_valid_bits = way_valid[peek_bucket];

  // ------------------------------------------------------------
  // Merge: macro data, in-flight writes, overflow match
  // ------------------------------------------------------------
  // The macro data misses the writes of the two cycles before, which
  // the history holds. The write of the cycle before is forwarded at the
  // count stage instead, from a match decided here.
  logic     history1_valid;
  logic     history2_valid;
  history_t history1;
  history_t history2;

  way_t [5:0] merged;
  logic [5:0] merged_valid;
  logic [5:0] merged_continue;
  logic [5:0] merged_match;
  logic       merged_hit;
  logic [10:0] merged_count;
  logic       merged_carry_on;

  assign merged_valid    = way_valid[merge_request.bucket];
  assign merged_continue = way_continue[merge_request.bucket];

  always_comb begin
    merged_count    = '0;
    merged_carry_on = 1'b0;
    for (int p = 0; p < 6; p++) begin
      merged[p] = way_t'(bank_rdata[64*(p/3) + 21*(p%3) +: 21]);
      if (history2_valid && history2.position[p] && history2.bucket == merge_request.bucket) begin
        merged[p] = history2.value;
      end
      if (history1_valid && history1.position[p] && history1.bucket == merge_request.bucket) begin
        merged[p] = history1.value;
      end
      merged_match[p] = merged_valid[p] && merged[p].tag == merge_request.tag;
      merged_count    = merged_count | (merged_match[p] ? merged[p].count : 11'd0);
      merged_carry_on = merged_carry_on | (merged_match[p] && merged_continue[p]);
    end
    merged_hit = |merged_match;
  end

  assign merge_walk          = merge_valid && merge_request.kind == KIND_WALK;
  assign merge_valid_bits    = merged_valid;
  assign merge_continue_bits = merged_continue;

  // Group IDs in the store are unique, so the entry number and counts
  // are an OR over the matches
  logic             store_hit;
  logic [INDEX-1:0] store_index;
  logic [22:0]      store_counts;

  always_comb begin
    store_hit    = 1'b0;
    store_index  = '0;
    store_counts = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (overflow_valid[e] && overflow_group[16*e +: 16] == merge_request.group) begin
        store_hit    = 1'b1;
        store_index  = store_index | INDEX'(e);
        store_counts = store_counts | overflow_counts[23*e +: 23];
      end
    end
  end

  // Rows counted one cycle earlier, by this slot or the other
  logic forward_same;
  logic forward_bucket;
  logic forward_other;

  assign forward_same   = count_row && merge_request.kind == KIND_ROW && count_request.group == merge_request.group;
  assign forward_bucket = count_row && merge_request.kind == KIND_ROW && count_request.bucket == merge_request.bucket;
  assign forward_other  = other_count_row && merge_request.kind == KIND_ROW && other_count_group == merge_request.group;

  logic             way_hit;
  logic [5:0]       way_match;
  logic [10:0]      way_count;
  logic             way_carry_on;
  logic [5:0]       way_valid_read;
  logic             entry_hit;
  logic [INDEX-1:0] entry_found;
  logic [22:0]      entry_counts;
  logic             same_forward;
  logic             bucket_forward;
  logic             other_forward;

  always_ff @(posedge clk) begin
    way_hit          <= merged_hit;
    way_match        <= merged_match;
    way_count        <= merged_count;
    way_carry_on     <= merged_carry_on;
    way_valid_read   <= merged_valid;
    entry_hit        <= store_hit;
    entry_found      <= store_index;
    entry_counts     <= store_counts;
    same_forward     <= forward_same;
    bucket_forward   <= forward_bucket;
    other_forward    <= forward_other;
  end

  // ------------------------------------------------------------
  // Count
  // ------------------------------------------------------------
  // The row before in this slot is forwarded from its outcome. Both
  // candidate counts are incremented side by side ahead of the select.
  logic             previous_way;
  logic [5:0]       previous_position;
  logic [10:0]      previous_count;
  logic             previous_new;
  logic             previous_entry;
  logic [INDEX-1:0] previous_index;
  logic [10:0]      previous_entry_count;

  logic             row;
  logic             hit;
  logic [5:0]       hit_position;
  logic [10:0]      hit_count;
  logic [5:0]       valid_now;
  logic [5:0]       free_position;
  logic             free;
  logic             found;
  logic [INDEX-1:0] found_index;
  logic [10:0]      found_count;
  logic [INDEX:0]   next_index;
  logic             store_full;
  logic             count_way;
  logic             count_entry;
  logic             new_way;
  logic             new_entry;

  assign row = count_valid && count_request.kind == KIND_ROW;

  always_comb begin
    hit          = same_forward ? previous_way : way_hit;
    hit_position = same_forward ? previous_position : way_match;
    hit_count    = same_forward ? saturate(previous_count) : saturate(way_count);
  end

  // First free way of the primary macro t[0], way 0 first, else of the other
  always_comb begin
    logic       primary;
    logic [5:0] ordered;
    logic [5:0] first;
    logic       taken;
    valid_now = way_valid_read | (bucket_forward && previous_new ? previous_position : 6'b0);
    primary   = count_request.tag[0];
    ordered   = primary ? {valid_now[2:0], valid_now[5:3]} : valid_now;
    taken     = 1'b0;
    for (int p = 0; p < 6; p++) begin
      first[p] = !ordered[p] && !taken;
      taken    = taken || !ordered[p];
    end
    free          = taken;
    free_position = primary ? {first[2:0], first[5:3]} : first;
  end

  // Entry of the group: this slot's own from the row before, one made by
  // the other slot in the cycle before or by slot 0 in this beat, or one
  // found in the store
  always_comb begin
    found       = 1'b1;
    found_index = entry_found;
    found_count = saturate(entry_counts[11*SLOT +: 11]);
    if (same_forward && previous_entry) begin
      found_index = previous_index;
      found_count = saturate(previous_entry_count);
    end else if (other_forward && other_last_alloc) begin
      found_index = other_last_alloc_index;
      found_count = 11'd1;
    end else if (SLOT == 1 && count_request.pair && other_alloc_now) begin
      found_index = other_alloc_index;
      found_count = 11'd1;
    end else if (!entry_hit) begin
      found = 1'b0;
    end
  end

  assign next_index = overflow_used + (INDEX+1)'(alloc_before);
  assign store_full = next_index >= (INDEX+1)'(ENTRIES);

  assign count_way   = row && hit;
  assign count_entry = row && !hit && found;
  assign new_way     = row && !hit && !found && free;
  assign new_entry   = row && !hit && !found && !free && !store_full;
  assign lost        = row && !hit && !found && !free && store_full;

  // ------------------------------------------------------------
  // Lookups and moves
  // ------------------------------------------------------------
  // A lookup settles the way that heads the group's entry: the slot-0
  // way, else the slot-1 way. A move puts the way's count and continue
  // bit into the entry that the other slot made.
  logic lookup;
  logic migrate;
  logic settle_way;

  assign lookup     = count_valid && count_request.kind == KIND_LOOKUP;
  assign migrate    = count_valid && count_request.kind == KIND_MIGRATE;
  assign settle_way = lookup && way_hit && (SLOT == 0 || !other_lookup_way);

  // ------------------------------------------------------------
  // Writes
  // ------------------------------------------------------------
  logic [5:0] write_position;
  way_t       write_value;
  logic       macro_write;

  assign macro_write    = count_way || new_way || settle_way;
  assign write_position = settle_way ? way_match : count_way ? hit_position : free_position;

  always_comb begin
    write_value.tag   = count_request.tag;
    write_value.count = count_way ? hit_count : 11'd1;
    if (settle_way) begin
      write_value.count = '0;
    end
  end

  always_comb begin
    bank_wen   = {|write_position[5:3], |write_position[2:0]} & {2{macro_write}};
    bank_waddr = count_request.bucket;
    bank_wdata = {1'b0, write_value, write_value, write_value};
    bank_wmask = 64'h8000_0000_0000_0000;
    for (int w = 0; w < 3; w++) begin
      if (write_position[w] || write_position[3 + w]) begin
        bank_wmask[21*w +: 21] = '1;
      end
    end
  end

  always_comb begin
    valid_write       = new_way || (migrate && way_hit);
    valid_value       = new_way;
    valid_position    = new_way ? free_position : way_match;
    continue_write    = new_way || (count_way && count_request.carry_on);
    continue_value    = count_request.carry_on;
    continue_position = write_position;
  end

  always_comb begin
    entry_write    = count_entry || new_entry || (migrate && way_hit);
    entry_alloc    = new_entry;
    entry_group    = count_request.group;
    entry_take     = lookup && entry_hit;
    entry_index    = found_index;
    entry_value    = found_count;
    entry_continue = count_request.carry_on;
    if (new_entry) begin
      entry_index = next_index[INDEX-1:0];
      entry_value = 11'd1;
    end
    if (migrate) begin
      entry_index    = count_request.entry;
      entry_value    = way_count;
      entry_continue = way_carry_on;
    end
    if (lookup) begin
      entry_index = entry_found;
    end
  end

  assign count_row   = row;
  assign count_group = count_request.group;
  assign alloc_now   = new_entry;
  assign alloc_index = next_index[INDEX-1:0];

  // ------------------------------------------------------------
  // History and outcome of the row before
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history1_valid <= 1'b0;
      history2_valid <= 1'b0;
    end else begin
      history1_valid <= macro_write;
      history2_valid <= history1_valid;
    end
  end

  always_ff @(posedge clk) begin
    history1 <= '{count_request.bucket, write_position, write_value};
    history2 <= history1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_alloc <= 1'b0;
    end else begin
      last_alloc <= new_entry;
    end
  end

  always_ff @(posedge clk) begin
    previous_way         <= macro_write;
    previous_position    <= write_position;
    previous_count       <= write_value.count;
    previous_new         <= new_way;
    previous_entry       <= count_entry || new_entry;
    previous_index       <= entry_index;
    previous_entry_count <= entry_value;
    last_alloc_index     <= next_index[INDEX-1:0];
  end

  // ------------------------------------------------------------
  // Outcome
  // ------------------------------------------------------------
  assign lookup_answer       = lookup;
  assign lookup_way          = way_hit;
  assign lookup_count        = way_count;
  assign lookup_carry_on     = way_carry_on;
  assign lookup_entry        = entry_hit;
  assign lookup_entry_counts = entry_counts;

endmodule
