// ==============================================================
// result_queue.sv
// Result beat FIFO toward the lane outputs
// ==============================================================

module result_queue #(
  parameter int DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // From rank_select
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [21:0] in_user,
  input  logic        in_last,

  // Lane result port, every output from a flop
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [21:0] out_user,
  output logic        out_last,

  output logic        empty
);

  // The pointers wrap by overflow, so DEPTH must be a power of two.
  // rank_select's result entries hold the beats of about two more
  // groups, which is why two entries here keep the port busy.
  localparam int WIDTH   = 64 + 22 + 1;
  localparam int POINTER = $clog2(DEPTH);

  // ------------------------------------------------------------
  // Pointers and occupancy
  // ------------------------------------------------------------
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   count;
  logic [POINTER:0]   next_count;
  logic       push;
  logic       pop;

  assign push = in_valid && in_ready;
  assign pop  = count != '0 && (!out_valid || out_ready);

  always_comb begin
    next_count = count;
    if (push && !pop) begin
      next_count = count + 1'b1;
    end else if (pop && !push) begin
      next_count = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      in_ready      <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count    <= next_count;
      in_ready <= next_count != (POINTER+1)'(DEPTH);
    end
  end

  // ------------------------------------------------------------
  // Storage
  // ------------------------------------------------------------
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] beat;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((push && write_pointer == POINTER'(e)) || !rst_n),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        beat <= '0;
      end else begin
        beat <= {in_last, in_user, in_data};
      end
    end

    assign entry[e] = beat;
  end

  // ------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------
  // out_ready is not registered at the lane port: it reaches the pop
  // condition through a few gates, so that a beat can leave every cycle
  // under the valid and ready handshake. The output register has no
  // clock gate, because the gate's delay would come out of the output
  // budget.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {out_last, out_user, out_data} <= '0;
    end else if (pop) begin
      {out_last, out_user, out_data} <= entry[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (pop) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  assign empty = count == '0 && !out_valid;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    count <= (POINTER+1)'(DEPTH));

endmodule
