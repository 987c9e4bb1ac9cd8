// ==============================================================
// mbist_engine.sv
// March, checkerboard and address-parity test of one macro
// ==============================================================

module mbist_engine #(
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 64,
  parameter int DEPTH      = 256
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,

  // wrapper BIST port
  output logic                  bist_mode,
  output logic                  bist_req,
  output logic                  bist_write,
  output logic [ADDR_WIDTH-1:0] bist_addr,
  output logic [DATA_WIDTH-1:0] bist_wdata,
  input  logic [DATA_WIDTH-1:0] rdata,

  // results, held until the next start
  output logic                  done,
  output logic                  fail,
  output logic [ADDR_WIDTH-1:0] fail_addr
);

  localparam logic [ADDR_WIDTH-1:0] LAST_ADDR    = ADDR_WIDTH'(DEPTH - 1);
  localparam logic [3:0]            LAST_ELEMENT = 4'd13;
  localparam int                    GROUP_WIDTH  = 8;
  localparam int                    GROUPS       = (DATA_WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;

  // ------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------
  logic                  start_seen;
  logic                  start_rise;
  logic                  running;
  logic                  issuing;
  logic [1:0]            drain_count;
  logic [3:0]            element;
  logic                  second_op;
  logic [ADDR_WIDTH-1:0] address;

  assign start_rise = start && !start_seen;

  // ------------------------------------------------------------
  // Element decode
  // ------------------------------------------------------------
  // The sequence follows "Study of methods for checking memory chips of
  // radio-electronic equipment", chapter III, section 2.1, tests 2
  // (checkerboard), 3 (read and write forward and backward, taken to
  // the six elements of March C-) and 6 (address parity). The
  // checkerboard also alternates by bit, as section 2.2 asks for words.
  //
  //   element   order  operations   data
  //   0         up     w0           solid
  //   1         up     r0, w1       solid
  //   2         up     r1, w0       solid
  //   3         down   r0, w1       solid
  //   4         down   r1, w0       solid
  //   5         up     r0           solid
  //   6 to 9    up     w, r, w, r   checkerboard, then its inverse
  //   10 to 13  up     w, r, w, r   address parity, then its inverse
  //
  // A run is 18N operations, and done rises 18N + 4 cycles after the
  // edge that first sees start high.
  logic element_two_ops;
  logic element_down;
  logic element_next_down;
  logic element_read;
  logic element_value;
  logic element_checker;
  logic element_parity;

  always_comb begin
    element_two_ops   = 1'b0;
    element_down      = 1'b0;
    element_next_down = 1'b0;
    element_read      = 1'b0;
    element_value     = 1'b0;
    element_checker   = 1'b0;
    element_parity    = 1'b0;
    case (element)
      4'd1: begin
        element_two_ops = 1'b1;
        element_read    = 1'b1;
      end
      4'd2: begin
        element_two_ops   = 1'b1;
        element_next_down = 1'b1;
        element_read      = 1'b1;
        element_value     = 1'b1;
      end
      4'd3: begin
        element_two_ops   = 1'b1;
        element_down      = 1'b1;
        element_next_down = 1'b1;
        element_read      = 1'b1;
      end
      4'd4: begin
        element_two_ops = 1'b1;
        element_down    = 1'b1;
        element_read    = 1'b1;
        element_value   = 1'b1;
      end
      4'd5: begin
        element_read = 1'b1;
      end
      4'd6: begin
        element_checker = 1'b1;
      end
      4'd7: begin
        element_read    = 1'b1;
        element_checker = 1'b1;
      end
      4'd8: begin
        element_value   = 1'b1;
        element_checker = 1'b1;
      end
      4'd9: begin
        element_read    = 1'b1;
        element_value   = 1'b1;
        element_checker = 1'b1;
      end
      4'd10: begin
        element_parity = 1'b1;
      end
      4'd11: begin
        element_read   = 1'b1;
        element_parity = 1'b1;
      end
      4'd12: begin
        element_value  = 1'b1;
        element_parity = 1'b1;
      end
      4'd13: begin
        element_read   = 1'b1;
        element_value  = 1'b1;
        element_parity = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // ------------------------------------------------------------
  // Operation of this cycle
  // ------------------------------------------------------------
  // The second operation of a two-operation element writes the
  // inverse of what the first one read.
  logic op_read;
  logic op_value;
  logic op_even;
  logic op_odd;
  logic address_last;
  logic element_end;

  assign op_read  = element_read && !second_op;
  assign op_value = element_value ^ second_op;
  assign op_even  = op_value ^ (element_checker && address[0]) ^ (element_parity && ^address);
  assign op_odd   = op_even ^ element_checker;

  assign address_last = element_down ? address == '0 : address == LAST_ADDR;
  assign element_end  = address_last && (second_op || !element_two_ops);

  // ------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen  <= 1'b0;
      running     <= 1'b0;
      issuing     <= 1'b0;
      drain_count <= '0;
      element     <= '0;
      second_op   <= 1'b0;
      address     <= '0;
      done        <= 1'b0;
    end else begin
      start_seen <= start;

      if (start_rise) begin
        running     <= 1'b1;
        issuing     <= 1'b1;
        drain_count <= 2'd3;
        element     <= '0;
        second_op   <= 1'b0;
        address     <= '0;
        done        <= 1'b0;
      end else if (!start) begin
        running <= 1'b0;
        issuing <= 1'b0;
      end else if (issuing) begin
        if (element_two_ops && !second_op) begin
          second_op <= 1'b1;
        end else if (!element_end) begin
          second_op <= 1'b0;
          address   <= element_down ? address - 1'b1 : address + 1'b1;
        end else begin
          second_op <= 1'b0;
          address   <= element_next_down ? LAST_ADDR : '0;
          element   <= element + 1'b1;
          issuing   <= element != LAST_ELEMENT;
        end
      end else if (running) begin
        drain_count <= drain_count - 1'b1;
        if (drain_count == '0) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

  assign bist_mode = running;

  // ------------------------------------------------------------
  // Port register, also compare stage 0
  // ------------------------------------------------------------
  logic issue;
  logic data_even;
  logic data_odd;

  assign issue = issuing && start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_req   <= 1'b0;
      bist_write <= 1'b0;
      bist_addr  <= '0;
      data_even  <= 1'b0;
      data_odd   <= 1'b0;
    end else begin
      bist_req   <= issue;
      bist_write <= !op_read;
      bist_addr  <= address;
      data_even  <= op_even;
      data_odd   <= op_odd;
    end
  end

  for (genvar i = 0; i < DATA_WIDTH; i++) begin : g_wdata
    assign bist_wdata[i] = i % 2 == 0 ? data_even : data_odd;
  end

  // ------------------------------------------------------------
  // Read pipeline to the macro output
  // ------------------------------------------------------------
  // Read data leaves the macro two cycles after the port register,
  // so the expected pattern and address wait in two stages.
  logic [1:0]                 pipe_valid;
  logic [1:0]                 pipe_even;
  logic [1:0]                 pipe_odd;
  logic [1:0][ADDR_WIDTH-1:0] pipe_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_even  <= '0;
      pipe_odd   <= '0;
      pipe_addr  <= '0;
    end else begin
      pipe_valid <= {pipe_valid[0], bist_req && !bist_write};
      pipe_even  <= {pipe_even[0], data_even};
      pipe_odd   <= {pipe_odd[0], data_odd};
      pipe_addr  <= {pipe_addr[0], bist_addr};
    end
  end

  // ------------------------------------------------------------
  // Compare, groups of eight bits
  // ------------------------------------------------------------
  logic [DATA_WIDTH-1:0] mismatch;
  logic [GROUPS-1:0]     group_mismatch;
  logic [GROUPS-1:0]     compare_mismatch;
  logic                  compare_valid;
  logic [ADDR_WIDTH-1:0] compare_addr;

  for (genvar i = 0; i < DATA_WIDTH; i++) begin : g_mismatch
    assign mismatch[i] = rdata[i] ^ (i % 2 == 0 ? pipe_even[1] : pipe_odd[1]);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW   = g * GROUP_WIDTH;
    localparam int WIDTH = DATA_WIDTH - LOW < GROUP_WIDTH ? DATA_WIDTH - LOW : GROUP_WIDTH;
    assign group_mismatch[g] = |mismatch[LOW +: WIDTH];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid    <= 1'b0;
      compare_mismatch <= '0;
      compare_addr     <= '0;
    end else begin
      compare_valid    <= pipe_valid[1];
      compare_mismatch <= group_mismatch;
      compare_addr     <= pipe_addr[1];
    end
  end

  // ------------------------------------------------------------
  // First failing address
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail      <= 1'b0;
      fail_addr <= '0;
    end else if (start_rise) begin
      fail      <= 1'b0;
      fail_addr <= '0;
    end else if (compare_valid && compare_mismatch != '0 && !fail) begin
      fail      <= 1'b1;
      fail_addr <= compare_addr;
    end
  end

endmodule
