// ==============================================================
// merge_unit_tb.sv
// Random run pairs through the merge unit against a reference
// ==============================================================

module merge_unit_tb;

  localparam logic [31:0] PAD_KEY = 32'hFFFF_FFFF;

  logic        clk;
  logic        rst_n;
  logic        job_valid;
  logic        job_ready;
  logic [10:0] job_count_a;
  logic [10:0] job_count_b;
  logic        idle;
  logic        a_valid;
  logic        a_ready;
  logic [63:0] a_keys;
  logic        b_valid;
  logic        b_ready;
  logic [63:0] b_keys;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_keys;
  logic        out_first;
  logic        out_last;

  merge_unit u_merge (
    .clk         (clk),
    .rst_n       (rst_n),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_count_a (job_count_a),
    .job_count_b (job_count_b),
    .idle        (idle),
    .a_valid     (a_valid),
    .a_ready     (a_ready),
    .a_keys      (a_keys),
    .b_valid     (b_valid),
    .b_ready     (b_ready),
    .b_keys      (b_keys),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_keys    (out_keys),
    .out_first   (out_first),
    .out_last    (out_last)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // ------------------------------------------------------------
  // Stimulus queues
  // ------------------------------------------------------------
  typedef struct {
    int count_a;
    int count_b;
  } job_t;

  job_t        jobs [$];
  logic [63:0] beats_a [$];
  logic [63:0] beats_b [$];
  logic [31:0] expected [$];
  logic        expected_first [$];
  logic        expected_last [$];
  int          stall_percent;
  int          errors;
  int          beats_checked;

  function automatic logic [31:0] random_key(int spread);
    case ($urandom_range(0, 7))
      0:       return PAD_KEY;
      1:       return 32'h0;
      default: return spread == 0 ? $urandom() : 32'h7FFF_FFF0 + $urandom_range(0, spread);
    endcase
  endfunction

  // One job: two sorted runs, their beats and the merged beats
  task automatic add_job(int count_a, int count_b, int spread);
    logic [31:0] run_a [$];
    logic [31:0] run_b [$];
    logic [31:0] all [$];
    job_t        job;
    for (int i = 0; i < count_a; i++) begin
      run_a.push_back(random_key(spread));
    end
    for (int i = 0; i < count_b; i++) begin
      run_b.push_back(random_key(spread));
    end
    run_a.sort();
    run_b.sort();
    all = {run_a, run_b};
    all.sort();
    for (int i = 0; i < count_a; i += 2) begin
      beats_a.push_back({i + 1 < count_a ? run_a[i + 1] : $urandom(), run_a[i]});
    end
    for (int i = 0; i < count_b; i += 2) begin
      beats_b.push_back({i + 1 < count_b ? run_b[i + 1] : $urandom(), run_b[i]});
    end
    for (int i = 0; i < all.size(); i += 2) begin
      expected.push_back(all[i]);
      expected.push_back(i + 1 < all.size() ? all[i + 1] : PAD_KEY);
      expected_first.push_back(i == 0);
      expected_last.push_back(i + 2 >= all.size());
    end
    job.count_a = count_a;
    job.count_b = count_b;
    jobs.push_back(job);
  endtask

  // ------------------------------------------------------------
  // Drivers, with random gaps
  // ------------------------------------------------------------
  always @(negedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      a_valid   <= 1'b0;
      b_valid   <= 1'b0;
      out_ready <= 1'b0;
    end else begin
      job_valid   <= jobs.size() != 0;
      job_count_a <= jobs.size() != 0 ? 11'(jobs[0].count_a) : '0;
      job_count_b <= jobs.size() != 0 ? 11'(jobs[0].count_b) : '0;
      a_valid     <= beats_a.size() != 0 && $urandom_range(0, 99) >= stall_percent;
      a_keys      <= beats_a.size() != 0 ? beats_a[0] : '0;
      b_valid     <= beats_b.size() != 0 && $urandom_range(0, 99) >= stall_percent;
      b_keys      <= beats_b.size() != 0 ? beats_b[0] : '0;
      out_ready   <= $urandom_range(0, 99) >= stall_percent;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (job_valid && job_ready) begin
        void'(jobs.pop_front());
      end
      if (a_valid && a_ready) begin
        void'(beats_a.pop_front());
      end
      if (b_valid && b_ready) begin
        void'(beats_b.pop_front());
      end
      if (out_valid && out_ready) begin
        if (expected.size() < 2) begin
          $error("beat with none expected");
          errors++;
        end else begin
          logic [63:0] want;
          logic        want_first;
          logic        want_last;
          want[31:0]  = expected.pop_front();
          want[63:32] = expected.pop_front();
          want_first  = expected_first.pop_front();
          want_last   = expected_last.pop_front();
          if (out_keys != want || out_first != want_first || out_last != want_last) begin
            $error("beat %0d: %h first %b last %b, expected %h first %b last %b", beats_checked,
                   out_keys, out_first, out_last, want, want_first, want_last);
            errors++;
          end
          beats_checked++;
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Unknown outputs
  // ------------------------------------------------------------
  bit reset_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (reset_seen) begin
      if ($isunknown({job_ready, idle, a_ready, b_ready, out_valid})) begin
        $error("control output unknown: job_ready %b idle %b a_ready %b b_ready %b out_valid %b", job_ready, idle,
               a_ready, b_ready, out_valid);
        errors++;
      end
      if (out_valid === 1'b1 && $isunknown({out_keys, out_first, out_last})) begin
        $error("output beat with unknown bits: %h first %b last %b", out_keys, out_first, out_last);
        errors++;
      end
    end
    if (errors >= 20) begin
      $fatal(1, "FAIL merge_unit_tb: stopped after %0d errors", errors);
    end
  end

  task automatic wait_done();
    int guard;
    guard = 0;
    while ((expected.size() != 0 || !idle) && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    if (expected.size() != 0) begin
      $error("%0d keys never came out", expected.size());
      errors++;
    end
  endtask

  // ------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------
  initial begin
    int start_cycle;
    int cycles;
    errors        = 0;
    beats_checked = 0;
    stall_percent = 30;
    rst_n         = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Small runs, one of them possibly empty, narrow and wide key ranges
    for (int j = 0; j < 600; j++) begin
      int count_a;
      int count_b;
      count_a = $urandom_range(0, 64);
      count_b = $urandom_range(count_a == 0 ? 1 : 0, 64);
      add_job(count_a, count_b, j % 3 == 0 ? 4 : 0);
    end
    wait_done();

    // Long runs
    for (int j = 0; j < 6; j++) begin
      add_job($urandom_range(300, 1024), $urandom_range(1, 512), j % 2 == 0 ? 16 : 0);
    end
    wait_done();

    // Runs of one to three keys against each other and against long runs
    for (int j = 0; j < 100; j++) begin
      add_job($urandom_range(1, 3), j % 4 == 0 ? $urandom_range(40, 90) : $urandom_range(0, 3), j % 2 == 0 ? 2 : 0);
    end
    wait_done();

    // Reset in mid-job, then new jobs from the first cycle after it
    for (int r = 0; r < 4; r++) begin
      for (int j = 0; j < 10; j++) begin
        add_job($urandom_range(1, 40), $urandom_range(1, 40), 0);
      end
      repeat ($urandom_range(3, 60)) @(negedge clk);
      rst_n = 1'b0;
      repeat (16) @(negedge clk);
      if (out_valid !== 1'b0) begin
        $error("out_valid %b in reset", out_valid);
        errors++;
      end
      jobs           = {};
      beats_a        = {};
      beats_b        = {};
      expected       = {};
      expected_first = {};
      expected_last  = {};
      rst_n          = 1'b1;
      for (int j = 0; j < 10; j++) begin
        add_job($urandom_range(0, 20), $urandom_range(1, 20), 0);
      end
      wait_done();
    end

    // Throughput: 64 jobs of two 8-key blocks, no stalls
    stall_percent = 0;
    @(negedge clk);
    for (int j = 0; j < 64; j++) begin
      add_job(8, 8, 0);
    end
    @(posedge clk);
    start_cycle = 0;
    cycles      = 0;
    while (expected.size() != 0) begin
      @(posedge clk);
      cycles++;
    end
    $display("FIGURE merge_cycles_64x16 %0d", cycles);
    if (cycles > 64 * 8 + 8) begin
      $error("64 jobs of 16 keys took %0d cycles", cycles);
      errors++;
    end
    wait_done();

    if (errors == 0) begin
      $display("PASS merge_unit_tb, %0d beats", beats_checked);
    end else begin
      $fatal(1, "FAIL merge_unit_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
