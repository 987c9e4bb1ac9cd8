// ==============================================================
// aggregator_smoke_tb.sv
// Two batches through both passes of the top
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
  // Row path batch
  // ------------------------------------------------------------
  // Groups 0x0100 to 0x0107 of three rows each, so that every lane holds
  // two groups with rows in both slots. Value k of group g is
  // 1.0 + (16g + k) ulp, and every key of the batch is unique.
  localparam int PATH_GROUPS = 8;
  localparam int PATH_BEATS  = 12;

  function automatic logic [31:0] path_value(input int group, input int index);
    return ONE + 32'(16 * group + index);
  endfunction

  logic [63:0] path_slot0 [PATH_BEATS];
  logic [63:0] path_slot1 [PATH_BEATS];

  // Even groups put two rows in slot 0, odd groups two in slot 1
  task automatic build_path_rows();
    int beat0;
    int beat1;
    beat0 = 0;
    beat1 = 0;
    for (int g = 0; g < PATH_GROUPS; g++) begin
      if (g % 2 == 0) begin
        path_slot0[beat0++] = row(16'h0100 + 16'(g), path_value(g, 2));
        path_slot0[beat0++] = row(16'h0100 + 16'(g), path_value(g, 0));
        path_slot1[beat1++] = row(16'h0100 + 16'(g), path_value(g, 1));
      end else begin
        path_slot0[beat0++] = row(16'h0100 + 16'(g), path_value(g, 1));
        path_slot1[beat1++] = row(16'h0100 + 16'(g), path_value(g, 0));
        path_slot1[beat1++] = row(16'h0100 + 16'(g), path_value(g, 2));
      end
    end
  endtask

  // Pass two sends the beats in reverse order, with random gaps
  task automatic send_path_pass(input logic pass);
    int beat;
    for (int b = 0; b < PATH_BEATS; b++) begin
      beat = pass ? PATH_BEATS - 1 - b : b;
      send_beat(pass, path_slot0[beat], path_slot1[beat], 2'b11, b == PATH_BEATS - 1);
      if (pass) begin
        repeat ($urandom_range(0, 2)) @(negedge clk);
      end
    end
  endtask

  // ------------------------------------------------------------
  // Row path probes
  // ------------------------------------------------------------
  // A macro write request is taken from the fakeram_256x64 ports of
  // each lane's key store. A row is timed by the write that holds its
  // key in [63:32], or in [31:0] beside the pad key. The key in [31:0]
  // of a full word is rewritten there, so it must only be an earlier row
  // of the same group and slot.
  localparam int          ROW_PATH_CYCLES = 8;
  localparam logic [31:0] PAD_KEY         = 32'hFFFF_FFFF;

  logic [3:0][3:0]        macro_write;
  logic [3:0][3:0][63:0]  macro_data;

  for (genvar m = 0; m < 4; m++) begin : g_probe
    assign macro_write[0][m] = dut.u_lane0.u_store.g_macro[m].u_sram.u_macro.ce_in
                               && dut.u_lane0.u_store.g_macro[m].u_sram.u_macro.we_in;
    assign macro_write[1][m] = dut.u_lane1.u_store.g_macro[m].u_sram.u_macro.ce_in
                               && dut.u_lane1.u_store.g_macro[m].u_sram.u_macro.we_in;
    assign macro_write[2][m] = dut.u_lane2.u_store.g_macro[m].u_sram.u_macro.ce_in
                               && dut.u_lane2.u_store.g_macro[m].u_sram.u_macro.we_in;
    assign macro_write[3][m] = dut.u_lane3.u_store.g_macro[m].u_sram.u_macro.ce_in
                               && dut.u_lane3.u_store.g_macro[m].u_sram.u_macro.we_in;
    assign macro_data[0][m]  = dut.u_lane0.u_store.g_macro[m].u_sram.u_macro.wd_in;
    assign macro_data[1][m]  = dut.u_lane1.u_store.g_macro[m].u_sram.u_macro.wd_in;
    assign macro_data[2][m]  = dut.u_lane2.u_store.g_macro[m].u_sram.u_macro.wd_in;
    assign macro_data[3][m]  = dut.u_lane3.u_store.g_macro[m].u_sram.u_macro.wd_in;
  end

  int          cycle;
  logic        path_armed;
  int          path_errors;
  int          accept_edge  [logic [31:0]];
  int          accept_slot  [logic [31:0]];
  logic [15:0] accept_group [logic [31:0]];
  int          path_latency [logic [31:0]];
  int          path_rows    [4][2];
  int          path_min     [4][2];
  int          path_max     [4][2];

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Sampled at the falling edge, so both events take place at edge
  // cycle + 1
  always @(negedge clk) begin
    logic [31:0] key;
    logic [31:0] first;
    logic [63:0] word;
    int          slot;
    int          latency;

    if (path_armed) begin

      // Rows accepted in pass two
      if (s_rows_tvalid && s_rows_tready && s_rows_tuser) begin
        for (int s = 0; s < 2; s++) begin
          if (s_rows_tkeep[8 * s]) begin
            key               = s_rows_tdata[64 * s +: 32];
            accept_edge[key]  = cycle + 1;
            accept_slot[key]  = s;
            accept_group[key] = s_rows_tdata[64 * s + 32 +: 16];
          end
        end
      end

      // Key-store writes
      for (int l = 0; l < 4; l++) begin
        for (int m = 0; m < 4; m++) begin
          if (macro_write[l][m]) begin
            word = macro_data[l][m];
            key  = word[63:32] == PAD_KEY ? word[31:0] : word[63:32];
            if (!accept_edge.exists(key)) begin
              $error("row_path: lane %0d macro %0d writes %h at edge %0d, no pass-two row holds that key",
                     l, m, word, cycle + 1);
              path_errors++;
            end else begin
              slot    = accept_slot[key];
              latency = cycle + 1 - accept_edge[key];
              path_latency[key] = latency;
              path_rows[l][slot]++;
              if (latency < path_min[l][slot]) begin
                path_min[l][slot] = latency;
              end
              if (latency > path_max[l][slot]) begin
                path_max[l][slot] = latency;
              end
              if (latency != ROW_PATH_CYCLES) begin
                $error("row_path: key %h of group 0x%04h, slot %0d, accepted at edge %0d, written at lane %0d macro %0d after %0d cycles",
                       key, accept_group[key], slot, accept_edge[key], l, m, latency);
                path_errors++;
              end
              if (m / 2 != slot) begin
                $error("row_path: slot %0d key %h written on side %0d of lane %0d", slot, key, m / 2, l);
                path_errors++;
              end
              if (word[63:32] != PAD_KEY) begin
                first = word[31:0];
                if (!accept_edge.exists(first) || accept_group[first] != accept_group[key]
                    || accept_slot[first] != slot || accept_edge[first] >= accept_edge[key]) begin
                  $error("row_path: word %h at lane %0d macro %0d does not pair an earlier row of the same group and slot",
                         word, l, m);
                  path_errors++;
                end
              end
            end
          end
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Results
  // ------------------------------------------------------------
  int result_beats;
  int result_errors;

  // Fractions 0.5 and 1.0 give the median and the largest key, and the
  // CONT and DISC results agree for three rows
  function automatic logic [31:0] expected(input logic [15:0] group, input logic [1:0] fraction);
    if (group[15:8] == 8'h01) begin
      return path_value(int'(group[3:0]), fraction == 2'd0 ? 1 : 2);
    end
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
    path_armed       = 1'b0;
    path_errors      = 0;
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

    // Row path
    $display("case row_path");
    for (int l = 0; l < 4; l++) begin
      for (int s = 0; s < 2; s++) begin
        path_rows[l][s] = 0;
        path_min[l][s]  = 1000;
        path_max[l][s]  = 0;
      end
    end
    build_path_rows();
    send_path_pass(1'b0);
    path_armed = 1'b1;
    send_path_pass(1'b1);
    repeat (40) @(negedge clk);
    path_armed = 1'b0;

    foreach (accept_edge[key]) begin
      if (!path_latency.exists(key)) begin
        $error("row_path: key %h of group 0x%04h, slot %0d, accepted at edge %0d, never written",
               key, accept_group[key], accept_slot[key], accept_edge[key]);
        path_errors++;
      end
    end
    for (int l = 0; l < 4; l++) begin
      for (int s = 0; s < 2; s++) begin
        if (path_rows[l][s] == 0) begin
          $error("row_path: no key-store write seen from slot %0d at lane %0d", s, l);
          path_errors++;
        end else begin
          $display("  lane %0d slot %0d: %0d rows, %0d to %0d cycles", l, s, path_rows[l][s],
                   path_min[l][s], path_max[l][s]);
        end
      end
    end
    $display("  %0d rows accepted, %0d timed, %0d errors", accept_edge.num(), path_latency.num(), path_errors);

    wait (result_beats == 4 + 2 * PATH_GROUPS);
    repeat (200) @(posedge clk);
    errors = errors + path_errors;

    if (errors == 0 && result_errors == 0 && result_beats == 4 + 2 * PATH_GROUPS) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
