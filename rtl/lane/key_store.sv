// ==============================================================
// key_store.sv
// Four key macros with writer and final-pass ports
// ==============================================================

module key_store (
  input  logic         clk,
  input  logic         rst_n,

  // lane_writer, pass two
  input  logic [1:0]   wr_valid,
  input  logic [9:0]   wr_word0,
  input  logic [9:0]   wr_word1,
  input  logic [63:0]  wr_data0,
  input  logic [63:0]  wr_data1,

  // final_pass, one read and one write a cycle in different macros
  input  logic         fp_rd_valid,
  input  logic [9:0]   fp_rd_word,
  input  logic         fp_wr_valid,
  input  logic [9:0]   fp_wr_word,
  input  logic [63:0]  fp_wr_data,
  output logic [63:0]  fp_rd_data,
  output logic         fp_rd_data_valid,

  // lane_mbist, macro m in bits [8m +: 8] and [64m +: 64]
  input  logic         bist_mode,
  input  logic [3:0]   bist_req,
  input  logic [3:0]   bist_write,
  input  logic [31:0]  bist_addr,
  input  logic [255:0] bist_wdata,
  output logic [255:0] bist_rdata
);

  // ------------------------------------------------------------
  // Macro selection, lane word a in macro {a[9], a[0]}
  // ------------------------------------------------------------
  logic [3:0]       writer_hit;
  logic [3:0]       read_hit;
  logic [3:0]       write_hit;
  logic [3:0]       request;
  logic [3:0]       write;
  logic [3:0][7:0]  address;
  logic [3:0][63:0] rdata;
  logic [1:0][63:0] side_wdata;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    localparam int SIDE = m / 2;
    localparam int BANK = m % 2;

    logic [8:0]  writer_word;

    assign writer_word = SIDE == 1 ? wr_word1[8:0] : wr_word0[8:0];

    assign writer_hit[m] = wr_valid[SIDE] && writer_word[0] == 1'(BANK);
    assign read_hit[m]   = fp_rd_valid && fp_rd_word[9] == 1'(SIDE) && fp_rd_word[0] == 1'(BANK);
    assign write_hit[m]  = fp_wr_valid && fp_wr_word[9] == 1'(SIDE) && fp_wr_word[0] == 1'(BANK);

    assign request[m] = writer_hit[m] || read_hit[m] || write_hit[m];
    assign write[m]   = writer_hit[m] || write_hit[m];

    always_comb begin
      if (writer_hit[m]) begin
        address[m] = writer_word[8:1];
      end else if (write_hit[m]) begin
        address[m] = fp_wr_word[8:1];
      end else begin
        address[m] = fp_rd_word[8:1];
      end
    end

    sram_256x64 #(
      .SHARED_WDATA (1'b1)
    ) u_sram (
      .clk        (clk),
      .req        (request[m]),
      .write      (write[m]),
      .addr       (address[m]),
      .wdata      (side_wdata[SIDE]),
      .rdata      (rdata[m]),
      .bist_mode  (bist_mode),
      .bist_req   (bist_req[m]),
      .bist_write (bist_write[m]),
      .bist_addr  (bist_addr[8*m +: 8]),
      .bist_wdata (bist_wdata[64*m +: 64])
    );

    assign bist_rdata[64*m +: 64] = rdata[m];

    // At most one owner request a macro each cycle
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      32'(writer_hit[m]) + 32'(read_hit[m]) + 32'(write_hit[m]) <= 1);

    // A writer row reaches the macro input register at the next edge
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      wr_valid[SIDE] && writer_word[0] == 1'(BANK) |-> request[m] && write[m] && address[m] == writer_word[8:1]);
  end

  // ------------------------------------------------------------
  // Write data, one register a side
  // ------------------------------------------------------------
  // A side is written in at most one of its macros each cycle, so its
  // two macros share the data register. The four key-store BIST engines
  // run in lockstep, so the even macro's BIST data serve both. The
  // register has no reset, like the wrappers' own input registers.
  for (genvar s = 0; s < 2; s++) begin : g_side
    logic        side_write;
    logic [63:0] select_wdata;

    always_comb begin
      if (bist_mode) begin
        side_write   = bist_req[2*s] && bist_write[2*s] || bist_req[2*s+1] && bist_write[2*s+1];
        select_wdata = bist_wdata[128*s +: 64];
      end else begin
        side_write   = request[2*s] && write[2*s] || request[2*s+1] && write[2*s+1];
        select_wdata = wr_valid[s] ? (s == 1 ? wr_data1 : wr_data0) : fp_wr_data;
      end
    end

    always_ff @(posedge clk) begin
      if (side_write) begin
        side_wdata[s] <= select_wdata;
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      bist_mode && bist_write[2*s+1] |-> bist_wdata[128*s + 64 +: 64] == bist_wdata[128*s +: 64]);
  end

  // ------------------------------------------------------------
  // Final-pass read data
  // ------------------------------------------------------------
  logic [1:0] read_valid_pipe;
  logic [1:0] read_macro_pipe [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_pipe    <= '0;
      read_macro_pipe[0] <= '0;
      read_macro_pipe[1] <= '0;
    end else begin
      read_valid_pipe    <= {read_valid_pipe[0], fp_rd_valid};
      read_macro_pipe[0] <= {fp_rd_word[9], fp_rd_word[0]};
      read_macro_pipe[1] <= read_macro_pipe[0];
    end
  end

  assign fp_rd_data       = rdata[read_macro_pipe[1]];
  assign fp_rd_data_valid = read_valid_pipe[1];

  // Side s writes only its own half of the lane words
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    wr_valid[0] |-> !wr_word0[9]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    wr_valid[1] |-> wr_word1[9]);

  // The two owners are never active together
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(wr_valid != '0 && (fp_rd_valid || fp_wr_valid)));

endmodule
