// ==============================================================
// result_queue_tb.sv
// Result queue order, depth and handshake
// ==============================================================

module result_queue_tb #(
  parameter int DEPTH = 2
);

  // ------------------------------------------------------------
  // Clock and reset
  // ------------------------------------------------------------
  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // ------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic [21:0] in_user;
  logic        in_last;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic [21:0] out_user;
  logic        out_last;
  logic        empty;

  result_queue #(.DEPTH(DEPTH)) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_user   (in_user),
    .in_last   (in_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_user  (out_user),
    .out_last  (out_last),
    .empty     (empty)
  );

  // ------------------------------------------------------------
  // Scoreboard at the rising edge
  // ------------------------------------------------------------
  typedef logic [86:0] beat_t;

  beat_t sent [$];
  int    errors;
  int    received;
  int    in_chance;
  int    out_chance;
  logic  held_valid;
  beat_t held_beat;

  always @(posedge clk) begin
    if (rst_n) begin
      if (in_valid && in_ready) begin
        sent.push_back({in_last, in_user, in_data});
      end
      if (held_valid && (!out_valid || {out_last, out_user, out_data} != held_beat)) begin
        $error("beat changed or dropped before it was taken");
        errors++;
      end
      if (out_valid && out_ready) begin
        if (sent.size() == 0) begin
          $error("beat %h without a sent beat", {out_last, out_user, out_data});
          errors++;
        end else if (sent.pop_front() != {out_last, out_user, out_data}) begin
          $error("beat %0d out of order: %h", received, {out_last, out_user, out_data});
          errors++;
        end
        received++;
      end
      held_valid <= out_valid && !out_ready;
      held_beat  <= {out_last, out_user, out_data};
    end
  end

  // ------------------------------------------------------------
  // Drivers, new values after each rising edge
  // ------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      out_ready <= 1'b0;
    end else begin
      if (!in_valid || in_ready) begin
        in_valid <= $urandom_range(0, 99) < in_chance;
        in_data  <= {$urandom, $urandom};
        in_user  <= 22'($urandom);
        in_last  <= 1'($urandom);
      end
      out_ready <= $urandom_range(0, 99) < out_chance;
    end
  end

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  initial begin
    errors     = 0;
    received   = 0;
    held_valid = 1'b0;
    in_chance  = 100;
    out_chance = 0;
    rst_n      = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // Fill with the output stalled: DEPTH stored beats and the output one
    repeat (40) @(posedge clk);
    if (sent.size() != DEPTH + 1 || in_ready || !out_valid) begin
      $error("stalled queue holds %0d beats, in_ready %b, expected %0d and low", sent.size(), in_ready, DEPTH + 1);
      errors++;
    end

    // Full rate both ways, then random pressure on each side
    out_chance = 100;
    repeat (200) @(posedge clk);
    for (int phase = 0; phase < 6; phase++) begin
      in_chance  = $urandom_range(10, 100);
      out_chance = $urandom_range(10, 100);
      repeat (500) @(posedge clk);
    end

    // Drain
    in_chance  = 0;
    out_chance = 100;
    repeat (40) @(posedge clk);
    if (sent.size() != 0 || !empty || out_valid) begin
      $error("queue not drained: %0d beats left, empty %b", sent.size(), empty);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS result_queue_tb: %0d beats", received);
    end else begin
      $fatal(1, "FAIL result_queue_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
