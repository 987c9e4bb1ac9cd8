// ==============================================================
// strict_regfile_64x64.sv
// Counter register file with whole-word read collisions
// ==============================================================

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];
  int          collisions;

  initial begin
    collisions = 0;
  end

  // ------------------------------------------------------------
  // Read port
  // ------------------------------------------------------------
  // A read of the word being written at the same edge gives X in every
  // bit, masked or not, so that a design using any part of it fails
  always @(posedge rclk) begin
    if (ren_in && wen_in && waddr_in == raddr_in) begin
      rdata_out  <= {64{1'bx}};
      collisions <= collisions + 1;
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // ------------------------------------------------------------
  // Write port, bit mask
  // ------------------------------------------------------------
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  final begin
    $display("FIGURE %m colliding_reads %0d", collisions);
  end

endmodule
