// ==============================================================
// row_ingress.sv
// Row stream port, pass tracking and pass decode
// ==============================================================

module row_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,

  // Row stream, reserved row bits and tkeep bits other than 0 and 8 unread
  input  logic         s_rows_tvalid,
  output logic         s_rows_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] s_rows_tdata,
  input  logic [15:0]  s_rows_tkeep,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_rows_tlast,
  input  logic         s_rows_tuser,

  // Sequencer
  input  logic         port_open,
  input  logic         pass_two_open,
  output logic         batch_start,
  output logic         pass_one_end,      // tlast handed to the hash counter
  output logic         pass_two_end,
  output logic         protocol_error,

  // Pass one toward the hash counter
  output logic         count_valid,
  input  logic         count_ready,
  output logic [1:0]   count_present,
  output logic [15:0]  count_group0,
  output logic [15:0]  count_group1,
  output logic [1:0]   count_continue,

  // Pass two toward the scatter router
  output logic [1:0]   row_valid,
  output logic [31:0]  row_group,
  output logic [63:0]  row_key
);

  // ------------------------------------------------------------
  // Beat fields
  // ------------------------------------------------------------
  typedef struct packed {
    logic        pass;
    logic        last;
    logic [1:0]  present;
    logic [1:0]  continues;
    logic [31:0] group;
    logic [63:0] key;
  } beat_t;

  beat_t in_beat;

  assign in_beat.pass      = s_rows_tuser;
  assign in_beat.last      = s_rows_tlast;
  assign in_beat.present   = {s_rows_tkeep[8], s_rows_tkeep[0]};
  assign in_beat.continues = {s_rows_tdata[112], s_rows_tdata[48]};
  assign in_beat.group     = {s_rows_tdata[111:96], s_rows_tdata[47:32]};
  assign in_beat.key       = {s_rows_tdata[95:64], s_rows_tdata[31:0]};

  // ------------------------------------------------------------
  // Acceptance and pass tracking
  // ------------------------------------------------------------
  // The counter needs no end marker. The request that carries the
  // tlast is marked here only to tell the sequencer when pass one has
  // been handed over.
  logic  count_last;
  logic  accept;
  logic  expect_two;
  logic  pass_one_begun;
  logic  pass_match;
  logic  keep_beat;
  logic  skid_valid;
  logic  hold_for_plan;
  logic  between_batches;

  // Pass-two beats wait at the port until the plan of their batch is
  // done, so the ready is closed on the expected pass, not on tuser.
  // port_open closes the port to new batches only, so a batch that has
  // begun keeps its ready to its pass-two tlast.
  assign hold_for_plan   = expect_two && !pass_two_open;
  assign between_batches = !expect_two && !pass_one_begun;
  assign s_rows_tready   = port_enable && (port_open || !between_batches) && !skid_valid && !hold_for_plan;
  assign accept          = s_rows_tvalid && s_rows_tready;
  assign pass_match      = s_rows_tuser == expect_two;

  // Beats with no row and no tlast, and beats of the wrong pass, are
  // accepted and go no further.
  assign keep_beat = accept && pass_match && (in_beat.present != 2'b00 || in_beat.last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_two     <= 1'b0;
      pass_one_begun <= 1'b0;
    end else if (accept && pass_match) begin
      expect_two     <= expect_two ^ s_rows_tlast;
      pass_one_begun <= !expect_two && !s_rows_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_start    <= 1'b0;
      pass_one_end   <= 1'b0;
      pass_two_end   <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      batch_start    <= accept && pass_match && !expect_two && !pass_one_begun;
      pass_one_end   <= count_valid && count_ready && count_last;
      pass_two_end   <= accept && pass_match && expect_two && s_rows_tlast;
      protocol_error <= accept && !pass_match;
    end
  end

  // ------------------------------------------------------------
  // Port and skid registers (edge 0)
  // ------------------------------------------------------------
  beat_t port_beat;
  beat_t skid_beat;
  logic  port_valid;
  logic  port_take;
  logic  port_free;

  assign port_free = !port_valid || port_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_beat  <= '0;
      skid_valid <= 1'b0;
      skid_beat  <= '0;
    end else if (port_free) begin
      if (skid_valid) begin
        port_valid <= 1'b1;
        port_beat  <= skid_beat;
        skid_valid <= 1'b0;
      end else begin
        port_valid <= keep_beat;
        port_beat  <= in_beat;
      end
    end else if (keep_beat) begin
      skid_valid <= 1'b1;
      skid_beat  <= in_beat;
    end
  end

  // ------------------------------------------------------------
  // Pass decode (edge 1)
  // ------------------------------------------------------------
  // Pass two never waits, so the skid register fills only in pass one,
  // while the hash counter holds count_ready low.
  assign port_take = port_valid && (port_beat.pass || !count_valid || count_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid    <= 1'b0;
      count_present  <= 2'b00;
      count_group0   <= '0;
      count_group1   <= '0;
      count_continue <= 2'b00;
      count_last     <= 1'b0;
    end else if (port_take && !port_beat.pass) begin
      count_valid    <= 1'b1;
      count_present  <= port_beat.present;
      count_group0   <= port_beat.group[15:0];
      count_group1   <= port_beat.group[31:16];
      count_continue <= port_beat.continues & port_beat.present;
      count_last     <= port_beat.last;
    end else if (count_ready) begin
      count_valid    <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 2'b00;
      row_group <= '0;
      row_key   <= '0;
    end else begin
      row_valid <= {2{port_take && port_beat.pass}} & port_beat.present;
      row_group <= port_beat.group;
      row_key   <= port_beat.key;
    end
  end

endmodule
