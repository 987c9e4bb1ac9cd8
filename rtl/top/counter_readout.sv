// ==============================================================
// counter_readout.sv
// Counter list to the planner, four entries a cycle
// ==============================================================

module counter_readout (
  input  logic             clk,
  input  logic             rst_n,

  // Control from the planner
  input  logic             start,
  input  logic             fast,
  input  logic [1:0]       round,
  input  logic             advance,
  output logic             finished,

  // Entries given, and one word of every bank a read
  input  logic [8:0]       used,
  output logic             quad_read,
  output logic [5:0]       quad_address,
  output logic [5:0]       quad_index,
  input  logic [3:0]       quad_valid,
  input  logic [3:0]       quad_settled,
  input  logic [3:0][15:0] quad_group,
  input  logic [3:0][10:0] quad_count0,
  input  logic [3:0][10:0] quad_count1,
  input  logic [3:0]       quad_continue,

  // One entry slot a lane
  output logic [3:0]       entry_valid,
  output logic [63:0]      entry_group,
  output logic [43:0]      entry_count0,
  output logic [43:0]      entry_count1,
  output logic [3:0]       entry_continue,
  output logic [43:0]      entry_handle
);

  typedef struct packed {
    logic [5:0]       index;
    logic [3:0]       valid;
    logic [3:0]       settled;
    logic [3:0][15:0] group;
    logic [3:0][10:0] count0;
    logic [3:0][10:0] count1;
    logic [3:0]       carry_on;
  } quad_t;

  // ------------------------------------------------------------
  // Reads
  // ------------------------------------------------------------
  // A quad is read while fewer than four lie between the reads and the
  // emitter, which covers the two cycles of a read, so that quads of one
  // cycle follow each other without a gap
  logic       running;
  logic       fast_order;
  logic [1:0] round_held;
  logic [6:0] next_quad;
  logic [6:0] quad_total;
  logic       read1_valid;
  logic [5:0] read1_index;
  logic       read2_valid;
  logic [5:0] read2_index;
  logic [2:0] queue_count;
  logic [2:0] ahead;

  assign quad_total   = 7'((used + 9'd3) >> 2);
  assign ahead        = 3'(read1_valid) + 3'(read2_valid) + queue_count;
  assign quad_read    = running && next_quad < quad_total && ahead < 3'd4;
  assign quad_address = next_quad[5:0];
  assign quad_index   = read2_index;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= quad_read;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_index <= quad_address;
    read2_index <= read1_index;
  end

  // ------------------------------------------------------------
  // Queue of quads
  // ------------------------------------------------------------
  quad_t [3:0] queue;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  quad_t       arriving;
  quad_t       head;
  logic        head_valid;
  logic        pop;

  always_comb begin
    arriving.index    = read2_index;
    arriving.valid    = quad_valid;
    arriving.settled  = quad_settled;
    arriving.group    = quad_group;
    arriving.count0   = quad_count0;
    arriving.count1   = quad_count1;
    arriving.carry_on = quad_continue;
  end

  assign queue_tail = queue_head + 2'(queue_count);
  assign head       = queue[queue_head];
  assign head_valid = queue_count != '0;

  always_ff @(posedge clk) begin
    if (read2_valid) begin
      queue[queue_tail] <= arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      queue_head  <= '0;
      queue_count <= '0;
    end else begin
      queue_head  <= queue_head + 2'(pop);
      queue_count <= queue_count + 3'(read2_valid) - 3'(pop);
    end
  end

  // ------------------------------------------------------------
  // Emitter: up to four entries a cycle in list order
  // ------------------------------------------------------------
  // In the first round a quad leaves in one cycle, its entries going to
  // four different lanes, and settled entries are passed by. Until fast
  // shows the carry table full, a cycle also ends ahead of its second
  // continuing entry, because the table takes one write a cycle. Later
  // rounds take one a cycle.
  logic [3:0] emitted;
  logic [3:0] open;
  logic       single;
  logic       carry_limit;
  logic [3:0] remaining;
  logic [3:0] first;
  logic [3:0] eligible;
  logic [3:0] selected;
  logic       last;
  logic       emit;

  assign open        = head.valid & ~head.settled;
  assign single      = !fast_order;
  assign carry_limit = fast_order && !fast;

  always_comb begin
    logic seen;
    logic carried;
    logic stop;
    remaining = open & ~emitted;
    seen      = 1'b0;
    for (int c = 0; c < 4; c++) begin
      first[c] = remaining[c] && !seen;
      seen     = seen || remaining[c];
    end
    eligible = single ? first : remaining;

    carried = 1'b0;
    stop    = 1'b0;
    for (int c = 0; c < 4; c++) begin
      if (eligible[c] && carry_limit && carried && head.carry_on[c]) begin
        stop = 1'b1;
      end
      selected[c] = eligible[c] && !stop;
      if (eligible[c]) begin
        carried = carried || head.carry_on[c];
      end
    end
    last = (remaining & ~selected) == '0;
  end

  assign emit = head_valid && advance;
  assign pop  = emit && last;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      emitted <= '0;
    end else if (pop) begin
      emitted <= '0;
    end else if (emit) begin
      emitted <= emitted | selected;
    end
  end

  // Entry 4q + c of the list goes to lane c + round
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        entry_valid[l] <= emit && selected[2'(l) - round_held];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      logic [1:0] c;
      c = 2'(l) - round_held;
      entry_group[16*l +: 16]  <= head.group[c];
      entry_count0[11*l +: 11] <= head.count0[c];
      entry_count1[11*l +: 11] <= head.count1[c];
      entry_continue[l]        <= head.carry_on[c];
      entry_handle[11*l +: 11] <= {3'b0, head.index, c};
    end
  end

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      fast_order <= 1'b0;
      round_held <= '0;
      next_quad  <= '0;
      finished   <= 1'b0;
    end else begin
      finished <= 1'b0;
      if (start) begin
        running    <= 1'b1;
        fast_order <= round == '0;
        round_held <= round;
        next_quad  <= '0;
      end else if (running && next_quad >= quad_total && !read1_valid && !read2_valid && queue_count == '0) begin
        running  <= 1'b0;
        finished <= 1'b1;
      end else if (quad_read) begin
        next_quad <= next_quad + 7'd1;
      end
    end
  end

endmodule
