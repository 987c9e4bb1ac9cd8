// ==============================================================
// top_mbist.sv
// Top macro MBIST engines and result collector
// ==============================================================

module top_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_start,
  input  logic         bist_pending,

  // wrapper BIST ports, shared mode
  output logic         bist_mode,

  // hash counter banks, bank b in bits [6b +: 6] and [64b +: 64]
  output logic [3:0]   counter_ren,
  output logic [23:0]  counter_raddr,
  output logic [3:0]   counter_wen,
  output logic [23:0]  counter_waddr,
  output logic [255:0] counter_wdata,
  input  logic [255:0] counter_rdata,

  // carry table
  output logic         carry_req,
  output logic         carry_write,
  output logic [5:0]   carry_addr,
  output logic [27:0]  carry_wdata,
  input  logic [27:0]  carry_rdata,

  // lane results, lane l in bits [l], [5l +: 5] and [38l +: 38]
  input  logic [3:0]   lane_bist_done,
  input  logic [19:0]  lane_bist_fail,
  input  logic [151:0] lane_bist_fail_addr,

  // to the TAP, status 00 idle 01 running 11 done, record m in [9m +: 9]
  output logic [1:0]   mbist_status,
  output logic [224:0] mbist_record
);

  logic [4:0]      engine_mode;
  logic [4:0]      engine_done;
  logic [4:0]      engine_fail;
  logic [4:0][7:0] engine_fail_addr;

  // ------------------------------------------------------------
  // Hash counter bank engines
  // ------------------------------------------------------------
  // One operation a cycle, so each access goes to either the read or
  // the write port and both take the engine address.
  for (genvar b = 0; b < 4; b++) begin : g_counter
    logic        request;
    logic        write;
    logic [5:0]  address;
    logic [63:0] wdata;

    mbist_engine #(
      .ADDR_WIDTH (6),
      .DATA_WIDTH (64),
      .DEPTH      (64)
    ) u_engine (
      .clk        (clk),
      .rst_n      (rst_n),
      .start      (bist_start),
      .bist_mode  (engine_mode[b]),
      .bist_req   (request),
      .bist_write (write),
      .bist_addr  (address),
      .bist_wdata (wdata),
      .rdata      (counter_rdata[64*b +: 64]),
      .done       (engine_done[b]),
      .fail       (engine_fail[b]),
      .fail_addr  (engine_fail_addr[b][5:0])
    );

    assign counter_ren[b]            = request && !write;
    assign counter_wen[b]            = request && write;
    assign counter_raddr[6*b +: 6]   = address;
    assign counter_waddr[6*b +: 6]   = address;
    assign counter_wdata[64*b +: 64] = wdata;

    assign engine_fail_addr[b][7:6] = 2'b00;
  end

  // ------------------------------------------------------------
  // Carry table engine
  // ------------------------------------------------------------
  mbist_engine #(
    .ADDR_WIDTH (6),
    .DATA_WIDTH (28),
    .DEPTH      (64)
  ) u_carry_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_start),
    .bist_mode  (engine_mode[4]),
    .bist_req   (carry_req),
    .bist_write (carry_write),
    .bist_addr  (carry_addr),
    .bist_wdata (carry_wdata),
    .rdata      (carry_rdata),
    .done       (engine_done[4]),
    .fail       (engine_fail[4]),
    .fail_addr  (engine_fail_addr[4][5:0])
  );

  assign engine_fail_addr[4][7:6] = 2'b00;

  assign bist_mode = |engine_mode;

  // ------------------------------------------------------------
  // Run status
  // ------------------------------------------------------------
  // The status reaches the TAP through one synchronizer per bit, so
  // every transition changes one bit but the fall from done to idle
  // when a new request is pending. That one comes within five clk cycles
  // of the Update-DR that set the enable, before the next tck edge, and
  // so before any capture can see the old DONE with the records that the
  // new run's start clears. The lanes' done from the last run stays high
  // for a few cycles after a new start, which cannot end the run early,
  // because the top engines' own done is low for over a thousand cycles.
  localparam logic [1:0] STATUS_IDLE    = 2'b00;
  localparam logic [1:0] STATUS_RUNNING = 2'b01;
  localparam logic [1:0] STATUS_DONE    = 2'b11;

  logic       start_seen;
  logic       start_rise;
  logic [3:0] lane_done_q;

  assign start_rise = bist_start && !start_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen   <= 1'b0;
      lane_done_q  <= '0;
      mbist_status <= STATUS_IDLE;
    end else begin
      start_seen  <= bist_start;
      lane_done_q <= lane_bist_done;

      if (start_rise) begin
        mbist_status <= STATUS_RUNNING;
      end else if (mbist_status == STATUS_RUNNING && !bist_start) begin
        mbist_status <= STATUS_IDLE;
      end else if (mbist_status == STATUS_DONE && bist_pending) begin
        mbist_status <= STATUS_IDLE;
      end else if (mbist_status == STATUS_RUNNING && &engine_done && &lane_done_q) begin
        mbist_status <= STATUS_DONE;
      end
    end
  end

  // ------------------------------------------------------------
  // Result records
  // ------------------------------------------------------------
  // The records are not registered here. They are read only in the
  // TAP clock, qualified by DONE, and every bit has been static since
  // before the status reached done.
  for (genvar m = 0; m < 5; m++) begin : g_top_record
    assign mbist_record[9*m +: 9] = {engine_fail_addr[m], engine_fail[m]};
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane_record
    for (genvar k = 0; k < 5; k++) begin : g_macro
      localparam int RECORD = 5 + 5 * l + k;
      localparam int LOW    = 38 * l + 8 * k;
      localparam int WIDTH  = k == 4 ? 6 : 8;

      assign mbist_record[9*RECORD +: 9] = {8'(lane_bist_fail_addr[LOW +: WIDTH]), lane_bist_fail[5*l + k]};
    end
  end

endmodule
