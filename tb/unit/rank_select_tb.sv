// ==============================================================
// rank_select_tb.sv
// Unit testbench for rank selection and interpolation
// ==============================================================

module rank_select_tb;

  localparam int  MAX_RECORDS  = 1 << 20;
  localparam int  HALF_PERIOD  = 5;
  localparam int  RESET_CYCLES = 16;
  localparam int  TIMEOUT      = 20000;
  localparam int  MAX_ERRORS   = 10;

  localparam logic [3:0] RECORD_CONFIG = 4'h1;
  localparam logic [3:0] RECORD_BEAT   = 4'h2;
  localparam logic [3:0] RECORD_END    = 4'hF;

  // Stream and measure keep both valid and ready high, measure also
  // counts the cycles of its batch. A reset batch is cut short by a reset
  // after a few beats, and its remaining beats are dropped.
  localparam int RESET_AFTER_MAX = 12;
  localparam logic [3:0] MODE_RANDOM       = 4'd0;
  localparam logic [3:0] MODE_STREAM       = 4'd1;
  localparam logic [3:0] MODE_BACKPRESSURE = 4'd2;
  localparam logic [3:0] MODE_MEASURE      = 4'd3;
  localparam logic [3:0] MODE_RESET        = 4'd4;
  localparam logic [3:0] MODE_HOLD         = 4'd5;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk = ~clk;
    end
  end

  // ============================================================
  // Unit under test
  // ============================================================

  logic        plan_clear;
  logic [63:0] cfg_fraction;
  logic [2:0]  cfg_count;
  logic        sort_valid;
  logic        sort_ready;
  logic        sort_first;
  logic        sort_last;
  logic [63:0] sort_keys;
  logic [15:0] sort_group;
  logic [10:0] sort_count;
  logic [3:0]  sort_status;
  logic        sort_nodata;
  logic        result_valid;
  logic        result_ready;
  logic [63:0] result_data;
  logic [21:0] result_user;
  logic        result_last;

  rank_select u_rank (
    .clk          (clk),
    .rst_n        (rst_n),
    .plan_clear   (plan_clear),
    .cfg_fraction (cfg_fraction),
    .cfg_count    (cfg_count),
    .sort_valid   (sort_valid),
    .sort_ready   (sort_ready),
    .sort_first   (sort_first),
    .sort_last    (sort_last),
    .sort_keys    (sort_keys),
    .sort_group   (sort_group),
    .sort_count   (sort_count),
    .sort_status  (sort_status),
    .sort_nodata  (sort_nodata),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_user  (result_user),
    .result_last  (result_last)
  );

  // ============================================================
  // Vectors and counters
  // ============================================================

  logic [127:0] stimulus [MAX_RECORDS];
  logic [95:0]  expected [MAX_RECORDS];
  string        stimulus_file;
  string        expected_file;

  int         cycle;
  int         errors;
  int         received;
  int         promised;
  logic [3:0] mode;

  logic        held_valid;
  logic [86:0] held_beat;
  int          stream_first_beat;
  int          stream_first_result;
  int          stream_last_result;
  int          stream_groups;
  int          stream_beats;
  int          stream_stalls;
  int          stream_batches;
  int          batch_end;
  int          reset_countdown;
  int          resets;
  int          hold_left;
  int          hold_stalls;
  int          hold_batches;
  bit          reset_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  function automatic int fraction_beats(logic [2:0] count_field);
    if (count_field == 3'd0) begin
      return 1;
    end
    if (count_field > 3'd4) begin
      return 4;
    end
    return int'(count_field);
  endfunction

  // ============================================================
  // Result checks
  // ============================================================

  // The bench drives and samples at the falling edge, clear of the rising
  // edge at which the unit samples. Ready is chosen first, then the beat
  // that the next rising edge takes is checked; result_valid does not
  // depend on result_ready.
  initial begin
    result_ready = 1'b0;
    held_valid   = 1'b0;
    held_beat    = '0;
    forever begin
      @(negedge clk);
      cycle++;

      case (mode)
        MODE_STREAM:       result_ready = 1'b1;
        MODE_MEASURE:      result_ready = 1'b1;
        MODE_BACKPRESSURE: result_ready = $urandom_range(99) < 15;
        MODE_HOLD: begin
          if (hold_left == 0 && $urandom_range(99) < 8) begin
            hold_left = $urandom_range(10, 60);
          end
          result_ready = hold_left == 0;
          if (hold_left > 0) begin
            hold_left--;
          end
        end
        default:           result_ready = $urandom_range(99) < 70;
      endcase

      if (!rst_n && (sort_ready || result_valid)) begin
        $display("ERROR: cycle %0d: sort_ready or result_valid high in reset", cycle);
        errors++;
      end
      if (!rst_n) begin
        held_valid = 1'b0;
      end

      if (reset_seen && $isunknown({sort_ready, result_valid})) begin
        $display("ERROR: cycle %0d: a control output is unknown", cycle);
        errors++;
      end
      if (result_valid === 1'b1 && $isunknown({result_last, result_user, result_data})) begin
        $display("ERROR: cycle %0d: result beat with unknown bits: last %b user %h data %h", cycle, result_last,
                 result_user, result_data);
        errors++;
      end

      if (rst_n) begin

        // A beat that was offered must be held until it is taken
        if (held_valid && (!result_valid || {result_last, result_user, result_data} !== held_beat)) begin
          $display("ERROR: cycle %0d: result beat changed before it was taken", cycle);
          errors++;
        end
        held_valid = result_valid && !result_ready;
        held_beat  = {result_last, result_user, result_data};

        if (result_valid && result_ready) begin
          if (expected[received][95]) begin
            $display("ERROR: cycle %0d: beat beyond the expected ones: %h", cycle, result_data);
            errors++;
          end else if ({result_last, result_user, result_data} !== expected[received][86:0]) begin
            $display("ERROR: cycle %0d: beat %0d is last %b user %h data %h, expected last %b user %h data %h",
                     cycle, received, result_last, result_user, result_data,
                     expected[received][86], expected[received][85:64], expected[received][63:0]);
            errors++;
          end
          received++;
          if (mode == MODE_MEASURE) begin
            if (stream_beats == 0) begin
              stream_first_result = cycle;
            end
            stream_last_result = cycle;
            stream_beats++;
          end
        end
        if (errors >= MAX_ERRORS) begin
          $fatal(1, "stopped after %0d errors", errors);
        end
      end
    end
  end

  // ============================================================
  // Stimulus
  // ============================================================

  task automatic drain();
    int waited = 0;
    while (received != promised) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        $fatal(1, "timeout: %0d of %0d beats received", received, promised);
      end
    end
  endtask

  task automatic send_beat(logic [97:0] beat);
    int   waited = 0;
    logic accepted;
    if (mode == MODE_RANDOM || mode == MODE_BACKPRESSURE) begin
      while ($urandom_range(99) < 25) begin
        sort_valid = 1'b0;
        @(negedge clk);
      end
    end
    sort_valid  = 1'b1;
    sort_keys   = beat[63:0];
    sort_group  = beat[79:64];
    sort_count  = beat[90:80];
    sort_status = beat[94:91];
    sort_nodata = beat[95];
    sort_first  = beat[96];
    sort_last   = beat[97];
    if (mode == MODE_MEASURE && stream_first_beat < 0) begin
      stream_first_beat = cycle;
    end
    do begin
      accepted = sort_ready;
      if (mode == MODE_MEASURE && !accepted) begin
        stream_stalls++;
      end
      if (mode == MODE_HOLD && !accepted) begin
        hold_stalls++;
      end
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        $fatal(1, "timeout: sort_ready stayed low");
      end
    end while (!accepted);
    sort_valid = 1'b0;
  endtask

  task automatic report_stream();
    real cycles_per_group;
    real beats_per_cycle;
    if (stream_first_beat < 0 || stream_groups == 0) begin
      return;
    end
    cycles_per_group = real'(stream_last_result - stream_first_beat) / real'(stream_groups);
    beats_per_cycle  = real'(stream_beats) / real'(stream_last_result - stream_first_result + 1);
    $display("throughput: %0d groups of 16 keys in %0d cycles from first beat to last result (%.2f a group), %0d input stall cycles",
             stream_groups, stream_last_result - stream_first_beat, cycles_per_group, stream_stalls);
    $display("throughput: first result %0d cycles after first beat, then %0d beats in %0d cycles (%.3f beats a cycle)",
             stream_first_result - stream_first_beat, stream_beats,
             stream_last_result - stream_first_result + 1, beats_per_cycle);
    if (stream_stalls != 0) begin
      $display("ERROR: the measured batch stalled the sorted stream for %0d cycles", stream_stalls);
      errors++;
    end
    stream_batches++;
  endtask

  // Holds of up to 60 cycles at result_ready are longer than seven
  // result entries can cover, so the sorted stream must stall
  task automatic report_hold();
    $display("hold: sorted stream stalled for %0d cycles", hold_stalls);
    if (hold_stalls == 0) begin
      $display("ERROR: holds at result_ready never stalled the sorted stream");
      errors++;
    end
    hold_batches++;
  endtask

  // Reset in mid-batch, then skip to the next batch's beats
  task automatic reset_in_batch();
    sort_valid = 1'b0;
    rst_n      = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n    = 1'b1;
    received = batch_end;
    promised = batch_end;
    resets++;
  endtask

  task automatic start_batch(logic [3:0] batch_mode, logic [66:0] batch_config);
    mode                = batch_mode;
    reset_countdown     = $urandom_range(RESET_AFTER_MAX, 1);
    stream_first_beat   = -1;
    hold_left           = 0;
    hold_stalls         = 0;
    stream_first_result = 0;
    stream_last_result  = 0;
    stream_groups       = 0;
    stream_beats        = 0;
    stream_stalls       = 0;
    plan_clear          = 1'b1;
    cfg_fraction        = batch_config[63:0];
    cfg_count           = batch_config[66:64];
    @(negedge clk);
    plan_clear = 1'b0;
    @(negedge clk);
  endtask

  initial begin
    automatic int index = 0;
    automatic int beats_per_group = 1;
    logic [127:0] record;

    rst_n          = 1'b0;
    plan_clear     = 1'b0;
    cfg_fraction   = '0;
    cfg_count      = '0;
    sort_valid     = 1'b0;
    sort_first     = 1'b0;
    sort_last      = 1'b0;
    sort_keys      = '0;
    sort_group     = '0;
    sort_count     = '0;
    sort_status    = '0;
    sort_nodata    = 1'b0;
    cycle          = 0;
    errors         = 0;
    received       = 0;
    promised       = 0;
    mode           = MODE_RANDOM;
    stream_batches = 0;
    hold_batches   = 0;
    hold_left      = 0;
    hold_stalls    = 0;
    batch_end      = 0;
    resets         = 0;
    stimulus_file  = "rank_select_stimulus.hex";
    expected_file  = "rank_select_expected.hex";

    void'($value$plusargs("stimulus=%s", stimulus_file));
    void'($value$plusargs("expected=%s", expected_file));
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    forever begin
      record = stimulus[index];
      index++;
      case (record[127:124])
        RECORD_CONFIG: begin
          drain();
          if (mode == MODE_MEASURE) begin
            report_stream();
          end
          if (mode == MODE_HOLD) begin
            report_hold();
          end
          beats_per_group = fraction_beats(record[66:64]);
          batch_end += int'(record[119:96]);
          start_batch(record[123:120], record[66:0]);
        end
        RECORD_BEAT: begin
          if (mode == MODE_RESET && reset_countdown == 0) begin
            continue;
          end
          if (mode == MODE_RESET) begin
            reset_countdown--;
            if (reset_countdown == 0) begin
              reset_in_batch();
              continue;
            end
          end
          send_beat(record[97:0]);
          if (record[96]) begin
            promised += beats_per_group;
            if (mode == MODE_MEASURE) begin
              stream_groups++;
            end
          end
        end
        RECORD_END: begin
          drain();
          if (mode == MODE_MEASURE) begin
            report_stream();
          end
          if (mode == MODE_HOLD) begin
            report_hold();
          end
          repeat (40) @(negedge clk);
          if (result_valid) begin
            $display("ERROR: result_valid high after the last expected beat");
            errors++;
          end
          if (stream_batches == 0 || hold_batches == 0) begin
            $display("ERROR: %0d batches measured and %0d held, expected at least one of each", stream_batches,
                     hold_batches);
            errors++;
          end
          $display("resets in mid-batch: %0d", resets);
          if (errors != 0) begin
            $fatal(1, "FAIL: %0d errors, %0d beats checked", errors, received);
          end
          $display("PASS: %0d beats checked, %0d stimulus records", received, index);
          $finish;
        end
        default: begin
          $fatal(1, "stimulus record %0d has no known type: %h", index - 1, record);
        end
      endcase
    end
  end

endmodule
