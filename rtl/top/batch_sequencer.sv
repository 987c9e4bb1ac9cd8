// ==============================================================
// batch_sequencer.sv
// Batch phases, fraction capture and MBIST grant
// ==============================================================

module batch_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        async_rst_n,

  // Row port
  input  logic        batch_start,
  input  logic        pass_one_end,
  input  logic        pass_two_end,
  output logic        port_open,
  output logic        pass_two_open,

  // Hash counter and planner
  input  logic        counter_idle,
  output logic        plan_start,
  input  logic        plan_done,

  // Lanes and result port
  input  logic        egress_idle,
  output logic        plan_final,
  output logic        table_clear,
  output logic        batch_done,

  // Configuration
  input  logic [2:0]  control_count,
  input  logic [31:0] fraction01,
  input  logic [31:0] fraction23,
  output logic [63:0] cfg_fraction,
  output logic [2:0]  cfg_count,
  output logic [2:0]  result_count,

  // MBIST
  input  logic        mbist_enable,
  output logic        bist_pending,
  output logic        bist_start,

  // BUSY, MBIST_ACTIVE, PASS_TWO_OPEN
  output logic [2:0]  state
);

  // ------------------------------------------------------------
  // Fraction capture
  // ------------------------------------------------------------
  // A count of 0 acts as 1 and counts above 4 act as 4. The lite_clk
  // registers are read here directly, timed as synchronous.
  logic [2:0] count_clamped;

  always_comb begin
    case (control_count)
      3'd0:    count_clamped = 3'd1;
      3'd1:    count_clamped = 3'd1;
      3'd2:    count_clamped = 3'd2;
      3'd3:    count_clamped = 3'd3;
      default: count_clamped = 3'd4;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_fraction <= 64'h0000_0000_0000_4000;
      cfg_count    <= 3'd1;
    end else if (batch_start) begin
      cfg_fraction <= {fraction23, fraction01};
      cfg_count    <= count_clamped;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_count <= 3'd1;
    end else if (plan_start) begin
      result_count <= cfg_count;
    end
  end

  // ------------------------------------------------------------
  // Front phases: pass one, plan, pass two
  // ------------------------------------------------------------
  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_PASS_ONE,
    FRONT_DRAIN,
    FRONT_PLAN,
    FRONT_PASS_TWO
  } front_t;

  front_t     front;
  logic       back_busy;
  logic       final_pending;
  logic [1:0] drain_wait;
  logic       plan_ready;

  // The counter's idle flag is only believed two cycles after the tlast
  // was handed over, so that a flag registered inside the counter is
  // also safe. The plan waits for the previous batch's last result.
  assign plan_ready = counter_idle && !back_busy && !final_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front         <= FRONT_IDLE;
      drain_wait    <= 2'd0;
      plan_start    <= 1'b0;
      pass_two_open <= 1'b0;
    end else begin
      plan_start <= 1'b0;
      case (front)
        FRONT_IDLE: begin
          if (batch_start) begin
            front <= FRONT_PASS_ONE;
          end
        end
        FRONT_PASS_ONE: begin
          if (pass_one_end) begin
            front      <= FRONT_DRAIN;
            drain_wait <= 2'd2;
          end
        end
        FRONT_DRAIN: begin
          if (drain_wait != 2'd0) begin
            drain_wait <= drain_wait - 2'd1;
          end else if (plan_ready) begin
            front      <= FRONT_PLAN;
            plan_start <= 1'b1;
          end
        end
        FRONT_PLAN: begin
          if (plan_done) begin
            front         <= FRONT_PASS_TWO;
            pass_two_open <= 1'b1;
          end
        end
        default: begin
          if (pass_two_end) begin
            front         <= FRONT_IDLE;
            pass_two_open <= 1'b0;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------
  // Final pass hand-over
  // ------------------------------------------------------------
  // The tlast beat of pass two was accepted at edge 0 and its rows are
  // written at edge 8, so plan_final is set at edge 8.
  logic [6:0] final_delay;

  // plan_final itself counts as pending: back_busy is set one edge
  // after it, and a plan started in that gap would clear the lanes in
  // the middle of their final pass.
  assign final_pending = |final_delay || plan_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_delay <= '0;
      plan_final  <= 1'b0;
    end else begin
      final_delay <= {final_delay[5:0], pass_two_end};
      plan_final  <= final_delay[6];
    end
  end

  // ------------------------------------------------------------
  // Back phases: final pass and results
  // ------------------------------------------------------------
  // egress_idle covers the lanes, the result chain and the egress, and
  // is registered once more here. A lane drops its idle two cycles after
  // a plan load reaches it, long before plan_final, yet the hold-off of
  // ten cycles spans a whole round trip from plan_final: two for the
  // relay and lane link, two for the lane's port register and idle
  // flag, four for the links of the chain, and one each for the egress
  // and the register here.
  localparam logic [3:0] BACK_HOLDOFF = 4'd10;

  logic [3:0] back_holdoff;
  logic       results_idle;
  logic       back_drained;

  assign back_drained = back_holdoff == 4'd0 && results_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results_idle <= 1'b0;
    end else begin
      results_idle <= egress_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_busy    <= 1'b0;
      back_holdoff <= 4'd0;
      batch_done   <= 1'b0;
    end else begin
      batch_done <= 1'b0;
      if (plan_final) begin
        back_busy    <= 1'b1;
        back_holdoff <= BACK_HOLDOFF;
      end else if (back_holdoff != 4'd0) begin
        back_holdoff <= back_holdoff - 4'd1;
      end else if (back_busy && back_drained) begin
        back_busy  <= 1'b0;
        batch_done <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------
  // MBIST grant
  // ------------------------------------------------------------
  // port_open falls as soon as the enable arrives. row_ingress keeps its
  // ready for a batch that has begun, so the port shuts at that batch's
  // pass-two tlast, or at once between batches. A first beat accepted
  // at the closing edge shows as batch_start in the next cycle, which
  // holds off the grant until its batch has left. bist_pending tells the
  // MBIST collector that the results it holds are no longer current.
  typedef enum logic [1:0] {
    MBIST_OFF,
    MBIST_WAIT,
    MBIST_RUN
  } mbist_t;

  mbist_t mbist;
  logic   enable_synced;
  logic   boundary;

  sync_2ff u_mbist_sync (
    .clk      (clk),
    .rst_n    (async_rst_n),
    .data_in  (mbist_enable),
    .data_out (enable_synced)
  );

  assign boundary     = front == FRONT_IDLE && !batch_start;
  assign bist_pending = enable_synced && !bist_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist       <= MBIST_OFF;
      port_open   <= 1'b1;
      bist_start  <= 1'b0;
      table_clear <= 1'b0;
    end else begin
      table_clear <= 1'b0;
      case (mbist)
        MBIST_OFF: begin
          if (enable_synced) begin
            mbist     <= MBIST_WAIT;
            port_open <= 1'b0;
          end
        end
        MBIST_WAIT: begin
          if (!enable_synced) begin
            mbist     <= MBIST_OFF;
            port_open <= 1'b1;
          end else if (boundary && !back_busy && !final_pending && back_drained) begin
            mbist      <= MBIST_RUN;
            bist_start <= 1'b1;
          end
        end
        default: begin
          if (!enable_synced) begin
            mbist       <= MBIST_OFF;
            port_open   <= 1'b1;
            bist_start  <= 1'b0;
            table_clear <= 1'b1;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------
  // STATE register
  // ------------------------------------------------------------
  assign state = {pass_two_open, bist_start, front != FRONT_IDLE || back_busy || final_pending};

endmodule
