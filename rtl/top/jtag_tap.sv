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

  // MBIST results, clk domain
  input  logic         mbist_done,
  input  logic         mbist_running,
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
  // DONE and RUNNING come from clk and pass two-flop synchronizers. The
  // 225 record bits are taken without one, because every record bit is
  // static from before DONE rises until the next MBIST start, and a
  // start is only given through MBIST_CONTROL, never during a capture
  // of MBIST_RESULT. The records are therefore captured only when the
  // synchronized DONE is 1, and read as zero otherwise.
  logic done_sync;
  logic running_sync;

  sync_2ff u_done_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .data_in  (mbist_done),
    .data_out (done_sync)
  );

  sync_2ff u_running_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .data_in  (mbist_running),
    .data_out (running_sync)
  );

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
      MBIST_RESULT:  capture_value = {done_sync ? mbist_record : 225'b0, running_sync, done_sync};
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
