// ==============================================================
// jtag_tap.sv
// IEEE 1149.1 TAP controller and data registers
// ==============================================================

module jtag_tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // test controls, tck domain
  output logic         test_mode,
  output logic         mbist_enable,

  // MBIST results, clk domain, and the core reset port
  input  logic         async_rst_n,
  input  logic [1:0]   mbist_status,
  input  logic [224:0] mbist_record
);

  localparam logic [31:0] IDCODE_VALUE  = 32'h0A66_A001;
  localparam logic [3:0]  IR_CAPTURE    = 4'b0101;
  localparam logic [3:0]  IDCODE        = 4'h1;
  localparam logic [3:0]  TEST_MODE     = 4'h8;
  localparam logic [3:0]  MBIST_CONTROL = 4'h9;
  localparam logic [3:0]  MBIST_RESULT  = 4'hA;
  localparam int          RESULT_BITS   = 2 + 225;

  // ------------------------------------------------------------
  // Controller
  // ------------------------------------------------------------
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // Every TAP flop resets asynchronously on trst_n, so the reset needs
  // no tck edge. These flops are kept out of the scan chains.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ------------------------------------------------------------
  // Instruction register
  // ------------------------------------------------------------
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift    <= IR_CAPTURE;
      instruction <= IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= IR_CAPTURE;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end

      if (state == TEST_LOGIC_RESET) begin
        instruction <= IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  // ------------------------------------------------------------
  // MBIST result crossing
  // ------------------------------------------------------------
  // The status code (00 idle, 01 running, 11 done) changes one bit at a
  // time while tck can sample it, so the two synchronizers give the old
  // code or the new one. Its one change of two bits, from done to idle
  // when a new request reaches the core, comes within a few clk cycles
  // of the update that sets the enable, before the next tck edge. The
  // start that clears the records follows it, and a capture of
  // MBIST_RESULT needs an IR scan after that update, so no capture
  // pairs an earlier run's DONE with records being cleared.
  //
  // rst_n clears the synchronizers directly, within the one clk period
  // to which its path is constrained, while the core clears the code and
  // the records at the third clk edge after the assertion, so DONE
  // falls here first. At the release the core's code is still idle and
  // no stage changes.
  logic status_clear_n;
  logic done_sync;
  logic started_sync;
  logic running_sync;

  assign status_clear_n = trst_n && async_rst_n;

  sync_2ff u_done_sync (
    .clk      (tck),
    .rst_n    (status_clear_n),
    .data_in  (mbist_status[1]),
    .data_out (done_sync)
  );

  sync_2ff u_started_sync (
    .clk      (tck),
    .rst_n    (status_clear_n),
    .data_in  (mbist_status[0]),
    .data_out (started_sync)
  );

  assign running_sync = started_sync && !done_sync;

  // The records cross without a synchronizer and are masked while DONE
  // reads 0. The mask is held one tck cycle longer, because rst_n clears
  // DONE at any time: a capture at that edge may take the DONE bit as 1
  // or 0, and takes the records unmasked, still those from before the
  // reset.
  logic done_held;
  logic record_valid;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_held <= 1'b0;
    end else begin
      done_held <= done_sync;
    end
  end

  assign record_valid = done_sync || done_held;

  // ------------------------------------------------------------
  // Data registers
  // ------------------------------------------------------------
  // One shift register serves every instruction. Bit 0 goes to tdo,
  // and tdi enters at the top bit of the selected register.
  logic                   select_idcode;
  logic                   select_result;
  logic                   select_one_bit;
  logic [RESULT_BITS-1:0] capture_value;
  logic [RESULT_BITS-1:0] shift_value;
  logic [RESULT_BITS-1:0] data_shift;

  assign select_idcode  = instruction == IDCODE;
  assign select_result  = instruction == MBIST_RESULT;
  assign select_one_bit = !select_idcode && !select_result;

  always_comb begin
    case (instruction)
      IDCODE:        capture_value = RESULT_BITS'(IDCODE_VALUE);
      TEST_MODE:     capture_value = RESULT_BITS'(test_mode);
      MBIST_CONTROL: capture_value = RESULT_BITS'(mbist_enable);
      MBIST_RESULT:  capture_value = {record_valid ? mbist_record : 225'b0, running_sync, done_sync};
      default:       capture_value = '0;
    endcase
  end

  always_comb begin
    shift_value = {tdi, data_shift[RESULT_BITS-1:1]};
    if (select_idcode) begin
      shift_value[31] = tdi;
    end
    if (select_one_bit) begin
      shift_value[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= capture_value;
    end else if (state == SHIFT_DR) begin
      data_shift <= shift_value;
    end
  end

  // ------------------------------------------------------------
  // Test controls
  // ------------------------------------------------------------
  // Test-Logic-Reset clears both, whether reached by trst_n or by tms.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode    <= 1'b0;
      mbist_enable <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode    <= 1'b0;
      mbist_enable <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (instruction == TEST_MODE) begin
        test_mode <= data_shift[0];
      end
      if (instruction == MBIST_CONTROL) begin
        mbist_enable <= data_shift[0];
      end
    end
  end

  // ------------------------------------------------------------
  // tdo, falling edge
  // ------------------------------------------------------------
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
