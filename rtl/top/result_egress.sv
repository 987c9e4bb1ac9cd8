// ==============================================================
// result_egress.sv
// Result port arbitration over the lane chain and planner
// ==============================================================

module result_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,

  // Result chain from the last lane link, beats as the port carries them
  input  logic         chain_valid,
  output logic         chain_ready,
  input  logic [88:0]  chain_beat,
  input  logic         chain_idle,

  // Unplaced group records from the planner
  input  logic         unplaced_valid,
  output logic         unplaced_ready,
  input  logic [15:0]  unplaced_group,
  input  logic [2:0]   fraction_count,

  // Result stream
  output logic         m_results_tvalid,
  input  logic         m_results_tready,
  output logic [63:0]  m_results_tdata,
  output logic [23:0]  m_results_tuser,
  output logic         m_results_tlast,

  // Status and batch accounting
  output logic [2:0]   status_seen,
  output logic         idle
);

  localparam int SOURCES      = 2;
  localparam int CHAIN        = 0;
  localparam int PLANNER      = 1;
  localparam int BEAT_WIDTH   = 64 + 24 + 1;
  localparam int QUEUE_DEPTH  = 2;

  localparam logic [3:0] STATUS_UNPLACED = 4'd1;

  // ------------------------------------------------------------
  // Planner records as beats
  // ------------------------------------------------------------
  // The records wait in two entries here, so that the ready toward the
  // planner is a flop. An unplaced group gives one beat for each
  // configured fraction, with zero data and lane 0, and its record is
  // released after its last beat.
  logic        record_valid;
  logic        record_done;
  logic [15:0] record_group;
  logic [1:0]  fraction;
  logic        planner_last;
  logic [23:0] planner_user;

  /* verilator lint_off PINCONNECTEMPTY */
  fifo_sync #(
    .WIDTH (16),
    .DEPTH (2)
  ) u_records (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (unplaced_valid),
    .in_ready  (unplaced_ready),
    .in_data   (unplaced_group),
    .out_valid (record_valid),
    .out_ready (record_done),
    .out_data  (record_group),
    .level     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign planner_last = {1'b0, fraction} == fraction_count - 3'd1;
  assign planner_user = {2'd0, STATUS_UNPLACED, fraction, record_group};

  // ------------------------------------------------------------
  // Source selection
  // ------------------------------------------------------------
  logic [SOURCES-1:0]                 source_valid;
  logic [SOURCES-1:0]                 source_last;
  logic [SOURCES-1:0][BEAT_WIDTH-1:0] source_beat;
  logic [SOURCES-1:0]                 grant;
  logic                               locked;
  logic                               queue_ready;
  logic                               take;
  logic                               take_last;
  logic [BEAT_WIDTH-1:0]              take_beat;

  assign source_valid = {record_valid, chain_valid};
  assign source_last  = {planner_last, chain_beat[0]};

  assign source_beat[CHAIN]   = chain_beat;
  assign source_beat[PLANNER] = {64'd0, planner_user, planner_last};

  assign chain_ready = grant[CHAIN] && queue_ready;
  assign take        = |(grant & source_valid) && queue_ready;
  assign take_last   = take && |(grant & source_last);
  assign record_done = take_last && grant[PLANNER];

  always_comb begin
    take_beat = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (grant[source]) begin
        take_beat = take_beat | source_beat[source];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fraction <= 2'd0;
    end else if (take && grant[PLANNER]) begin
      fraction <= planner_last ? 2'd0 : fraction + 2'd1;
    end
  end

  // ------------------------------------------------------------
  // Round-robin grant
  // ------------------------------------------------------------
  // A source keeps the grant from the first beat of a group to its
  // last, so the beats of a group leave together. Between groups the
  // grant moves to the other source when it has a beat.
  logic [SOURCES-1:0] next_grant;
  logic               move;

  assign move = take_last || (!locked && !(|(grant & source_valid)));

  always_comb begin
    next_grant = grant;
    for (int step = SOURCES; step >= 1; step--) begin
      for (int source = 0; source < SOURCES; source++) begin
        if (grant[source] && source_valid[(source + step) % SOURCES]) begin
          next_grant = SOURCES'(1) << ((source + step) % SOURCES);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant  <= SOURCES'(1);
      locked <= 1'b0;
    end else begin
      if (move) begin
        grant <= next_grant;
      end
      if (take) begin
        locked <= !take_last;
      end
    end
  end

  // ------------------------------------------------------------
  // Beat queue
  // ------------------------------------------------------------
  // The queue's ready comes from its fill level alone, so the ready to
  // the chain is a flop and an AND gate.
  logic                  queue_valid;
  logic                  queue_pop;
  logic [BEAT_WIDTH-1:0] queue_beat;
  logic [1:0]            queue_level;

  fifo_sync #(
    .WIDTH (BEAT_WIDTH),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (take),
    .in_ready  (queue_ready),
    .in_data   (take_beat),
    .out_valid (queue_valid),
    .out_ready (queue_pop),
    .out_data  (queue_beat),
    .level     (queue_level)
  );

  // ------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------
  logic output_valid;
  logic handshake;

  assign m_results_tvalid = output_valid && port_enable;
  assign handshake        = m_results_tvalid && m_results_tready;
  assign queue_pop        = !output_valid || handshake;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid    <= 1'b0;
      m_results_tdata <= '0;
      m_results_tuser <= '0;
      m_results_tlast <= 1'b0;
    end else if (queue_pop) begin
      output_valid <= queue_valid;
      {m_results_tdata, m_results_tuser, m_results_tlast} <= queue_beat;
    end
  end

  // ------------------------------------------------------------
  // Status and idle
  // ------------------------------------------------------------
  // tready reaches only flops beside the output register. The beat that
  // left and its status are registered here and decoded a cycle later,
  // because STATUS is kept at the far end of the band. Idle covers the
  // lanes and the chain through chain_idle, and the planner's records
  // from its own queue on.
  logic       beat_left;
  logic [3:0] left_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_left   <= 1'b0;
      status_seen <= 3'b000;
      idle        <= 1'b0;
    end else begin
      beat_left      <= handshake;
      status_seen[0] <= beat_left && left_status == 4'd1;
      status_seen[1] <= beat_left && left_status == 4'd2;
      status_seen[2] <= beat_left && left_status == 4'd3;
      idle           <= chain_idle && !unplaced_valid && !(|source_valid) && !locked && queue_level == '0 && !output_valid;
    end
  end

  always_ff @(posedge clk) begin
    left_status <= m_results_tuser[21:18];
  end

endmodule
