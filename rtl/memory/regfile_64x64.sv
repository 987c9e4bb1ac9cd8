// ==============================================================
// regfile_64x64.sv
// Counter bank register file wrapper with BIST port
// ==============================================================

module regfile_64x64 (
  input  logic        clk,

  // read port
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,

  // write port
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,

  // BIST port
  input  logic        bist_mode,
  input  logic        bist_ren,
  input  logic [5:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [5:0]  bist_waddr,
  input  logic [63:0] bist_wdata
);

  // ------------------------------------------------------------
  // BIST multiplexer
  // ------------------------------------------------------------
  logic        select_ren;
  logic [5:0]  select_raddr;
  logic        select_wen;
  logic [5:0]  select_waddr;
  logic [63:0] select_wdata;
  logic [63:0] select_wmask;

  assign select_ren   = bist_mode ? bist_ren : ren;
  assign select_raddr = bist_mode ? bist_raddr : raddr;
  assign select_wen   = bist_mode ? bist_wen : wen;
  assign select_waddr = bist_mode ? bist_waddr : waddr;
  assign select_wdata = bist_mode ? bist_wdata : wdata;
  assign select_wmask = bist_mode ? '1 : wmask;

  // ------------------------------------------------------------
  // Macro input register
  // ------------------------------------------------------------
  // The wrapper has no reset port. The owners hold ren and wen low
  // during reset, so both enables are low from the first clock edge
  // of reset on.
  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;

  always_ff @(posedge clk) begin
    macro_ren <= select_ren;
    macro_wen <= select_wen;
  end

  always_ff @(posedge clk) begin
    if (select_ren) begin
      macro_raddr <= select_raddr;
    end
  end

  always_ff @(posedge clk) begin
    if (select_wen) begin
      macro_waddr <= select_waddr;
      macro_wdata <= select_wdata;
      macro_wmask <= select_wmask;
    end
  end

  // ------------------------------------------------------------
  // Macro
  // ------------------------------------------------------------
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren),
    .wen_in    (macro_wen),
    .raddr_in  (macro_raddr),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask),
    .rdata_out (rdata)
  );

endmodule
