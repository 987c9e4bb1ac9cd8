// ==============================================================
// lane_mbist.sv
// MBIST engines of the lane's five macros
// ==============================================================

module lane_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_start,

  // wrapper BIST ports, shared mode
  output logic         bist_mode,

  // key store, macro m in bits [8m +: 8] and [64m +: 64]
  output logic [3:0]   store_req,
  output logic [3:0]   store_write,
  output logic [31:0]  store_addr,
  output logic [255:0] store_wdata,
  input  logic [255:0] store_rdata,

  // run table
  output logic         runs_req,
  output logic         runs_write,
  output logic [5:0]   runs_addr,
  output logic [27:0]  runs_wdata,
  input  logic [27:0]  runs_rdata,

  // results: key store 0 to 3, then the run table
  output logic         bist_done,
  output logic [4:0]   bist_fail,
  output logic [37:0]  bist_fail_addr
);

  logic [4:0] engine_mode;
  logic [4:0] engine_done;

  // ------------------------------------------------------------
  // Key-store engines
  // ------------------------------------------------------------
  for (genvar m = 0; m < 4; m++) begin : g_store
    mbist_engine #(
      .ADDR_WIDTH (8),
      .DATA_WIDTH (64),
      .DEPTH      (256)
    ) u_engine (
      .clk        (clk),
      .rst_n      (rst_n),
      .start      (bist_start),
      .bist_mode  (engine_mode[m]),
      .bist_req   (store_req[m]),
      .bist_write (store_write[m]),
      .bist_addr  (store_addr[8*m +: 8]),
      .bist_wdata (store_wdata[64*m +: 64]),
      .rdata      (store_rdata[64*m +: 64]),
      .done       (engine_done[m]),
      .fail       (bist_fail[m]),
      .fail_addr  (bist_fail_addr[8*m +: 8])
    );
  end

  // ------------------------------------------------------------
  // Run-table engine
  // ------------------------------------------------------------
  mbist_engine #(
    .ADDR_WIDTH (6),
    .DATA_WIDTH (28),
    .DEPTH      (64)
  ) u_runs_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_start),
    .bist_mode  (engine_mode[4]),
    .bist_req   (runs_req),
    .bist_write (runs_write),
    .bist_addr  (runs_addr),
    .bist_wdata (runs_wdata),
    .rdata      (runs_rdata),
    .done       (engine_done[4]),
    .fail       (bist_fail[4]),
    .fail_addr  (bist_fail_addr[37:32])
  );

  // ------------------------------------------------------------
  // Shared mode and done
  // ------------------------------------------------------------
  // The run-table engine ends first and releases its macro then, but the
  // shared mode keeps it on the BIST port until the last engine ends.
  // No owner uses the run table while MBIST is granted.
  assign bist_mode = |engine_mode;
  assign bist_done = &engine_done;

endmodule
