// ==============================================================
// fifo_sync_tb.sv
// FIFO order, fill level and data reset option
// ==============================================================

module fifo_sync_tb;

  localparam int WIDTH = 16;
  localparam int DEPTH = 3;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // ------------------------------------------------------------
  // Two copies, with and without the data reset
  // ------------------------------------------------------------
  logic                   in_valid;
  logic [WIDTH-1:0]       in_data;
  logic                   out_ready;
  logic [1:0]             in_ready;
  logic [1:0]             out_valid;
  logic [WIDTH-1:0]       out_data [2];
  logic [$clog2(DEPTH):0] level    [2];

  fifo_sync #(.WIDTH(WIDTH), .DEPTH(DEPTH), .RESET_DATA(1'b0)) u_plain (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready[0]),
    .in_data   (in_data),
    .out_valid (out_valid[0]),
    .out_ready (out_ready),
    .out_data  (out_data[0]),
    .level     (level[0])
  );

  fifo_sync #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready[1]),
    .in_data   (in_data),
    .out_valid (out_valid[1]),
    .out_ready (out_ready),
    .out_data  (out_data[1]),
    .level     (level[1])
  );

  // ------------------------------------------------------------
  // Reference queue, checked at the falling edge
  // ------------------------------------------------------------
  logic [WIDTH-1:0] model [$];
  int               errors;
  int               popped;
  int               push_percent;
  int               pop_percent;

  task automatic check_outputs();
    for (int c = 0; c < 2; c++) begin
      if ($isunknown({in_ready[c], out_valid[c], level[c]})) begin
        $error("copy %0d: control output unknown, in_ready %b out_valid %b level %b", c, in_ready[c],
               out_valid[c], level[c]);
        errors++;
      end else if (int'(level[c]) != model.size() || out_valid[c] != (model.size() != 0)
                   || in_ready[c] != (model.size() < DEPTH)) begin
        $error("copy %0d: level %0d out_valid %b in_ready %b with %0d entries", c, level[c], out_valid[c],
               in_ready[c], model.size());
        errors++;
      end
      if (out_valid[c] === 1'b1 && out_data[c] !== model[0]) begin
        $error("copy %0d: out_data %h, expected %h", c, out_data[c], model[0]);
        errors++;
      end
    end
  endtask

  // Inputs for the next edge, and the model's update at that edge
  task automatic step();
    bit push;
    bit pop;
    in_valid  = $urandom_range(1, 100) <= push_percent;
    in_data   = in_valid ? WIDTH'($urandom) : 'x;
    out_ready = $urandom_range(1, 100) <= pop_percent;
    push      = in_valid && model.size() < DEPTH;
    pop       = out_ready && model.size() != 0;
    @(negedge clk);
    if (pop) begin
      void'(model.pop_front());
      popped++;
    end
    if (push) begin
      model.push_back(in_data);
    end
    check_outputs();
  endtask

  task automatic reset(int cycles);
    in_valid  = 1'b0;
    in_data   = 'x;
    out_ready = 1'b0;
    rst_n     = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    model = {};
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  initial begin
    errors       = 0;
    popped       = 0;
    push_percent = 50;
    pop_percent  = 50;
    @(negedge clk);
    reset(4);
    check_outputs();

    // Without the data reset the entries stay unknown until written.
    // The data reset clears them to zero.
    if (!$isunknown(out_data[0]) || out_data[1] !== '0) begin
      $error("after reset out_data %h and %h, expected unknown and zero", out_data[0], out_data[1]);
      errors++;
    end

    // Balanced, filling and draining traffic
    repeat (2000) step();
    push_percent = 90;
    pop_percent  = 20;
    repeat (500) step();
    push_percent = 20;
    pop_percent  = 90;
    repeat (500) step();
    push_percent = 100;
    pop_percent  = 100;
    repeat (500) step();

    // Reset with entries held, then a push in the first cycle after it
    for (int r = 0; r < 20; r++) begin
      push_percent = 70;
      pop_percent  = 40;
      repeat ($urandom_range(1, 12)) step();
      reset(16);
      check_outputs();
      push_percent = 100;
      repeat ($urandom_range(1, 8)) step();
    end

    if (popped < 1000) begin
      $error("only %0d entries popped", popped);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS fifo_sync_tb, %0d entries", popped);
    end else begin
      $fatal(1, "FAIL fifo_sync_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
