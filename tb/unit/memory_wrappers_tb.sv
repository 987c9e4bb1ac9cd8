// ==============================================================
// memory_wrappers_tb.sv
// Wrapper latency, port selection and macro model behaviour
// ==============================================================

module memory_wrappers_tb;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  int errors;

  // ------------------------------------------------------------
  // Key-store wrapper
  // ------------------------------------------------------------
  logic        key_req;
  logic        key_write;
  logic [7:0]  key_addr;
  logic [63:0] key_wdata;
  logic [63:0] key_rdata;
  logic        key_bist_mode;
  logic        key_bist_req;
  logic        key_bist_write;
  logic [7:0]  key_bist_addr;
  logic [63:0] key_bist_wdata;

  sram_256x64 u_key (
    .clk        (clk),
    .req        (key_req),
    .write      (key_write),
    .addr       (key_addr),
    .wdata      (key_wdata),
    .rdata      (key_rdata),
    .bist_mode  (key_bist_mode),
    .bist_req   (key_bist_req),
    .bist_write (key_bist_write),
    .bist_addr  (key_bist_addr),
    .bist_wdata (key_bist_wdata)
  );

  // ------------------------------------------------------------
  // Table wrapper
  // ------------------------------------------------------------
  logic        table_req;
  logic        table_write;
  logic [5:0]  table_addr;
  logic [27:0] table_wdata;
  logic [27:0] table_rdata;

  sram_64x28 u_table (
    .clk        (clk),
    .req        (table_req),
    .write      (table_write),
    .addr       (table_addr),
    .wdata      (table_wdata),
    .rdata      (table_rdata),
    .bist_mode  (1'b0),
    .bist_req   (1'b0),
    .bist_write (1'b0),
    .bist_addr  (6'h00),
    .bist_wdata (28'h0)
  );

  // ------------------------------------------------------------
  // Register file wrapper
  // ------------------------------------------------------------
  logic        bank_ren;
  logic [5:0]  bank_raddr;
  logic [63:0] bank_rdata;
  logic        bank_wen;
  logic [5:0]  bank_waddr;
  logic [63:0] bank_wdata;
  logic [63:0] bank_wmask;
  logic        bank_bist_mode;
  logic        bank_bist_wen;

  regfile_64x64 u_bank (
    .clk        (clk),
    .ren        (bank_ren),
    .raddr      (bank_raddr),
    .rdata      (bank_rdata),
    .wen        (bank_wen),
    .waddr      (bank_waddr),
    .wdata      (bank_wdata),
    .wmask      (bank_wmask),
    .bist_mode  (bank_bist_mode),
    .bist_ren   (1'b0),
    .bist_raddr (6'h00),
    .bist_wen   (bank_bist_wen),
    .bist_waddr (6'h07),
    .bist_wdata (64'h0123_4567_89AB_CDEF)
  );

  // ------------------------------------------------------------
  // Access tasks, inputs change after the falling edge
  // ------------------------------------------------------------
  // Inputs change and outputs are checked 1 ns after the falling edge,
  // so that a model output that moved on that edge is seen.
  task automatic next_cycle();
    @(negedge clk);
    #1;
  endtask

  task automatic idle();
    key_req   = 1'b0;
    table_req = 1'b0;
    bank_ren  = 1'b0;
    bank_wen  = 1'b0;
    next_cycle();
  endtask

  task automatic key_access(input bit write, input logic [7:0] address, input logic [63:0] data);
    key_req   = 1'b1;
    key_write = write;
    key_addr  = address;
    key_wdata = data;
    next_cycle();
    key_req = 1'b0;
  endtask

  task automatic table_access(input bit write, input logic [5:0] address, input logic [27:0] data);
    table_req   = 1'b1;
    table_write = write;
    table_addr  = address;
    table_wdata = data;
    next_cycle();
    table_req = 1'b0;
  endtask

  task automatic check64(input string name, input logic [63:0] actual, input logic [63:0] expected);
    if (actual !== expected) begin
      $error("%s: %h, expected %h", name, actual, expected);
      errors++;
    end
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  logic [63:0] word [4];

  initial begin
    errors         = 0;
    key_bist_mode  = 1'b0;
    key_bist_req   = 1'b0;
    key_bist_write = 1'b0;
    key_bist_addr  = '0;
    key_bist_wdata = '0;
    bank_bist_mode = 1'b0;
    bank_bist_wen  = 1'b0;
    bank_raddr     = '0;
    bank_waddr     = '0;
    bank_wdata     = '0;
    bank_wmask     = '0;
    for (int i = 0; i < 4; i++) begin
      word[i] = {$urandom, $urandom};
    end
    repeat (2) idle();

    // Key store: read data in the second cycle after the request
    key_access(1'b1, 8'd10, word[0]);
    key_access(1'b1, 8'd11, word[1]);
    key_access(1'b0, 8'd10, '0);
    key_access(1'b0, 8'd11, '0);
    check64("key read 10", key_rdata, word[0]);
    idle();
    check64("key read 11", key_rdata, word[1]);

    // A write leaves rdata unchanged, and so does an idle cycle
    key_access(1'b1, 8'd10, '1);
    key_access(1'b1, 8'd10, word[2]);
    idle();
    check64("key rdata after writes", key_rdata, word[1]);
    idle();
    check64("key rdata after idle", key_rdata, word[1]);

    // A write replaces the word
    key_access(1'b0, 8'd10, '0);
    idle();
    idle();
    check64("key overwrite", key_rdata, word[2]);

    // BIST mode takes the macro and ignores the functional port
    key_bist_mode  = 1'b1;
    key_bist_req   = 1'b1;
    key_bist_write = 1'b1;
    key_bist_addr  = 8'd200;
    key_bist_wdata = word[3];
    idle();
    key_bist_write = 1'b0;
    key_access(1'b1, 8'd10, '0);
    key_bist_req = 1'b0;
    key_access(1'b1, 8'd10, '0);
    check64("key BIST read", key_rdata, word[3]);
    key_bist_mode = 1'b0;
    key_access(1'b0, 8'd10, '0);
    idle();
    idle();
    check64("key word kept under BIST mode", key_rdata, word[2]);

    // Table
    table_access(1'b1, 6'd63, word[0][27:0]);
    table_access(1'b1, 6'd63, word[1][27:0]);
    table_access(1'b0, 6'd63, '0);
    idle();
    idle();
    check64("table overwrite", 64'(table_rdata), 64'(word[1][27:0]));
    table_access(1'b1, 6'd63, '0);
    idle();
    idle();
    check64("table rdata after write", 64'(table_rdata), 64'(word[1][27:0]));

    // Register file: whole-word write, masked write, then a read and a
    // write of one address at one edge
    bank_wen   = 1'b1;
    bank_waddr = 6'd5;
    bank_wdata = word[0];
    bank_wmask = '1;
    next_cycle();
    bank_wdata = word[1];
    bank_wmask = 64'h0000_FFFF_0000_FFFF;
    next_cycle();
    bank_wen = 1'b0;
    next_cycle();
    bank_ren   = 1'b1;
    bank_raddr = 6'd5;
    next_cycle();
    bank_wen   = 1'b1;
    bank_wdata = word[2];
    bank_wmask = '1;
    next_cycle();
    bank_wen = 1'b0;
    check64("bank masked write", bank_rdata,
            (word[0] & 64'hFFFF_0000_FFFF_0000) | (word[1] & 64'h0000_FFFF_0000_FFFF));
    next_cycle();
    bank_ren = 1'b0;
    check64("bank read with a write", bank_rdata, {64{1'bx}});
    next_cycle();
    check64("bank read after the write", bank_rdata, word[2]);
    idle();
    check64("bank rdata held", bank_rdata, word[2]);

    // A read with a masked write keeps the unwritten bits
    bank_ren   = 1'b1;
    bank_wen   = 1'b1;
    bank_wdata = word[3];
    bank_wmask = 64'hFFFF_0000_0000_FFFF;
    next_cycle();
    bank_wen = 1'b0;
    next_cycle();
    bank_ren = 1'b0;
    check64("bank read with a masked write", bank_rdata,
            (word[2] & 64'h0000_FFFF_FFFF_0000) | ({64{1'bx}} & 64'hFFFF_0000_0000_FFFF));
    next_cycle();
    check64("bank read after the masked write", bank_rdata,
            (word[2] & 64'h0000_FFFF_FFFF_0000) | (word[3] & 64'hFFFF_0000_0000_FFFF));

    // Register file BIST write goes in whole, whatever the mask
    bank_bist_mode = 1'b1;
    bank_bist_wen  = 1'b1;
    bank_wmask     = '0;
    next_cycle();
    bank_bist_wen  = 1'b0;
    bank_bist_mode = 1'b0;
    bank_ren       = 1'b1;
    bank_raddr     = 6'd7;
    next_cycle();
    bank_ren = 1'b0;
    next_cycle();
    check64("bank BIST write", bank_rdata, 64'h0123_4567_89AB_CDEF);

    if (errors == 0) begin
      $display("PASS memory_wrappers_tb");
    end else begin
      $fatal(1, "FAIL memory_wrappers_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
