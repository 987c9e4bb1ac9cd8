// ==============================================================
// link_relay.sv
// Register stage between the band and two lane links
// ==============================================================

module link_relay (
  input  logic         clk,
  input  logic         rst_n,
  output logic         reset_out_n,

  // Toward both lanes of the pair
  input  logic         plan_clear,
  input  logic         plan_final,
  input  logic         bist_start,
  input  logic [63:0]  cfg_fraction,
  input  logic [2:0]   cfg_count,
  output logic         plan_clear_out,
  output logic         plan_final_out,
  output logic         bist_start_out,
  output logic [63:0]  cfg_fraction_out,
  output logic [2:0]   cfg_count_out,

  // Toward each lane, lane l of the pair in slice l
  input  logic [1:0]   plan_load,
  input  logic [31:0]  plan_group,
  input  logic [21:0]  plan_count0,
  input  logic [21:0]  plan_count1,
  input  logic [1:0]   plan_carried,
  input  logic [21:0]  plan_carry_count,
  input  logic [1:0]   plan_continue,
  input  logic [3:0]   plan_status,
  output logic [1:0]   plan_load_out,
  output logic [31:0]  plan_group_out,
  output logic [21:0]  plan_count0_out,
  output logic [21:0]  plan_count1_out,
  output logic [1:0]   plan_carried_out,
  output logic [21:0]  plan_carry_count_out,
  output logic [1:0]   plan_continue_out,
  output logic [3:0]   plan_status_out,

  // From the two lane links
  input  logic [3:0]   row_claim,
  input  logic [1:0]   bist_done,
  output logic [3:0]   row_claim_out,
  output logic [1:0]   bist_done_out
);

  // ------------------------------------------------------------
  // Reset stage
  // ------------------------------------------------------------
  // The reset is delayed with the data, so that each stage leaves
  // reset in the cycle in which the first value from after the reset
  // reaches it.
  always_ff @(posedge clk) begin
    reset_out_n <= rst_n;
  end

  // ------------------------------------------------------------
  // Toward the lanes
  // ------------------------------------------------------------
  // Only the strobes are reset. The fields that they qualify come from
  // reset registers and are flushed within the minimum reset.
  always_ff @(posedge clk) begin
    if (!reset_out_n) begin
      plan_clear_out <= 1'b0;
      plan_final_out <= 1'b0;
      bist_start_out <= 1'b0;
      plan_load_out  <= '0;
    end else begin
      plan_clear_out <= plan_clear;
      plan_final_out <= plan_final;
      bist_start_out <= bist_start;
      plan_load_out  <= plan_load;
    end
  end

  always_ff @(posedge clk) begin
    cfg_fraction_out     <= cfg_fraction;
    cfg_count_out        <= cfg_count;
    plan_group_out       <= plan_group;
    plan_count0_out      <= plan_count0;
    plan_count1_out      <= plan_count1;
    plan_carried_out     <= plan_carried;
    plan_carry_count_out <= plan_carry_count;
    plan_continue_out    <= plan_continue;
    plan_status_out      <= plan_status;
  end

  // ------------------------------------------------------------
  // From the lanes
  // ------------------------------------------------------------
  // The MBIST fail bits and addresses skip this stage. They are read
  // only in the TAP clock once DONE is set, and they settle before the
  // lane's done, which takes both stages.
  always_ff @(posedge clk) begin
    if (!reset_out_n) begin
      row_claim_out <= '0;
      bist_done_out <= '0;
    end else begin
      row_claim_out <= row_claim;
      bist_done_out <= bist_done;
    end
  end

endmodule
