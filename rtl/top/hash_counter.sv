// ==============================================================
// hash_counter.sv
// Pass-one group counts in a 256-entry directory
// ==============================================================

module hash_counter #(
  parameter int ENTRIES = 256
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         batch_start,
  input  logic         pass_one_end,

  // Pass-one rows
  input  logic         count_valid,
  output logic         count_ready,
  input  logic [1:0]   count_present,
  input  logic [15:0]  count_group0,
  input  logic [15:0]  count_group1,
  input  logic [1:0]   count_continue,
  output logic         counter_idle,

  // Rows without an entry
  output logic         counter_lost,
  output logic [3:0]   counter_lost_rows,

  // Carried-group lookup
  input  logic         lookup_valid,
  input  logic [15:0]  lookup_group,
  output logic         lookup_done,
  output logic         lookup_found,
  output logic [10:0]  lookup_count0,
  output logic [10:0]  lookup_count1,
  output logic         lookup_continue,

  // List read-out, one entry slot a lane
  input  logic         read_start,
  input  logic         read_fast,
  input  logic [1:0]   read_round,
  output logic [3:0]   read_valid,
  input  logic         read_ready,
  output logic [63:0]  read_group,
  output logic [43:0]  read_count0,
  output logic [43:0]  read_count1,
  output logic [3:0]   read_continue,
  output logic [43:0]  read_entry,
  output logic         read_end,
  input  logic [3:0]   read_settle,
  input  logic [43:0]  read_settle_entry,

  // MBIST access to the four banks
  input  logic         bist_mode,
  input  logic [3:0]   bist_ren,
  input  logic [23:0]  bist_raddr,
  input  logic [3:0]   bist_wen,
  input  logic [23:0]  bist_waddr,
  input  logic [255:0] bist_wdata,
  output logic [255:0] bist_rdata
);

  localparam int INDEX = $clog2(ENTRIES);

  localparam logic [10:0] COUNT_LIMIT = 11'd2047;

  // Field of one entry in one slot's bank: entry e of slot s lies in
  // bank 2s + e[0], word e[7:2], bits [32 e[1] +: 28]
  typedef struct packed {
    logic        carry_on;
    logic [10:0] count;
    logic [15:0] group;
  } field_t;

  function automatic logic [10:0] saturate(input logic [10:0] count);
    saturate = count == COUNT_LIMIT ? count : count + 11'd1;
  endfunction

  // Entries e and e ^ 2 share a word
  function automatic logic same_word(input logic [INDEX-1:0] first, input logic [INDEX-1:0] second);
    same_word = first[0] == second[0] && first[INDEX-1:2] == second[INDEX-1:2];
  endfunction

  function automatic field_t field_of(input logic [63:0] word, input logic half);
    field_of = field_t'(half ? word[59:32] : word[27:0]);
  endfunction

  // Each slot takes its row in the cycle it arrives
  assign count_ready = 1'b1;

  // ------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------
  logic [1:0]       in_row;
  logic             in_lookup;
  logic [1:0][15:0] in_group;
  logic [1:0]       in_continue;
  logic             in_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_row    <= '0;
      in_lookup <= 1'b0;
    end else begin
      in_row    <= {2{count_valid}} & count_present;
      in_lookup <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_group[0]  <= lookup_valid ? lookup_group : count_group0;
    in_group[1]  <= count_group1;
    in_continue  <= count_continue;
    in_pair      <= count_present == 2'b11 && count_group0 == count_group1;
  end

  // ------------------------------------------------------------
  // Directory
  // ------------------------------------------------------------
  // Entries are given from 0 up in arrival order and freed only by the
  // next batch. A new entry is written one cycle after it is given, so
  // the search also compares the entries given in the cycle before.
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0][15:0] entry_group;
  logic [INDEX:0]           used;

  logic [1:0]               given;
  logic [1:0][15:0]         given_group;
  logic [1:0][INDEX-1:0]    given_index;

  logic [1:0]               search_hit;
  logic [1:0][INDEX-1:0]    search_index;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      search_hit[s]   = 1'b0;
      search_index[s] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_valid[e] && entry_group[e] == in_group[s]) begin
          search_hit[s]   = 1'b1;
          search_index[s] = search_index[s] | INDEX'(e);
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (given[p] && given_group[p] == in_group[s]) begin
          search_hit[s]   = 1'b1;
          search_index[s] = search_index[s] | given_index[p];
        end
      end
    end
  end

  // Slot 0 takes the lower new entry, and a slot-1 row of the slot-0
  // row's group counts in that row's entry
  logic [1:0]            fresh;
  logic [1:0]            room;
  logic [1:0]            give;
  logic [1:0]            lost;
  logic [1:0]            counted;
  logic [1:0][INDEX-1:0] row_index;
  logic [INDEX:0]        second;

  always_comb begin
    fresh[0] = in_row[0] && !search_hit[0];
    fresh[1] = in_row[1] && !search_hit[1] && !in_pair;
    second   = used + (INDEX+1)'(fresh[0]);
    room[0]  = !used[INDEX];
    room[1]  = !second[INDEX];
    give     = fresh & room;

    lost[0]  = fresh[0] && !room[0];
    lost[1]  = in_pair ? in_row[1] && lost[0] : fresh[1] && !room[1];
    counted  = in_row & ~lost;

    row_index[0] = search_hit[0] ? search_index[0] : used[INDEX-1:0];
    row_index[1] = in_pair ? row_index[0] : search_hit[1] ? search_index[1] : second[INDEX-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || batch_start) begin
      used  <= '0;
      given <= '0;
    end else begin
      used  <= used + (INDEX+1)'(give[0]) + (INDEX+1)'(give[1]);
      given <= give;
    end
  end

  always_ff @(posedge clk) begin
    given_group <= in_group;
    given_index <= row_index;
  end

  // Two entries given in one cycle differ in their lowest bit, so each
  // half of the directory loads from one bus
  logic [1:0][15:0] load_group;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      load_group[h] = given[0] && given_index[0][0] == h[0] ? given_group[0] : given_group[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || batch_start) begin
      entry_valid <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (given[p]) begin
          entry_valid[given_index[p]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if ((given[0] && given_index[0] == INDEX'(e)) || (given[1] && given_index[1] == INDEX'(e))) begin
        entry_group[e] <= load_group[e % 2];
      end
    end
  end

  // ------------------------------------------------------------
  // Read stage
  // ------------------------------------------------------------
  // written marks the fields counted in this batch. A field not yet
  // written reads as zero, so the banks need no clearing.
  logic [1:0]            read_row;
  logic                  read_lookup;
  logic                  read_found;
  logic [1:0][INDEX-1:0] read_index;
  logic [1:0][15:0]      read_group_id;
  logic [1:0]            read_carry_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_row    <= '0;
      read_lookup <= 1'b0;
    end else begin
      read_row    <= counted;
      read_lookup <= in_lookup;
    end
  end

  always_ff @(posedge clk) begin
    read_found    <= search_hit[0];
    read_index    <= in_lookup ? {2{search_index[0]}} : row_index;
    read_group_id <= in_group;
    read_carry_on <= in_continue;
  end

  logic [1:0][ENTRIES-1:0] written;
  logic [1:0]              read_first;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      read_first[s] = !written[s][read_index[s]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || batch_start) begin
      written <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (read_row[s]) begin
          written[s][read_index[s]] <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Wait and count stages
  // ------------------------------------------------------------
  // The bank returns a word two cycles after its read. The two rows
  // before in the slot are still being written then, so a row of the
  // same word takes the word they wrote instead. Whole words are
  // forwarded and written, so that no read that meets a write of its
  // word is ever used.
  logic [1:0]            wait_row;
  logic                  wait_lookup;
  logic                  wait_found;
  logic [1:0][INDEX-1:0] wait_index;
  logic [1:0][15:0]      wait_group;
  logic [1:0]            wait_carry_on;
  logic [1:0]            wait_first;
  logic [1:0]            wait_after_one;
  logic [1:0]            wait_after_two;

  logic [1:0]            count_row;
  logic                  count_lookup;
  logic                  count_found;
  logic [1:0][INDEX-1:0] count_index;
  logic [1:0][15:0]      count_group;
  logic [1:0]            count_carry_on;
  logic [1:0]            count_first;
  logic [1:0]            count_after_one;
  logic [1:0]            count_after_two;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_row     <= '0;
      wait_lookup  <= 1'b0;
      count_row    <= '0;
      count_lookup <= 1'b0;
    end else begin
      wait_row     <= read_row;
      wait_lookup  <= read_lookup;
      count_row    <= wait_row;
      count_lookup <= wait_lookup;
    end
  end

  always_ff @(posedge clk) begin
    wait_found    <= read_found;
    wait_index    <= read_index;
    wait_group    <= read_group_id;
    wait_carry_on <= read_carry_on;
    wait_first    <= read_first;
    for (int s = 0; s < 2; s++) begin
      wait_after_one[s] <= wait_row[s] && same_word(wait_index[s], read_index[s]);
      wait_after_two[s] <= count_row[s] && same_word(count_index[s], read_index[s]);
    end
    count_found     <= wait_found;
    count_index     <= wait_index;
    count_group     <= wait_group;
    count_carry_on  <= wait_carry_on;
    count_first     <= wait_first;
    count_after_one <= wait_after_one;
    count_after_two <= wait_after_two;
  end

  logic [3:0][63:0]   bank_rdata;
  logic [1:0]         word_write;
  field_t [1:0][1:0]  word_new;
  field_t [1:0][1:0]  last_word;
  field_t [1:0][1:0]  older_word;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      field_t [1:0] base;
      field_t       updated;
      logic         half;
      half = count_index[s][1];
      base = '{field_of(bank_rdata[2*s + int'(count_index[s][0])], 1'b1),
               field_of(bank_rdata[2*s + int'(count_index[s][0])], 1'b0)};
      if (count_after_one[s]) begin
        base = last_word[s];
      end else if (count_after_two[s]) begin
        base = older_word[s];
      end

      updated.group    = count_group[s];
      updated.count    = count_first[s] ? 11'd1 : saturate(base[half].count);
      updated.carry_on = (!count_first[s] && base[half].carry_on) || count_carry_on[s];

      word_new[s]       = base;
      word_new[s][half] = updated;
    end
    word_write = count_row;
  end

  always_ff @(posedge clk) begin
    last_word  <= word_new;
    older_word <= last_word;
  end

  // ------------------------------------------------------------
  // Lookup answers
  // ------------------------------------------------------------
  // Lookups come in the plan phase, once every row has been counted
  logic [1:0] count_written;
  logic [1:0] wait_written;

  always_ff @(posedge clk) begin
    wait_written  <= ~read_first;
    count_written <= wait_written;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_done <= 1'b0;
    end else begin
      lookup_done <= count_lookup;
    end
  end

  always_ff @(posedge clk) begin
    field_t found0;
    field_t found1;
    found0 = field_of(bank_rdata[int'(count_index[0][0])], count_index[0][1]);
    found1 = field_of(bank_rdata[2 + int'(count_index[0][0])], count_index[0][1]);
    lookup_found    <= count_found;
    lookup_count0   <= count_found && count_written[0] ? found0.count : 11'd0;
    lookup_count1   <= count_found && count_written[1] ? found1.count : 11'd0;
    lookup_continue <= count_found && ((count_written[0] && found0.carry_on) || (count_written[1] && found1.carry_on));
  end

  // ------------------------------------------------------------
  // Lost rows
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_lost      <= 1'b0;
      counter_lost_rows <= '0;
    end else begin
      counter_lost      <= |lost;
      counter_lost_rows <= 4'(lost[0]) + 4'(lost[1]);
    end
  end

  assign counter_idle = !(|in_row) && !in_lookup && !(|read_row) && !read_lookup && !(|wait_row) && !wait_lookup
                     && !(|count_row) && !count_lookup;

  // ------------------------------------------------------------
  // Settled entries
  // ------------------------------------------------------------
  // A carried group's lookup and each planner decision settle the
  // entry, which later rounds then pass by
  logic [ENTRIES-1:0] settled;

  always_ff @(posedge clk) begin
    if (!rst_n || batch_start) begin
      settled <= '0;
    end else begin
      if (count_lookup && count_found) begin
        settled[count_index[0]] <= 1'b1;
      end
      for (int l = 0; l < 4; l++) begin
        if (read_settle[l]) begin
          settled[read_settle_entry[11*l +: INDEX]] <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Read-out
  // ------------------------------------------------------------
  logic             quad_read;
  logic [5:0]       quad_address;
  logic [5:0]       quad_index;
  logic [3:0][10:0] quad_count0;
  logic [3:0][10:0] quad_count1;
  logic [3:0][15:0] quad_group;
  logic [3:0]       quad_continue;
  logic [3:0]       quad_valid;
  logic [3:0]       quad_settled;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      field_t      slot0;
      field_t      slot1;
      logic [7:0]  entry;
      logic        has0;
      logic        has1;
      entry            = {quad_index, 2'(c)};
      slot0            = field_of(bank_rdata[c % 2], c / 2 == 1);
      slot1            = field_of(bank_rdata[2 + c % 2], c / 2 == 1);
      has0             = written[0][entry];
      has1             = written[1][entry];
      quad_valid[c]    = (INDEX+1)'(entry) < used;
      quad_settled[c]  = settled[entry];
      quad_group[c]    = has0 ? slot0.group : slot1.group;
      quad_count0[c]   = has0 ? slot0.count : 11'd0;
      quad_count1[c]   = has1 ? slot1.count : 11'd0;
      quad_continue[c] = (has0 && slot0.carry_on) || (has1 && slot1.carry_on);
    end
  end

  counter_readout u_readout (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (read_start),
    .fast           (read_fast),
    .round          (read_round),
    .advance        (read_ready),
    .finished       (read_end),
    .used           (used),
    .quad_read      (quad_read),
    .quad_address   (quad_address),
    .quad_index     (quad_index),
    .quad_valid     (quad_valid),
    .quad_settled   (quad_settled),
    .quad_group     (quad_group),
    .quad_count0    (quad_count0),
    .quad_count1    (quad_count1),
    .quad_continue  (quad_continue),
    .entry_valid    (read_valid),
    .entry_group    (read_group),
    .entry_count0   (read_count0),
    .entry_count1   (read_count1),
    .entry_continue (read_continue),
    .entry_handle   (read_entry)
  );

  // ------------------------------------------------------------
  // Register files
  // ------------------------------------------------------------
  // Bank 2s + m holds the odd (m = 1) or even entries of slot s. The
  // read-out reads one word of all four banks a cycle, in the plan phase
  // when no row or lookup is in flight.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam int S = b / 2;
    localparam int M = b % 2;

    logic        ren;
    logic [5:0]  raddr;
    logic        wen;
    logic [5:0]  waddr;
    logic [63:0] wdata;
    logic [63:0] wmask;

    always_comb begin
      ren   = (read_row[S] || read_lookup) && read_index[S][0] == M[0];
      raddr = read_index[S][7:2];
      if (read_lookup) begin
        ren   = read_index[0][0] == M[0];
        raddr = read_index[0][7:2];
      end
      if (quad_read) begin
        ren   = 1'b1;
        raddr = quad_address;
      end
    end

    always_comb begin
      wen   = word_write[S] && count_index[S][0] == M[0];
      waddr = count_index[S][7:2];
      wdata = {4'b0, word_new[S][1], 4'b0, word_new[S][0]};
      wmask = '1;
    end

    regfile_64x64 u_bank (
      .clk        (clk),
      .ren        (ren),
      .raddr      (raddr),
      .rdata      (bank_rdata[b]),
      .wen        (wen),
      .waddr      (waddr),
      .wdata      (wdata),
      .wmask      (wmask),
      .bist_mode  (bist_mode),
      .bist_ren   (bist_ren[b]),
      .bist_raddr (bist_raddr[6*b +: 6]),
      .bist_wen   (bist_wen[b]),
      .bist_waddr (bist_waddr[6*b +: 6]),
      .bist_wdata (bist_wdata[64*b +: 64])
    );
  end

  assign bist_rdata = bank_rdata;

endmodule
