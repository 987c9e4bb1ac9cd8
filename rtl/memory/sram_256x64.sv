// ==============================================================
// sram_256x64.sv
// Key-store macro wrapper with BIST port
// ==============================================================

module sram_256x64 #(
  // With SHARED_WDATA the owner registers wdata after its own BIST
  // multiplexer, so that two macros can share one data register.
  parameter bit SHARED_WDATA = 1'b0
) (
  input  logic        clk,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_mode,
  input  logic        bist_req,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  // ------------------------------------------------------------
  // BIST multiplexer
  // ------------------------------------------------------------
  logic        select_req;
  logic        select_write;
  logic [7:0]  select_addr;
  logic [63:0] select_wdata;

  assign select_req   = bist_mode ? bist_req : req;
  assign select_write = bist_mode ? bist_write : write;
  assign select_addr  = bist_mode ? bist_addr : addr;
  assign select_wdata = bist_mode ? bist_wdata : wdata;

  // ------------------------------------------------------------
  // Macro input register
  // ------------------------------------------------------------
  // The wrapper has no reset port. The owners hold req low during
  // reset, so macro_ce is low from the first clock edge of reset on.
  // Address, write enable and data load only with an access, to save
  // macro pin power.
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;

  always_ff @(posedge clk) begin
    macro_ce <= select_req;
  end

  always_ff @(posedge clk) begin
    if (select_req) begin
      macro_we   <= select_write;
      macro_addr <= select_addr;
    end
  end

  if (SHARED_WDATA) begin : g_shared
    assign macro_wdata = wdata;
  end else begin : g_own
    always_ff @(posedge clk) begin
      if (select_req && select_write) begin
        macro_wdata <= select_wdata;
      end
    end
  end

  // ------------------------------------------------------------
  // Macro
  // ------------------------------------------------------------
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
