// ==============================================================
// scatter_router.sv
// Pass-two row broadcast and unclaimed row check
// ==============================================================

module scatter_router (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   broadcast_rst_n,

  // Pass decode register
  input  logic [1:0]   in_valid,
  input  logic [31:0]  in_group,
  input  logic [63:0]  in_key,

  // One copy of the second stage for each lane
  output logic [7:0]   lane_row_valid,
  output logic [127:0] lane_row_group,
  output logic [255:0] lane_row_key,

  // Claims, two bits for each lane, after the lane link and relay
  input  logic [7:0]   lane_row_claim,
  output logic [1:0]   unclaimed
);

  // ------------------------------------------------------------
  // Broadcast stage 1 (edge 2)
  // ------------------------------------------------------------
  logic [1:0]  stage_valid;
  logic [31:0] stage_group;
  logic [63:0] stage_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 2'b00;
      stage_group <= '0;
      stage_key   <= '0;
    end else begin
      stage_valid <= in_valid;
      stage_group <= in_group;
      stage_key   <= in_key;
    end
  end

  // ------------------------------------------------------------
  // Broadcast stage 2 (edge 3)
  // ------------------------------------------------------------
  // One register for each lane, placed above its lane, so that no net
  // of the last stage runs the length of the strip. Each takes the
  // reset of its lane's relay, which is one cycle later than the band's.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!broadcast_rst_n[lane]) begin
        lane_row_valid[2*lane +: 2]  <= 2'b00;
        lane_row_group[32*lane +: 32] <= '0;
        lane_row_key[64*lane +: 64]   <= '0;
      end else begin
        lane_row_valid[2*lane +: 2]  <= stage_valid;
        lane_row_group[32*lane +: 32] <= stage_group;
        lane_row_key[64*lane +: 64]   <= stage_key;
      end
    end
  end

  // ------------------------------------------------------------
  // Unclaimed rows
  // ------------------------------------------------------------
  // A lane claims at edge 6 what it was sent at edge 3. The claims pass
  // the lane link and the relay, two registers, before the OR, so the
  // sent rows are delayed five cycles after the second stage to meet
  // them.
  logic [5:0][1:0] sent_delay;
  logic [1:0]      claim_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_delay <= '0;
      unclaimed  <= 2'b00;
    end else begin
      sent_delay <= {sent_delay[4:0], stage_valid};
      unclaimed  <= sent_delay[5] & ~claim_any;
    end
  end

  assign claim_any = lane_row_claim[1:0] | lane_row_claim[3:2] | lane_row_claim[5:4] | lane_row_claim[7:6];

endmodule
