// ==============================================================
// word_walker.sv
// Word addresses over up to three key-store segments
// ==============================================================

module word_walker #(
  parameter int SEGMENTS = 3,
  parameter bit SKIP     = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,

  // Walk: skip words of the segment chain, then give count words
  input  logic             load,
  input  logic [2:0][9:0]  load_base,
  input  logic [2:0][10:0] load_length,
  input  logic [10:0]      load_skip,
  input  logic [10:0]      load_count,

  input  logic             step,
  output logic             busy,
  output logic             valid,
  output logic [9:0]       word,
  output logic [1:0]       segment,
  output logic             segment_first,
  output logic             segment_last,
  output logic             last
);

  logic [2:0][9:0]  base;
  logic [2:0][10:0] length;
  logic [2:0][9:0]  next_base;
  logic [2:0][10:0] next_length;
  logic [1:0]       current;
  logic [9:0]       current_base;
  logic [10:0]      current_length;
  logic [10:0]      segment_left;
  logic [10:0]      left;
  logic [10:0]      skip_left;
  logic             seeking;
  logic [1:0]       first_used;
  logic [1:0]       next_used;
  logic             skip_past;

  // ------------------------------------------------------------
  // Segment order, empty segments passed over
  // ------------------------------------------------------------
  always_comb begin
    if (load_length[0] != '0) begin
      first_used = 2'd0;
    end else if (load_length[1] != '0) begin
      first_used = 2'd1;
    end else begin
      first_used = 2'd2;
    end
  end

  always_comb begin
    if (current == 2'd0 && length[1] != '0) begin
      next_used = 2'd1;
    end else begin
      next_used = 2'd2;
    end
  end

  // ------------------------------------------------------------
  // Segments
  // ------------------------------------------------------------
  // Segments past SEGMENTS read as empty and have no registers.
  always_comb begin
    next_base   = base;
    next_length = length;
    if (load) begin
      next_base   = load_base;
      next_length = load_length;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_segment
    if (k < SEGMENTS) begin : g_kept
      always_ff @(posedge clk) begin
        base[k]   <= next_base[k];
        length[k] <= next_length[k];
      end
    end else begin : g_empty
      assign base[k]   = '0;
      assign length[k] = '0;
    end
  end

  // ------------------------------------------------------------
  // Skip
  // ------------------------------------------------------------
  // A walk with a skip moves through one segment a cycle before the
  // first word is given. Walkers built without SKIP always start at
  // once.
  logic [10:0] next_skip;
  logic        next_seeking;

  always_comb begin
    next_skip    = skip_left;
    next_seeking = seeking;
    if (load) begin
      next_skip    = load_skip;
      next_seeking = load_skip != '0;
    end else if (seeking) begin
      if (skip_past) begin
        next_skip = skip_left - current_length;
      end else begin
        next_seeking = 1'b0;
      end
    end
  end

  if (SKIP) begin : g_skip
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seeking <= 1'b0;
      end else begin
        seeking <= next_seeking;
      end
    end

    always_ff @(posedge clk) begin
      skip_left <= next_skip;
    end
  end else begin : g_no_skip
    assign skip_left = '0;
    assign seeking   = 1'b0;
  end

  // ------------------------------------------------------------
  // Walk state
  // ------------------------------------------------------------
  // The base and length of the current segment are kept in their own
  // registers to keep the segment select off the arithmetic.
  assign skip_past = skip_left >= current_length && current != 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left <= '0;
    end else if (load) begin
      left <= load_count;
    end else if (!seeking && step) begin
      left <= left - 11'd1;
    end
  end

  // Position registers have no reset, because they are loaded with
  // every walk and read only while left is not zero
  always_ff @(posedge clk) begin
    if (load) begin
      if (!SKIP || load_skip == '0) begin
        current        <= first_used;
        current_base   <= load_base[first_used];
        current_length <= load_length[first_used];
        word           <= load_base[first_used];
        segment_left   <= load_length[first_used];
      end else begin
        current        <= 2'd0;
        current_base   <= load_base[0];
        current_length <= load_length[0];
      end
    end else if (seeking) begin
      if (skip_past) begin
        current        <= current + 2'd1;
        current_base   <= base[current + 2'd1];
        current_length <= length[current + 2'd1];
      end else begin
        word         <= current_base + skip_left[9:0];
        segment_left <= current_length - skip_left;
      end
    end else if (step) begin
      if (segment_left == 11'd1) begin
        current        <= next_used;
        current_base   <= base[next_used];
        current_length <= length[next_used];
        word           <= base[next_used];
        segment_left   <= length[next_used];
      end else begin
        word         <= word + 10'd1;
        segment_left <= segment_left - 11'd1;
      end
    end
  end

  assign busy          = seeking || left != '0;
  assign valid         = !seeking && left != '0;
  assign segment       = current;
  assign segment_first = segment_left == current_length;
  assign segment_last  = segment_left == 11'd1;
  assign last          = left == 11'd1;

  // A walk uses only the segments and skip that the walker is built for
  for (genvar k = SEGMENTS; k < 3; k++) begin : g_unused
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) load |-> load_length[k] == '0);
  end
  if (!SKIP) begin : g_no_skip_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) load |-> load_skip == '0);
  end

  // A step is taken only on a word that is there, and a new walk
  // may be loaded with the step of the last word
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) step |-> valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) step && load |-> last);

endmodule
