// ==============================================================
// key_store_tb.sv
// Key-store ports, shared write data and BIST
// ==============================================================

module key_store_tb;

  // ------------------------------------------------------------
  // Clock and the unit
  // ------------------------------------------------------------
  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  logic [1:0]   wr_valid;
  logic [9:0]   wr_word0;
  logic [9:0]   wr_word1;
  logic [63:0]  wr_data0;
  logic [63:0]  wr_data1;
  logic         fp_rd_valid;
  logic [9:0]   fp_rd_word;
  logic         fp_wr_valid;
  logic [9:0]   fp_wr_word;
  logic [63:0]  fp_wr_data;
  logic [63:0]  fp_rd_data;
  logic         fp_rd_data_valid;
  logic         bist_mode;
  logic [3:0]   bist_req;
  logic [3:0]   bist_write;
  logic [31:0]  bist_addr;
  logic [255:0] bist_wdata;
  logic [255:0] bist_rdata;

  key_store u_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .wr_valid         (wr_valid),
    .wr_word0         (wr_word0),
    .wr_word1         (wr_word1),
    .wr_data0         (wr_data0),
    .wr_data1         (wr_data1),
    .fp_rd_valid      (fp_rd_valid),
    .fp_rd_word       (fp_rd_word),
    .fp_wr_valid      (fp_wr_valid),
    .fp_wr_word       (fp_wr_word),
    .fp_wr_data       (fp_wr_data),
    .fp_rd_data       (fp_rd_data),
    .fp_rd_data_valid (fp_rd_data_valid),
    .bist_mode        (bist_mode),
    .bist_req         (bist_req),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata),
    .bist_rdata       (bist_rdata)
  );

  // ------------------------------------------------------------
  // Lane-word image and reads in flight
  // ------------------------------------------------------------
  logic [63:0] image       [1024];
  bit          image_valid [1024];
  bit          read_pipe   [3];
  logic [63:0] want_pipe   [3];
  int          read_word   [3];
  bit          bist_pipe   [3];
  logic [63:0] bist_want   [3][4];
  int          errors;
  int          reads_checked;
  int          bist_checked;
  bit          reset_seen;

  function automatic int macro_of(int word);
    return 2 * ((word >> 9) & 1) + (word & 1);
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // One cycle: check the read that was presented two cycles ago, then
  // leave the inputs idle for the caller to set. Every driver and check
  // runs in this one process, so nothing races at the edge.
  task automatic step();
    @(negedge clk);
    for (int i = 2; i > 0; i--) begin
      read_pipe[i] = read_pipe[i - 1];
      want_pipe[i] = want_pipe[i - 1];
      read_word[i] = read_word[i - 1];
      bist_pipe[i] = bist_pipe[i - 1];
      bist_want[i] = bist_want[i - 1];
    end
    read_pipe[0] = 1'b0;
    bist_pipe[0] = 1'b0;

    if (reset_seen && $isunknown(fp_rd_data_valid)) begin
      $error("fp_rd_data_valid unknown");
      errors++;
    end
    if (rst_n && fp_rd_data_valid !== read_pipe[2]) begin
      $error("fp_rd_data_valid %b, expected %b", fp_rd_data_valid, read_pipe[2]);
      errors++;
    end
    if (rst_n && read_pipe[2]) begin
      reads_checked++;
      if (fp_rd_data !== want_pipe[2]) begin
        $error("word %0d read %h, expected %h", read_word[2], fp_rd_data, want_pipe[2]);
        errors++;
      end
    end
    if (bist_pipe[2]) begin
      bist_checked++;
      for (int m = 0; m < 4; m++) begin
        if (bist_rdata[64*m +: 64] !== bist_want[2][m]) begin
          $error("BIST read of macro %0d: %h, expected %h", m, bist_rdata[64*m +: 64], bist_want[2][m]);
          errors++;
        end
      end
    end

    wr_valid    = '0;
    wr_word0    = 'x;
    wr_word1    = 'x;
    wr_data0    = 'x;
    wr_data1    = 'x;
    fp_rd_valid = 1'b0;
    fp_rd_word  = 'x;
    fp_wr_valid = 1'b0;
    fp_wr_word  = 'x;
    fp_wr_data  = 'x;
    bist_req    = '0;
    bist_write  = '0;
    bist_addr   = 'x;
    bist_wdata  = 'x;
  endtask

  // Port actions within a step, after step() has cleared the inputs
  task automatic writer_write(int side, int word, logic [63:0] data);
    word = (word & 511) | (side << 9);
    if (side == 0) begin
      wr_valid[0] = 1'b1;
      wr_word0    = 10'(word);
      wr_data0    = data;
    end else begin
      wr_valid[1] = 1'b1;
      wr_word1    = 10'(word);
      wr_data1    = data;
    end
    image[word]       = data;
    image_valid[word] = 1'b1;
  endtask

  task automatic final_write(int word, logic [63:0] data);
    fp_wr_valid       = 1'b1;
    fp_wr_word        = 10'(word);
    fp_wr_data        = data;
    image[word]       = data;
    image_valid[word] = 1'b1;
  endtask

  task automatic final_read(int word);
    fp_rd_valid  = 1'b1;
    fp_rd_word   = 10'(word);
    read_pipe[0] = 1'b1;
    want_pipe[0] = image_valid[word] ? image[word] : 'x;
    read_word[0] = word;
  endtask

  // A written word whose macro is not the one given
  function automatic int written_word(int avoid_macro);
    int word;
    for (int tries = 0; tries < 4096; tries++) begin
      word = $urandom_range(0, 1023);
      if (image_valid[word] && macro_of(word) != avoid_macro) begin
        return word;
      end
    end
    return -1;
  endfunction

  task automatic read_all();
    for (int word = 0; word < 1024; word++) begin
      if (image_valid[word]) begin
        step();
        final_read(word);
      end
    end
    repeat (3) step();
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  initial begin
    errors        = 0;
    reads_checked = 0;
    bist_checked  = 0;
    bist_mode     = 1'b0;
    rst_n         = 1'b0;
    for (int word = 0; word < 1024; word++) begin
      image_valid[word] = 1'b0;
    end
    for (int i = 0; i < 3; i++) begin
      read_pipe[i] = 1'b0;
      bist_pipe[i] = 1'b0;
    end
    repeat (16) step();
    rst_n = 1'b1;

    // Writer: both macros of each side on consecutive cycles, both sides
    // in every cycle, over all 1,024 words
    for (int word = 0; word < 512; word++) begin
      step();
      writer_write(0, word, random_word());
      writer_write(1, 511 - word, random_word());
    end
    read_all();

    // Writer writes in turn with final-pass reads. The read falls in the
    // macro just written, the other macro of its side or the other side,
    // and sometimes on the word just written.
    for (int n = 0; n < 600; n++) begin
      int side;
      int word;
      side = $urandom_range(0, 1);
      word = $urandom_range(0, 511);
      step();
      writer_write(side, word, random_word());
      step();
      case ($urandom_range(0, 3))
        0:       final_read((side << 9) | word);
        1:       final_read((side << 9) | (word ^ 1));
        2:       final_read(((1 - side) << 9) | $urandom_range(0, 511));
        default: final_read($urandom_range(0, 1023));
      endcase
    end
    read_all();

    // Final pass: writes to both macros of a side on consecutive cycles,
    // each with a read of another macro in the same cycle
    for (int n = 0; n < 600; n++) begin
      int word;
      int other;
      word = ($urandom_range(0, 1) << 9) | ($urandom_range(0, 255) << 1) | (n & 1);
      step();
      final_write(word, random_word());
      other = written_word(macro_of(word));
      if (other >= 0 && $urandom_range(0, 3) != 0) begin
        final_read(other);
      end
    end
    read_all();

    // Random mix of writer cycles and final-pass cycles
    for (int n = 0; n < 3000; n++) begin
      step();
      if ($urandom_range(0, 1) == 0) begin
        for (int side = 0; side < 2; side++) begin
          if ($urandom_range(0, 2) != 0) begin
            writer_write(side, $urandom_range(0, 511), random_word());
          end
        end
      end else begin
        int write_word;
        int read_word_now;
        write_word = $urandom_range(0, 1023);
        read_word_now = written_word(macro_of(write_word));
        if ($urandom_range(0, 2) != 0) begin
          final_write(write_word, random_word());
        end
        if (read_word_now >= 0 && $urandom_range(0, 2) != 0) begin
          final_read(read_word_now);
        end
      end
    end
    read_all();

    // Reset with every word kept, then a write and a read of it in the
    // first cycles after the release
    rst_n = 1'b0;
    repeat (16) step();
    rst_n = 1'b1;
    step();
    final_write(10'd3, 64'h0123_4567_89AB_CDEF);
    step();
    final_read(3);
    step();
    writer_write(1, 6, 64'hFEDC_BA98_7654_3210);
    step();
    writer_write(1, 7, 64'h1111_2222_3333_4444);
    step();
    final_read(512 + 6);
    step();
    final_read(512 + 7);
    read_all();

    // BIST in lockstep: all four engines write one word, side 0 and
    // side 1 with data of their own, and read it back at once. Macro
    // m holds lane word {m[1], address, m[0]}.
    bist_mode = 1'b1;
    step();
    for (int address = 0; address < 256; address++) begin
      logic [63:0] data [2];
      data[0] = random_word();
      data[1] = random_word();
      step();
      bist_req   = 4'hF;
      bist_write = 4'hF;
      for (int m = 0; m < 4; m++) begin
        int word;
        word                    = ((m >> 1) << 9) | (address << 1) | (m & 1);
        bist_addr[8*m +: 8]     = 8'(address);
        bist_wdata[64*m +: 64]  = data[m >> 1];
        image[word]             = data[m >> 1];
        image_valid[word]       = 1'b1;
      end
      step();
      bist_req   = 4'hF;
      bist_write = 4'h0;
      for (int m = 0; m < 4; m++) begin
        bist_addr[8*m +: 8] = 8'(address);
        bist_want[0][m]     = image[((m >> 1) << 9) | (address << 1) | (m & 1)];
      end
      bist_pipe[0] = 1'b1;
    end
    repeat (3) step();
    bist_mode = 1'b0;
    step();
    read_all();

    if (reads_checked < 5000 || bist_checked != 256) begin
      $error("only %0d reads and %0d BIST reads checked", reads_checked, bist_checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS key_store_tb, %0d reads and %0d BIST reads", reads_checked, bist_checked);
    end else begin
      $fatal(1, "FAIL key_store_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
