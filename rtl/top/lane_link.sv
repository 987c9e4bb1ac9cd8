// ==============================================================
// lane_link.sv
// Register stage and result chain node above one lane
// ==============================================================

module lane_link #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset_in_n,
  output logic        lane_rst_n,

  // Plan, configuration and MBIST start from the relay
  input  logic        plan_clear_in,
  input  logic        plan_load_in,
  input  logic [15:0] plan_group_in,
  input  logic [10:0] plan_count0_in,
  input  logic [10:0] plan_count1_in,
  input  logic        plan_carried_in,
  input  logic [10:0] plan_carry_count_in,
  input  logic        plan_continue_in,
  input  logic [1:0]  plan_status_in,
  input  logic        plan_final_in,
  input  logic [63:0] cfg_fraction_in,
  input  logic [2:0]  cfg_count_in,
  input  logic        bist_start_in,

  // Lane inputs
  output logic        plan_clear,
  output logic        plan_load,
  output logic [15:0] plan_group,
  output logic [10:0] plan_count0,
  output logic [10:0] plan_count1,
  output logic        plan_carried,
  output logic [10:0] plan_carry_count,
  output logic        plan_continue,
  output logic [1:0]  plan_status,
  output logic        plan_final,
  output logic [63:0] cfg_fraction,
  output logic [2:0]  cfg_count,
  output logic        bist_start,

  // Lane outputs toward the relay
  input  logic [1:0]  row_claim,
  input  logic        bist_done,
  input  logic [4:0]  bist_fail,
  input  logic [37:0] bist_fail_addr,
  output logic [1:0]  row_claim_out,
  output logic        bist_done_out,
  output logic [4:0]  bist_fail_out,
  output logic [37:0] bist_fail_addr_out,

  // Lane result port
  input  logic        result_valid,
  output logic        result_ready,
  input  logic [63:0] result_data,
  input  logic [21:0] result_user,
  input  logic        result_last,
  input  logic        lane_idle,

  // Result chain, from the link to the west and on toward the egress.
  // A beat is {data[63:0], lane[1:0], user[21:0], last}.
  input  logic        chain_in_valid,
  output logic        chain_in_ready,
  input  logic [88:0] chain_in_beat,
  input  logic        chain_in_idle,
  output logic        chain_out_valid,
  input  logic        chain_out_ready,
  output logic [88:0] chain_out_beat,
  output logic        chain_out_idle
);

  // ------------------------------------------------------------
  // Reset stage
  // ------------------------------------------------------------
  // The lane's rst_n and this stage's own reset. It trails the relay's
  // by one cycle, as the plan and configuration do.
  always_ff @(posedge clk) begin
    lane_rst_n <= reset_in_n;
  end

  // ------------------------------------------------------------
  // Toward the lane
  // ------------------------------------------------------------
  // Only the strobes are reset, as in the relay
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      plan_clear <= 1'b0;
      plan_load  <= 1'b0;
      plan_final <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      plan_clear <= plan_clear_in;
      plan_load  <= plan_load_in;
      plan_final <= plan_final_in;
      bist_start <= bist_start_in;
    end
  end

  always_ff @(posedge clk) begin
    plan_group       <= plan_group_in;
    plan_count0      <= plan_count0_in;
    plan_count1      <= plan_count1_in;
    plan_carried     <= plan_carried_in;
    plan_carry_count <= plan_carry_count_in;
    plan_continue    <= plan_continue_in;
    plan_status      <= plan_status_in;
    cfg_fraction     <= cfg_fraction_in;
    cfg_count        <= cfg_count_in;
  end

  // ------------------------------------------------------------
  // From the lane
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      row_claim_out <= '0;
      bist_done_out <= 1'b0;
    end else begin
      row_claim_out <= row_claim;
      bist_done_out <= bist_done;
    end
  end

  always_ff @(posedge clk) begin
    bist_fail_out      <= bist_fail;
    bist_fail_addr_out <= bist_fail_addr;
  end

  // ------------------------------------------------------------
  // Result buffer
  // ------------------------------------------------------------
  // Two entries, so that both readies are decoded from the fill level
  // and the chain runs a beat a cycle.
  logic [1:0][88:0] entries;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       level;
  logic             buffer_ready;
  logic             offer_valid;
  logic [88:0]      offer_beat;
  logic             push;
  logic             pop;

  assign buffer_ready    = level != 2'd2;
  assign chain_out_valid = level != 2'd0;
  assign chain_out_beat  = entries[read_pointer];
  assign push            = offer_valid && buffer_ready;
  assign pop             = chain_out_valid && chain_out_ready;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      level         <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      if (push && !pop) begin
        level <= level + 2'd1;
      end else if (pop && !push) begin
        level <= level - 2'd1;
      end
    end
  end

  // The free entry is written in every cycle that has room, so the
  // valid from the link to the west, which comes a lane's width away,
  // reaches the pointers and turn flags but never the data enables.
  always_ff @(posedge clk) begin
    if (buffer_ready) begin
      entries[write_pointer] <= offer_beat;
    end
  end

  // ------------------------------------------------------------
  // Source selection
  // ------------------------------------------------------------
  logic [88:0] local_beat;

  assign local_beat = {result_data, 2'(LANE), result_user, result_last};

  if (LANE == 0) begin : g_first

    assign offer_valid    = result_valid;
    assign offer_beat     = local_beat;
    assign result_ready   = buffer_ready;
    assign chain_in_ready = 1'b0;

  end else begin : g_merge

    // The lane and the chain take turns by whole groups. After a group
    // of its own lane, the link serves up to LANE groups of the chain,
    // which carries LANE lanes, so that every lane gets an equal share
    // of the port. A side with nothing to send yields at once.
    localparam int CREDIT_WIDTH = $clog2(LANE + 1);

    logic                    serve_local;
    logic                    locked;
    logic [CREDIT_WIDTH-1:0] credit;
    logic                    other_valid;
    logic                    group_end;

    assign offer_valid    = serve_local ? result_valid : chain_in_valid;
    assign offer_beat     = serve_local ? local_beat : chain_in_beat;
    assign result_ready   = serve_local && buffer_ready;
    assign chain_in_ready = !serve_local && buffer_ready;
    assign other_valid    = serve_local ? chain_in_valid : result_valid;
    assign group_end      = push && offer_beat[0];

    always_ff @(posedge clk) begin
      if (!lane_rst_n) begin
        serve_local <= 1'b1;
        locked      <= 1'b0;
        credit      <= '0;
      end else begin
        if (push) begin
          locked <= !offer_beat[0];
        end
        if (group_end && serve_local) begin
          serve_local <= 1'b0;
          credit      <= CREDIT_WIDTH'(LANE);
        end else if (group_end) begin
          credit <= credit - CREDIT_WIDTH'(1);
          if (credit == CREDIT_WIDTH'(1)) begin
            serve_local <= 1'b1;
          end
        end else if (!locked && !offer_valid && other_valid) begin
          serve_local <= !serve_local;
          credit      <= CREDIT_WIDTH'(LANE);
        end
      end
    end

  end

  // ------------------------------------------------------------
  // Idle
  // ------------------------------------------------------------
  // Each link adds its lane and its buffer to the idle flag of the
  // links to the west. A beat moves east at most one link a cycle and
  // the flag exactly one, so the flag never shows the chain idle while
  // a beat is still on its way to the egress.
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      chain_out_idle <= 1'b0;
    end else begin
      chain_out_idle <= chain_in_idle && lane_idle && !result_valid && level == 2'd0;
    end
  end

endmodule
