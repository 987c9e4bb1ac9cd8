// ==============================================================
// sram_64x28.sv
// Run and carry table macro wrapper with BIST port
// ==============================================================

module sram_64x28 (
  input  logic        clk,
  input  logic        req,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata,
  input  logic        bist_mode,
  input  logic        bist_req,
  input  logic        bist_write,
  input  logic [5:0]  bist_addr,
  input  logic [27:0] bist_wdata
);

  // ------------------------------------------------------------
  // BIST multiplexer
  // ------------------------------------------------------------
  logic        select_req;
  logic        select_write;
  logic [5:0]  select_addr;
  logic [27:0] select_wdata;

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
  logic [5:0]  macro_addr;
  logic [27:0] macro_wdata;

  always_ff @(posedge clk) begin
    macro_ce <= select_req;
  end

  always_ff @(posedge clk) begin
    if (select_req) begin
      macro_we   <= select_write;
      macro_addr <= select_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (select_req && select_write) begin
      macro_wdata <= select_wdata;
    end
  end

  // ------------------------------------------------------------
  // Macro
  // ------------------------------------------------------------
  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
