// ==============================================================
// aggregator_smoke_tb.sv
// Two small groups through both passes of the top
// ==============================================================

`timescale 1ns/1ps

module aggregator_smoke_tb;

  // ------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------
  // lite_clk rises with every second rising edge of clk
  logic clk;
  logic lite_clk;
  logic tck;

  initial begin
    clk      = 1'b0;
    lite_clk = 1'b0;
    forever begin
      #0.4545 clk = 1'b1;
      lite_clk = !lite_clk;
      #0.4545 clk = 1'b0;
    end
  end

  initial begin
    tck = 1'b0;
    forever #10 tck = !tck;
  end

  // ------------------------------------------------------------
  // Design
  // ------------------------------------------------------------
  logic         rst_n;
  logic         lite_rst_n;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;

  logic         s_rows_tvalid;
  logic         s_rows_tready;
  logic [127:0] s_rows_tdata;
  logic [15:0]  s_rows_tkeep;
  logic         s_rows_tlast;
  logic         s_rows_tuser;

  logic         m_results_tvalid;
  logic         m_results_tready;
  logic [63:0]  m_results_tdata;
  logic [23:0]  m_results_tuser;
  logic         m_results_tlast;

  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  logic         scan_enable;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  aggregator dut (.*);

  // ------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------
  // Inputs are driven and outputs sampled at a falling edge of clk, away
  // from every rising edge of both clocks. A handshake seen there takes
  // place at the next rising edge.
  task automatic lite_step();
    @(posedge lite_clk);
    @(negedge clk);
  endtask

  task automatic lite_write(input logic [7:0] address, input logic [31:0] data);
    logic address_taken;
    logic data_taken;
    lite_step();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = address;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_bready  = 1'b1;
    address_taken  = 1'b0;
    data_taken     = 1'b0;
    while (s_axil_awvalid || s_axil_wvalid) begin
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken    = s_axil_wvalid && s_axil_wready;
      lite_step();
      if (address_taken) begin
        s_axil_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
      end
    end
    while (!s_axil_bvalid) begin
      lite_step();
    end
    $display("write 0x%02h = 0x%08h resp %0d", address, data, s_axil_bresp);
    lite_step();
    s_axil_bready = 1'b0;
  endtask

  task automatic lite_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    lite_step();
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    s_axil_rready  = 1'b1;
    while (!s_axil_arready) begin
      lite_step();
    end
    lite_step();
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid) begin
      lite_step();
    end
    data     = s_axil_rdata;
    response = s_axil_rresp;
    $display("read  0x%02h = 0x%08h resp %0d", address, data, response);
    lite_step();
    s_axil_rready = 1'b0;
  endtask

  // ------------------------------------------------------------
  // Rows
  // ------------------------------------------------------------
  function automatic logic [31:0] encode(input logic [31:0] value);
    return value[31] ? ~value : value | 32'h8000_0000;
  endfunction

  function automatic logic [63:0] row(input logic [15:0] group, input logic [31:0] value);
    return {15'd0, 1'b0, group, encode(value)};
  endfunction

  task automatic send_beat(input logic pass, input logic [63:0] slot0, input logic [63:0] slot1,
                           input logic [1:0] present, input logic last);
    s_rows_tvalid = 1'b1;
    s_rows_tdata  = {slot1, slot0};
    s_rows_tkeep  = {{8{present[1]}}, {8{present[0]}}};
    s_rows_tlast  = last;
    s_rows_tuser  = pass;
    while (!s_rows_tready) begin
      @(negedge clk);
    end
    @(negedge clk);
    s_rows_tvalid = 1'b0;
  endtask

  // Group 0x0011: 1.0, 3.0, 2.0. Group 0x0022: -1.0, 5.0, 0.5.
  localparam logic [31:0] ONE       = 32'h3F80_0000;
  localparam logic [31:0] TWO       = 32'h4000_0000;
  localparam logic [31:0] THREE     = 32'h4040_0000;
  localparam logic [31:0] FIVE      = 32'h40A0_0000;
  localparam logic [31:0] HALF      = 32'h3F00_0000;
  localparam logic [31:0] MINUS_ONE = 32'hBF80_0000;

  task automatic send_pass(input logic pass);
    if (!pass) begin
      send_beat(pass, row(16'h0011, ONE),   row(16'h0022, MINUS_ONE), 2'b11, 1'b0);
      send_beat(pass, row(16'h0011, THREE), row(16'h0022, FIVE),      2'b11, 1'b0);
      send_beat(pass, row(16'h0011, TWO),   row(16'h0022, HALF),      2'b11, 1'b1);
    end else begin
      send_beat(pass, row(16'h0011, TWO),   row(16'h0022, FIVE),      2'b11, 1'b0);
      send_beat(pass, row(16'h0011, ONE),   row(16'h0022, HALF),      2'b11, 1'b0);
      send_beat(pass, row(16'h0011, THREE), row(16'h0022, MINUS_ONE), 2'b11, 1'b1);
    end
  endtask

  // ------------------------------------------------------------
  // Results
  // ------------------------------------------------------------
  int result_beats;
  int result_errors;

  // Fractions 0.5 and 1.0 give the median and the largest key, and the
  // CONT and DISC results agree for three rows
  function automatic logic [31:0] expected(input logic [15:0] group, input logic [1:0] fraction);
    if (group == 16'h0011) begin
      return fraction == 2'd0 ? TWO : THREE;
    end
    return fraction == 2'd0 ? HALF : FIVE;
  endfunction

  always @(negedge clk) begin
    if (m_results_tvalid && m_results_tready) begin
      result_beats = result_beats + 1;
      if (m_results_tdata != {2{expected(m_results_tuser[15:0], m_results_tuser[17:16])}}
          || m_results_tuser[21:18] != 4'd0
          || m_results_tlast != (m_results_tuser[17:16] == 2'd1)) begin
        $display("unexpected result beat");
        result_errors = result_errors + 1;
      end
      $display("result group 0x%04h fraction %0d status %0d lane %0d cont 0x%08h disc 0x%08h last %0d",
               m_results_tuser[15:0], m_results_tuser[17:16], m_results_tuser[21:18],
               m_results_tuser[23:22], m_results_tdata[31:0], m_results_tdata[63:32],
               m_results_tlast);
    end
  end

  // ------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------
  initial begin
    repeat (30000) @(posedge clk);
    $display("watchdog: %0d result beats", result_beats);
    $display("BENCH FAIL");
    $finish;
  end

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  logic [31:0] value;
  logic [1:0]  response;
  int          errors;

  initial begin
    rst_n            = 1'b0;
    lite_rst_n       = 1'b0;
    trst_n           = 1'b0;
    tms              = 1'b1;
    tdi              = 1'b0;
    s_rows_tvalid    = 1'b0;
    s_rows_tdata     = '0;
    s_rows_tkeep     = '0;
    s_rows_tlast     = 1'b0;
    s_rows_tuser     = 1'b0;
    m_results_tready = 1'b1;
    s_axil_awvalid   = 1'b0;
    s_axil_awaddr    = '0;
    s_axil_wvalid    = 1'b0;
    s_axil_wdata     = '0;
    s_axil_wstrb     = '0;
    s_axil_bready    = 1'b0;
    s_axil_arvalid   = 1'b0;
    s_axil_araddr    = '0;
    s_axil_rready    = 1'b0;
    scan_enable      = 1'b0;
    scan_in          = '0;
    result_beats     = 0;
    result_errors    = 0;
    errors           = 0;

    #30;
    trst_n = 1'b1;
    repeat (20) @(negedge clk);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    repeat (10) @(negedge clk);

    // Registers
    lite_read(8'h00, value, response);
    if (value != 32'h0A66_0100) begin
      $display("ID mismatch");
      errors++;
    end
    lite_write(8'h04, 32'd2);
    lite_write(8'h08, 32'h8000_4000);
    lite_read(8'h08, value, response);
    if (value != 32'h8000_4000) begin
      $display("FRACTION01 mismatch");
      errors++;
    end
    lite_read(8'h40, value, response);
    if (response != 2'b10) begin
      $display("unmapped read gave no SLVERR");
      errors++;
    end

    // One batch, both passes
    @(negedge clk);
    send_pass(1'b0);
    send_pass(1'b1);

    wait (result_beats == 4);
    repeat (200) @(posedge clk);

    lite_read(8'h10, value, response);
    lite_read(8'h14, value, response);
    lite_read(8'h18, value, response);
    if (value != 32'd1) begin
      $display("BATCH_COUNT is %0d", value);
      errors++;
    end
    lite_read(8'h1C, value, response);
    lite_read(8'h20, value, response);

    if (errors == 0 && result_errors == 0 && result_beats == 4) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
