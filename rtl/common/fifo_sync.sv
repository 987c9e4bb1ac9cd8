// ==============================================================
// fifo_sync.sv
// Flop FIFO with valid and ready
// ==============================================================

module fifo_sync #(
  parameter int WIDTH      = 8,
  parameter int DEPTH      = 4,
  parameter bit RESET_DATA = 1'b1
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [WIDTH-1:0]         in_data,

  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [WIDTH-1:0]         out_data,

  output logic [$clog2(DEPTH):0]   level
);

  localparam int POINTER = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER-1:0]          write_pointer;
  logic [POINTER-1:0]          read_pointer;
  logic [POINTER-1:0]          next_write;
  logic [POINTER-1:0]          next_read;
  logic                        push;
  logic                        pop;

  assign in_ready  = level != (POINTER+1)'(DEPTH);
  assign out_valid = level != '0;
  assign push      = in_valid && in_ready;
  assign pop       = out_valid && out_ready;
  assign out_data  = entries[read_pointer];

  assign next_write = write_pointer == POINTER'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
  assign next_read  = read_pointer == POINTER'(DEPTH - 1) ? '0 : read_pointer + 1'b1;

  // ------------------------------------------------------------
  // Pointers and fill level
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
    end else begin
      if (push) begin
        write_pointer <= next_write;
      end
      if (pop) begin
        read_pointer <= next_read;
      end
      if (push && !pop) begin
        level <= level + 1'b1;
      end else if (pop && !push) begin
        level <= level - 1'b1;
      end
    end
  end

  // ------------------------------------------------------------
  // Storage
  // ------------------------------------------------------------
  // Without RESET_DATA the entries keep no reset, and out_data is
  // undefined while out_valid is low
  if (RESET_DATA) begin : g_reset_data
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entries <= '0;
      end else if (push) begin
        entries[write_pointer] <= in_data;
      end
    end
  end else begin : g_plain_data
    always_ff @(posedge clk) begin
      if (push) begin
        entries[write_pointer] <= in_data;
      end
    end
  end

endmodule
