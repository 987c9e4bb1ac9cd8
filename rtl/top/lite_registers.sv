// ==============================================================
// lite_registers.sv
// AXI4-Lite slave and register file
// ==============================================================

module lite_registers (
  // Register clock
  input  logic        lite_clk,
  input  logic        lite_rst_n,
  input  logic        lite_port_enable,

  // Core clock, for STATUS and the counters
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Lite, address bits 1 and 0 ignored
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // Configuration, on lite_clk
  output logic [2:0]  control_count,
  output logic [31:0] fraction01,
  output logic [31:0] fraction23,

  // Core events and values, on clk
  input  logic [4:0]  status_set,
  input  logic [2:0]  state,
  input  logic        batch_done,
  input  logic [3:0]  dropped_rows,
  input  logic [9:0]  group_count,
  input  logic [6:0]  carry_count
);

  localparam logic [31:0] BLOCK_ID = 32'h0A66_0100;

  localparam logic [5:0] ADDR_ID           = 6'h00;
  localparam logic [5:0] ADDR_CONTROL      = 6'h01;
  localparam logic [5:0] ADDR_FRACTION01   = 6'h02;
  localparam logic [5:0] ADDR_FRACTION23   = 6'h03;
  localparam logic [5:0] ADDR_STATUS       = 6'h04;
  localparam logic [5:0] ADDR_STATE        = 6'h05;
  localparam logic [5:0] ADDR_BATCH_COUNT  = 6'h06;
  localparam logic [5:0] ADDR_DROPPED_ROWS = 6'h07;
  localparam logic [5:0] ADDR_GROUP_COUNT  = 6'h08;
  localparam logic [5:0] ADDR_CARRY_COUNT  = 6'h09;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ------------------------------------------------------------
  // Write channel
  // ------------------------------------------------------------
  logic        address_held;
  logic [5:0]  write_address;
  logic        data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_fire;
  logic        write_mapped;
  logic        response_valid;

  assign s_axil_awready = lite_port_enable && !address_held;
  assign s_axil_wready  = lite_port_enable && !data_held;
  assign s_axil_bvalid  = lite_port_enable && response_valid;
  assign write_fire     = address_held && data_held && (!response_valid || s_axil_bready);
  assign write_mapped   = write_address <= ADDR_CARRY_COUNT;

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      address_held  <= 1'b0;
      write_address <= '0;
    end else if (s_axil_awvalid && s_axil_awready) begin
      address_held  <= 1'b1;
      write_address <= s_axil_awaddr[7:2];
    end else if (write_fire) begin
      address_held  <= 1'b0;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      data_held    <= 1'b0;
      write_data   <= '0;
      write_strobe <= '0;
    end else if (s_axil_wvalid && s_axil_wready) begin
      data_held    <= 1'b1;
      write_data   <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end else if (write_fire) begin
      data_held    <= 1'b0;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      response_valid <= 1'b0;
      s_axil_bresp   <= RESP_OKAY;
    end else if (write_fire) begin
      response_valid <= 1'b1;
      s_axil_bresp   <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axil_bready) begin
      response_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------
  logic [31:0] strobe_mask;

  assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}},
                        {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      control_count <= 3'd1;
      fraction01    <= 32'h0000_4000;
      fraction23    <= 32'h0000_0000;
    end else if (write_fire) begin
      if (write_address == ADDR_CONTROL && write_strobe[0]) begin
        control_count <= write_data[2:0];
      end
      if (write_address == ADDR_FRACTION01) begin
        fraction01 <= (fraction01 & ~strobe_mask) | (write_data & strobe_mask);
      end
      if (write_address == ADDR_FRACTION23) begin
        fraction23 <= (fraction23 & ~strobe_mask) | (write_data & strobe_mask);
      end
    end
  end

  // ------------------------------------------------------------
  // STATUS clear toward clk
  // ------------------------------------------------------------
  // A write to STATUS flips clear_toggle and holds its mask for one
  // lite_clk cycle. The core sees the flip for exactly one clk cycle,
  // so a bit set by the core in that cycle stays set. Both clocks
  // share their edges and this path is timed as synchronous.
  logic [4:0] clear_mask;
  logic       clear_toggle;

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      clear_mask   <= '0;
      clear_toggle <= 1'b0;
    end else if (write_fire && write_address == ADDR_STATUS) begin
      clear_mask   <= write_data[4:0] & {5{write_strobe[0]}};
      clear_toggle <= !clear_toggle;
    end
  end

  // ------------------------------------------------------------
  // Core-domain registers
  // ------------------------------------------------------------
  logic        toggle_seen;
  logic [4:0]  status;
  logic [4:0]  status_clear;
  logic [31:0] batch_count;
  logic [31:0] dropped_count;
  logic [3:0]  dropped_add;
  logic [32:0] dropped_sum;

  assign status_clear = (clear_toggle ^ toggle_seen) ? clear_mask : 5'b00000;
  assign dropped_sum  = {1'b0, dropped_count} + {29'd0, dropped_add};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen   <= 1'b0;
      status        <= '0;
      batch_count   <= '0;
      dropped_add   <= '0;
      dropped_count <= '0;
    end else begin
      toggle_seen   <= clear_toggle;
      status        <= (status & ~status_clear) | status_set;
      batch_count   <= batch_count + {31'd0, batch_done};
      dropped_add   <= dropped_rows;
      dropped_count <= dropped_sum[32] ? 32'hFFFF_FFFF : dropped_sum[31:0];
    end
  end

  // ------------------------------------------------------------
  // Read channel
  // ------------------------------------------------------------
  // clk-domain values are read straight from their flops. A lite_clk
  // edge is always a clk edge, so each such path has one clk period.
  logic        read_valid;
  logic [5:0]  read_address;
  logic [31:0] read_value;
  logic        read_mapped;

  assign s_axil_arready = lite_port_enable && !read_valid;
  assign s_axil_rvalid  = lite_port_enable && read_valid;
  assign read_address   = s_axil_araddr[7:2];

  always_comb begin
    read_mapped = 1'b1;
    read_value  = '0;
    case (read_address)
      ADDR_ID:           read_value = BLOCK_ID;
      ADDR_CONTROL:      read_value = {29'd0, control_count};
      ADDR_FRACTION01:   read_value = fraction01;
      ADDR_FRACTION23:   read_value = fraction23;
      ADDR_STATUS:       read_value = {27'd0, status};
      ADDR_STATE:        read_value = {29'd0, state};
      ADDR_BATCH_COUNT:  read_value = batch_count;
      ADDR_DROPPED_ROWS: read_value = dropped_count;
      ADDR_GROUP_COUNT:  read_value = {22'd0, group_count};
      ADDR_CARRY_COUNT:  read_value = {25'd0, carry_count};
      default:           read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      read_valid   <= 1'b0;
      s_axil_rdata <= '0;
      s_axil_rresp <= RESP_OKAY;
    end else if (s_axil_arvalid && s_axil_arready) begin
      read_valid   <= 1'b1;
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axil_rready) begin
      read_valid   <= 1'b0;
    end
  end

endmodule
