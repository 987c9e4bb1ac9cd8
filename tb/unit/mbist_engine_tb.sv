// ==============================================================
// mbist_engine_tb.sv
// MBIST engine on the three macro wrappers
// ==============================================================

module mbist_engine_tb;

  // ------------------------------------------------------------
  // Clock and reset
  // ------------------------------------------------------------
  logic clk;
  logic rst_n;
  logic start;
  int   edge_count;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      edge_count <= 0;
    end else begin
      edge_count <= edge_count + 1;
    end
  end

  // ------------------------------------------------------------
  // Key-store macro
  // ------------------------------------------------------------
  localparam int UNITS = 3;

  logic [UNITS-1:0]      done;
  logic [UNITS-1:0]      fail;
  logic [UNITS-1:0][7:0] fail_addr;
  logic [UNITS-1:0]      mode;
  int                    depth [UNITS] = '{256, 64, 64};

  logic        key_req;
  logic        key_write;
  logic [7:0]  key_addr;
  logic [63:0] key_wdata;
  logic [63:0] key_rdata;

  mbist_engine #(.ADDR_WIDTH(8), .DATA_WIDTH(64), .DEPTH(256)) u_key_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .bist_mode  (mode[0]),
    .bist_req   (key_req),
    .bist_write (key_write),
    .bist_addr  (key_addr),
    .bist_wdata (key_wdata),
    .rdata      (key_rdata),
    .done       (done[0]),
    .fail       (fail[0]),
    .fail_addr  (fail_addr[0])
  );

  sram_256x64 u_key (
    .clk        (clk),
    .req        (1'b0),
    .write      (1'b0),
    .addr       (8'h00),
    .wdata      (64'h0),
    .rdata      (key_rdata),
    .bist_mode  (mode[0]),
    .bist_req   (key_req),
    .bist_write (key_write),
    .bist_addr  (key_addr),
    .bist_wdata (key_wdata)
  );

  // ------------------------------------------------------------
  // Table macro
  // ------------------------------------------------------------
  logic        table_req;
  logic        table_write;
  logic [5:0]  table_addr;
  logic [27:0] table_wdata;
  logic [27:0] table_rdata;

  mbist_engine #(.ADDR_WIDTH(6), .DATA_WIDTH(28), .DEPTH(64)) u_table_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .bist_mode  (mode[1]),
    .bist_req   (table_req),
    .bist_write (table_write),
    .bist_addr  (table_addr),
    .bist_wdata (table_wdata),
    .rdata      (table_rdata),
    .done       (done[1]),
    .fail       (fail[1]),
    .fail_addr  (fail_addr[1][5:0])
  );

  assign fail_addr[1][7:6] = 2'b00;

  sram_64x28 u_table (
    .clk        (clk),
    .req        (1'b0),
    .write      (1'b0),
    .addr       (6'h00),
    .wdata      (28'h0),
    .rdata      (table_rdata),
    .bist_mode  (mode[1]),
    .bist_req   (table_req),
    .bist_write (table_write),
    .bist_addr  (table_addr),
    .bist_wdata (table_wdata)
  );

  // ------------------------------------------------------------
  // Counter bank register file
  // ------------------------------------------------------------
  logic        bank_req;
  logic        bank_write;
  logic [5:0]  bank_addr;
  logic [63:0] bank_wdata;
  logic [63:0] bank_rdata;

  mbist_engine #(.ADDR_WIDTH(6), .DATA_WIDTH(64), .DEPTH(64)) u_bank_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .bist_mode  (mode[2]),
    .bist_req   (bank_req),
    .bist_write (bank_write),
    .bist_addr  (bank_addr),
    .bist_wdata (bank_wdata),
    .rdata      (bank_rdata),
    .done       (done[2]),
    .fail       (fail[2]),
    .fail_addr  (fail_addr[2][5:0])
  );

  assign fail_addr[2][7:6] = 2'b00;

  regfile_64x64 u_bank (
    .clk        (clk),
    .ren        (1'b0),
    .raddr      (6'h00),
    .rdata      (bank_rdata),
    .wen        (1'b0),
    .waddr      (6'h00),
    .wdata      (64'h0),
    .wmask      (64'h0),
    .bist_mode  (mode[2]),
    .bist_ren   (bank_req && !bank_write),
    .bist_raddr (bank_addr),
    .bist_wen   (bank_req && bank_write),
    .bist_waddr (bank_addr),
    .bist_wdata (bank_wdata)
  );

  // ------------------------------------------------------------
  // Operation stream against a reference of the algorithm
  // ------------------------------------------------------------
  typedef struct {
    bit          write;
    int          address;
    logic [63:0] data;
  } operation_t;

  int errors;

  function automatic logic [63:0] pattern(int address, int width, bit value, bit checkerboard, bit parity);
    logic [63:0] word;
    bit          address_parity;
    address_parity = ^address;
    for (int i = 0; i < 64; i++) begin
      word[i] = i < width && (value ^ (checkerboard && ((address % 2) != (i % 2))) ^ (parity && address_parity));
    end
    return word;
  endfunction

  function automatic void add(ref operation_t stream[$], input bit write, input int address, input logic [63:0] data);
    operation_t operation;
    operation.write   = write;
    operation.address = address;
    operation.data    = data;
    stream.push_back(operation);
  endfunction

  function automatic void build_stream(ref operation_t stream[$], input int size, input int width);
    stream.delete();
    for (int a = 0; a < size; a++) begin
      add(stream, 1, a, pattern(a, width, 0, 0, 0));
    end
    for (int a = 0; a < size; a++) begin
      add(stream, 0, a, pattern(a, width, 0, 0, 0));
      add(stream, 1, a, pattern(a, width, 1, 0, 0));
    end
    for (int a = 0; a < size; a++) begin
      add(stream, 0, a, pattern(a, width, 1, 0, 0));
      add(stream, 1, a, pattern(a, width, 0, 0, 0));
    end
    for (int a = size - 1; a >= 0; a--) begin
      add(stream, 0, a, pattern(a, width, 0, 0, 0));
      add(stream, 1, a, pattern(a, width, 1, 0, 0));
    end
    for (int a = size - 1; a >= 0; a--) begin
      add(stream, 0, a, pattern(a, width, 1, 0, 0));
      add(stream, 1, a, pattern(a, width, 0, 0, 0));
    end
    for (int a = 0; a < size; a++) begin
      add(stream, 0, a, pattern(a, width, 0, 0, 0));
    end
    for (int kind = 0; kind < 2; kind++) begin
      for (int value = 0; value < 2; value++) begin
        for (int a = 0; a < size; a++) begin
          add(stream, 1, a, pattern(a, width, value[0], kind == 0, kind == 1));
        end
        for (int a = 0; a < size; a++) begin
          add(stream, 0, a, pattern(a, width, value[0], kind == 0, kind == 1));
        end
      end
    end
  endfunction

  operation_t       expected [UNITS][$];
  int               position [UNITS];
  int               width [UNITS] = '{64, 28, 64};
  logic [UNITS-1:0] port_req;
  logic [UNITS-1:0] port_write;
  int               port_addr [UNITS];
  logic [63:0]      port_wdata [UNITS];

  assign port_req      = {bank_req, table_req, key_req};
  assign port_write    = {bank_write, table_write, key_write};
  assign port_addr[0]  = int'(key_addr);
  assign port_addr[1]  = int'(table_addr);
  assign port_addr[2]  = int'(bank_addr);
  assign port_wdata[0] = key_wdata;
  assign port_wdata[1] = 64'(table_wdata);
  assign port_wdata[2] = bank_wdata;

  initial begin
    for (int u = 0; u < UNITS; u++) begin
      build_stream(expected[u], depth[u], width[u]);
    end
  end

  // Writes are compared with their data, reads by address only
  initial begin
    forever begin
      @(negedge clk);
      for (int u = 0; u < UNITS; u++) begin
        if (!start) begin
          position[u] = 0;
        end else if (port_req[u]) begin
          if (position[u] >= expected[u].size()) begin
            $error("unit %0d: operation beyond the stream", u);
            errors++;
          end else if (port_write[u] != expected[u][position[u]].write
                       || port_addr[u] != expected[u][position[u]].address
                       || (port_write[u] && port_wdata[u] != expected[u][position[u]].data)) begin
            $error("unit %0d operation %0d: write %b address %0d data %h, expected write %b address %0d data %h", u,
                   position[u], port_write[u], port_addr[u], port_wdata[u], expected[u][position[u]].write,
                   expected[u][position[u]].address, expected[u][position[u]].data);
            errors++;
          end
          position[u]++;
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------

  // Runs all three engines and checks each unit's result. The expected
  // run length is 18N operations plus four cycles of read latency.
  task automatic run_and_check(input string name, input logic [UNITS-1:0] expect_fail, input int expect_addr);
    int start_edge;
    int done_edge [UNITS];
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start_edge = edge_count;
    if (done != '0 || fail != '0 || mode != '1) begin
      $error("%s: results not cleared or port not taken at start (done %b fail %b mode %b)", name, done, fail, mode);
      errors++;
    end
    foreach (done_edge[u]) begin
      done_edge[u] = -1;
    end
    while (done != '1 && edge_count - start_edge < 6000) begin
      @(negedge clk);
      for (int u = 0; u < UNITS; u++) begin
        if (done[u] && done_edge[u] < 0) begin
          done_edge[u] = edge_count;
        end
      end
    end
    for (int u = 0; u < UNITS; u++) begin
      if (done_edge[u] - start_edge != 18 * depth[u] + 4) begin
        $error("%s: unit %0d done after %0d cycles, expected %0d", name, u, done_edge[u] - start_edge, 18 * depth[u] + 4);
        errors++;
      end
      if (position[u] != 18 * depth[u]) begin
        $error("%s: unit %0d issued %0d operations, expected %0d", name, u, position[u], 18 * depth[u]);
        errors++;
      end
      if (mode[u]) begin
        $error("%s: unit %0d keeps the BIST port after done", name, u);
        errors++;
      end
      if (fail[u] != expect_fail[u]) begin
        $error("%s: unit %0d fail %b, expected %b", name, u, fail[u], expect_fail[u]);
        errors++;
      end else if (fail[u] && int'(fail_addr[u]) != expect_addr) begin
        $error("%s: unit %0d first failing address %0d, expected %0d", name, u, fail_addr[u], expect_addr);
        errors++;
      end else if (!fail[u] && fail_addr[u] != '0) begin
        $error("%s: unit %0d address %0d without a failure", name, u, fail_addr[u]);
        errors++;
      end
    end
    $display("%s: done after %0d, %0d and %0d cycles, fail %b", name,
             done_edge[0] - start_edge, done_edge[1] - start_edge, done_edge[2] - start_edge, fail);
    repeat (20) @(negedge clk);
    if (done != '1 || fail != expect_fail) begin
      $error("%s: results not held", name);
      errors++;
    end
    start = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  task automatic inject(input string instance_name, input int address, input int bit_index, input bit value);
    memory_fault_pkg::fault_enable   = 1'b1;
    memory_fault_pkg::fault_instance = instance_name;
    memory_fault_pkg::fault_address  = address;
    memory_fault_pkg::fault_bit      = bit_index;
    memory_fault_pkg::fault_value    = value;
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  initial begin
    errors = 0;
    start  = 1'b0;
    rst_n  = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    run_and_check("fault-free", 3'b000, 0);

    inject("u_key.u_macro", 173, 37, 1'b0);
    run_and_check("key stuck-at-0", 3'b001, 173);

    inject("u_key.u_macro", 0, 0, 1'b1);
    run_and_check("key stuck-at-1 first word", 3'b001, 0);

    inject("u_key.u_macro", 255, 63, 1'b0);
    run_and_check("key stuck-at-0 last word", 3'b001, 255);

    inject("u_table.u_macro", 42, 27, 1'b1);
    run_and_check("table stuck-at-1", 3'b010, 42);

    inject("u_table.u_macro", 9, 4, 1'b0);
    run_and_check("table stuck-at-0", 3'b010, 9);

    inject("u_bank.u_macro", 63, 12, 1'b0);
    run_and_check("bank stuck-at-0", 3'b100, 63);

    inject("u_bank.u_macro", 21, 50, 1'b1);
    run_and_check("bank stuck-at-1", 3'b100, 21);

    // A name that ends like a model's but is not one selects nothing
    inject("x_bank.u_macro", 21, 50, 1'b1);
    run_and_check("unmatched fault name", 3'b000, 0);

    memory_fault_pkg::fault_enable = 1'b0;

    // Start dropped mid-run: port released, done stays low
    @(negedge clk);
    start = 1'b1;
    repeat (700) @(negedge clk);
    start = 1'b0;
    @(negedge clk);
    if (mode != '0 || done != '0) begin
      $error("abort: mode %b done %b after start fell", mode, done);
      errors++;
    end
    repeat (10) @(negedge clk);

    run_and_check("rerun after abort", 3'b000, 0);

    if (errors == 0) begin
      $display("PASS mbist_engine_tb");
    end else begin
      $fatal(1, "FAIL mbist_engine_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
