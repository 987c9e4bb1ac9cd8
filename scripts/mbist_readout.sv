// ==============================================================
// mbist_readout.sv
// Prints each MBIST_RESULT scan seen at the JTAG pins
// ==============================================================

`timescale 1ns / 1ps

module mbist_readout;

  localparam int         ResultBits  = 227;
  localparam int         RecordCount = 25;
  localparam int         RecordBits  = 9;
  localparam logic [3:0] IrIdcode      = 4'h1;
  localparam logic [3:0] IrMbistResult = 4'hA;

  typedef enum logic [3:0] {
    TestLogicReset, RunTestIdle,
    SelectDr, CaptureDr, ShiftDr, Exit1Dr, PauseDr, Exit2Dr, UpdateDr,
    SelectIr, CaptureIr, ShiftIr, Exit1Ir, PauseIr, Exit2Ir, UpdateIr
  } tap_state_t;

  // ------------------------------------------------------------
  // Controller state
  // ------------------------------------------------------------
  tap_state_t   state = TestLogicReset;
  logic [3:0]   ir_shift;
  logic [3:0]   instruction = IrIdcode;
  logic [255:0] result;
  int           bit_count;
  int           readouts;

  function automatic tap_state_t next_state(tap_state_t current, logic tms);
    case (current)
      TestLogicReset: return tms ? TestLogicReset : RunTestIdle;
      RunTestIdle:    return tms ? SelectDr : RunTestIdle;
      SelectDr:       return tms ? SelectIr : CaptureDr;
      CaptureDr:      return tms ? Exit1Dr : ShiftDr;
      ShiftDr:        return tms ? Exit1Dr : ShiftDr;
      Exit1Dr:        return tms ? UpdateDr : PauseDr;
      PauseDr:        return tms ? Exit2Dr : PauseDr;
      Exit2Dr:        return tms ? UpdateDr : ShiftDr;
      UpdateDr:       return tms ? SelectDr : RunTestIdle;
      SelectIr:       return tms ? TestLogicReset : CaptureIr;
      CaptureIr:      return tms ? Exit1Ir : ShiftIr;
      ShiftIr:        return tms ? Exit1Ir : ShiftIr;
      Exit1Ir:        return tms ? UpdateIr : PauseIr;
      PauseIr:        return tms ? Exit2Ir : PauseIr;
      Exit2Ir:        return tms ? UpdateIr : ShiftIr;
      default:        return tms ? SelectDr : RunTestIdle;
    endcase
  endfunction

  // ------------------------------------------------------------
  // Record print
  // ------------------------------------------------------------
  task automatic print_result();
    logic [RecordBits-1:0] record;
    string                 failing;
    readouts++;
    failing = "";
    $display("mbist_readout: readout %0d at %0.1f ns: DONE %b RUNNING %b", readouts, $realtime, result[0],
             result[1]);
    for (int index = 0; index < RecordCount; index++) begin
      record = result[2 + RecordBits * index +: RecordBits];
      $display("mbist_readout: readout %0d record %0d fail %b address 0x%02h", readouts, index, record[0],
               record[8:1]);
      if (record[0] !== 1'b0) begin
        failing = {failing, $sformatf(" %0d@%02h", index, record[8:1])};
      end
    end
    $display("mbist_readout: readout %0d failing records:%s", readouts, failing == "" ? " none" : failing);
  endtask

  // ------------------------------------------------------------
  // Observation
  // ------------------------------------------------------------
  // tdo changes on the falling edge, so each bit is taken on the
  // rising edge that shifts the next one in.
  always @(posedge aggregator_tb.tck or negedge aggregator_tb.trst_n) begin
    if (!aggregator_tb.trst_n) begin
      state       <= TestLogicReset;
      instruction <= IrIdcode;
    end else begin
      case (state)
        TestLogicReset: instruction <= IrIdcode;
        CaptureDr:      bit_count <= 0;
        ShiftIr:        ir_shift <= {aggregator_tb.tdi, ir_shift[3:1]};
        UpdateIr:       instruction <= ir_shift;
        ShiftDr: begin
          if (bit_count < $bits(result)) begin
            result[bit_count] <= aggregator_tb.tdo;
          end
          bit_count <= bit_count + 1;
        end
        UpdateDr: begin
          if (instruction == IrMbistResult && bit_count == ResultBits) begin
            print_result();
          end
        end
        default: ;
      endcase
      state <= next_state(state, aggregator_tb.tms);
    end
  end

endmodule
