// ==============================================================
// merge_unit.sv
// Two-run merge at two keys a cycle
// ==============================================================

module merge_unit (
  input  logic        clk,
  input  logic        rst_n,

  // Jobs, run lengths in keys
  input  logic        job_valid,
  output logic        job_ready,
  input  logic [10:0] job_count_a,
  input  logic [10:0] job_count_b,
  output logic        idle,

  // Runs, two keys a beat, key 0 in [31:0]
  input  logic        a_valid,
  output logic        a_ready,
  input  logic [63:0] a_keys,
  input  logic        b_valid,
  output logic        b_ready,
  input  logic [63:0] b_keys,

  // Merged keys, the last beat of an odd job has a pad key in [63:32]
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_keys,
  output logic        out_first,
  output logic        out_last
);

  localparam logic [31:0] PAD_KEY = 32'hFFFF_FFFF;

  // A window slot holds {pad, key}. Pads compare above every real
  // key, so a run that has ended is never taken before the other.
  localparam logic [32:0] PAD_SLOT = {1'b1, PAD_KEY};

  // ------------------------------------------------------------
  // Jobs: one pending behind the active one
  // ------------------------------------------------------------
  logic        pending;
  logic [10:0] pending_count [2];
  logic [10:0] pending_beats [2];
  logic [1:0]  pending_empty;
  logic [1:0]  pending_last_odd;
  logic        active;
  logic [10:0] out_left;
  logic        first;
  logic        go;
  logic        finish;
  logic        load;

  assign job_ready = !pending;
  assign load      = pending && (!active || finish);

  // Beat counts and flags of the pending job are set on its arrival,
  // to keep them off the load path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (job_valid && job_ready) begin
      pending <= 1'b1;
    end else if (load) begin
      pending <= 1'b0;
    end
  end

  // The job fields have no reset, because they are read only while
  // pending is set
  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      pending_count[0] <= job_count_a;
      pending_count[1] <= job_count_b;
      pending_beats[0] <= (job_count_a + 11'd1) >> 1;
      pending_beats[1] <= (job_count_b + 11'd1) >> 1;
      pending_empty    <= {job_count_b == '0, job_count_a == '0};
      pending_last_odd <= {job_count_b == 11'd1, job_count_a == 11'd1};
    end
  end

  // ------------------------------------------------------------
  // Run windows
  // ------------------------------------------------------------
  // Each run keeps up to five keys. A beat is taken only while the
  // window holds three keys or fewer, so the ready never waits on the
  // compare, and a window that took two keys still holds two.
  logic [1:0]        in_valid;
  logic [1:0][63:0]  in_keys;
  logic [1:0]        in_ready;
  logic [1:0]        pull;
  logic [4:0][32:0]  slot [2];
  logic [2:0]        fill [2];
  logic [10:0]       beats [2];
  logic [1:0]        odd;
  logic [1:0]        have;
  logic [1:0][1:0]   consume;

  assign in_valid = {b_valid, a_valid};
  assign in_keys  = {b_keys, a_keys};
  assign a_ready  = in_ready[0];
  assign b_ready  = in_ready[1];

  for (genvar r = 0; r < 2; r++) begin : g_run
    logic              last_odd;
    logic [32:0]       key_low;
    logic [32:0]       key_high;
    logic [6:0][32:0]  extended;
    logic [4:0][32:0]  next_slot;
    logic [2:0]        kept;

    assign have[r]     = fill[r] >= 3'd2 || beats[r] == '0;
    assign in_ready[r] = load ? !pending_empty[r] : active && beats[r] != '0 && fill[r] <= 3'd3;
    assign pull[r]     = in_ready[r] && in_valid[r];

    // The second key of the last beat of an odd run is a pad
    assign last_odd = load ? pending_last_odd[r] : beats[r] == 11'd1 && odd[r];
    assign key_low  = {1'b0, in_keys[r][31:0]};
    assign key_high = last_odd ? PAD_SLOT : {1'b0, in_keys[r][63:32]};

    // Window with the incoming beat placed after the kept keys
    always_comb begin
      for (int i = 0; i < 7; i++) begin
        if (i < 5 && 3'(i) < fill[r]) begin
          extended[i] = slot[r][i];
        end else if (pull[r] && 3'(i) == fill[r]) begin
          extended[i] = key_low;
        end else if (pull[r] && 3'(i) == fill[r] + 3'd1) begin
          extended[i] = key_high;
        end else begin
          extended[i] = PAD_SLOT;
        end
      end
    end

    always_comb begin
      for (int i = 0; i < 5; i++) begin
        next_slot[i] = extended[i + int'(consume[r])];
      end
    end

    assign kept = fill[r] > 3'(consume[r]) ? fill[r] - 3'(consume[r]) : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot[r]  <= {5{PAD_SLOT}};
        fill[r]  <= '0;
        beats[r] <= '0;
        odd[r]   <= 1'b0;
      end else if (load) begin
        slot[r]  <= pull[r] ? {PAD_SLOT, PAD_SLOT, PAD_SLOT, key_high, key_low} : {5{PAD_SLOT}};
        fill[r]  <= pull[r] ? 3'd2 : 3'd0;
        beats[r] <= pending_beats[r] - 11'(pull[r]);
        odd[r]   <= pending_count[r][0];
      end else begin
        slot[r]  <= next_slot;
        fill[r]  <= kept + (pull[r] ? 3'd2 : 3'd0);
        beats[r] <= beats[r] - 11'(pull[r]);
      end
    end
  end

  // ------------------------------------------------------------
  // Compare and advance
  // ------------------------------------------------------------
  // The two smallest heads leave each cycle: both of A, both of B,
  // or one of each. Ties go to A. This is the one-cycle loop of the
  // unit: one compare of the registered heads, then one select.
  logic        out_space;
  logic        take_aa;
  logic        take_bb;
  logic        a_first;
  logic [63:0] merged;

  assign go     = active && have[0] && have[1] && out_space;
  assign finish = go && out_left <= 11'd2;

  assign take_aa = slot[0][1] <= slot[1][0];
  assign take_bb = !take_aa && slot[1][1] < slot[0][0];
  assign a_first = slot[0][0] <= slot[1][0];

  always_comb begin
    consume[0] = 2'd0;
    consume[1] = 2'd0;
    if (go) begin
      if (take_aa) begin
        consume[0] = 2'd2;
      end else if (take_bb) begin
        consume[1] = 2'd2;
      end else begin
        consume[0] = 2'd1;
        consume[1] = 2'd1;
      end
    end
  end

  always_comb begin
    if (take_aa) begin
      merged = {slot[0][1][31:0], slot[0][0][31:0]};
    end else if (take_bb) begin
      merged = {slot[1][1][31:0], slot[1][0][31:0]};
    end else if (a_first) begin
      merged = {slot[1][0][31:0], slot[0][0][31:0]};
    end else begin
      merged = {slot[0][0][31:0], slot[1][0][31:0]};
    end
    if (out_left == 11'd1) begin
      merged[63:32] = PAD_KEY;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active   <= 1'b0;
      out_left <= '0;
      first    <= 1'b0;
    end else if (load) begin
      active   <= 1'b1;
      out_left <= pending_count[0] + pending_count[1];
      first    <= 1'b1;
    end else if (go) begin
      active   <= !finish;
      out_left <= finish ? '0 : out_left - 11'd2;
      first    <= 1'b0;
    end
  end

  // ------------------------------------------------------------
  // Output queue
  // ------------------------------------------------------------
  // Two entries let the loop run on a registered space check while
  // the consumer takes a beat every cycle.
  logic queue_ready;

  assign out_space = queue_ready;

  // The fill level is not needed here
  /* verilator lint_off PINCONNECTEMPTY */
  fifo_sync #(.WIDTH(66), .DEPTH(2), .RESET_DATA(1'b0)) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (go),
    .in_ready  (queue_ready),
    .in_data   ({first, finish, merged}),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  ({out_first, out_last, out_keys}),
    .level     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign idle = !active && !pending && !out_valid;

endmodule
