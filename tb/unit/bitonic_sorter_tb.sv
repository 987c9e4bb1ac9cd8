// ==============================================================
// bitonic_sorter_tb.sv
// Random blocks through the sorter against a reference sort
// ==============================================================

module bitonic_sorter_tb #(
  parameter int W = 8
);

  localparam logic [31:0] PAD_KEY = 32'hFFFF_FFFF;

  logic            clk;
  logic            rst_n;
  logic            in_valid;
  logic [63:0]     in_keys;
  logic            in_single;
  logic            in_end;
  logic            out_valid;
  logic            out_end;
  logic [32*W-1:0] out_keys;

  bitonic_sorter #(.W(W)) u_sorter (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_keys   (in_keys),
    .in_single (in_single),
    .in_end    (in_end),
    .out_valid (out_valid),
    .out_end   (out_end),
    .out_keys  (out_keys)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // ------------------------------------------------------------
  // Reference blocks
  // ------------------------------------------------------------
  typedef logic [31:0] key_queue_t [$];

  key_queue_t expected_blocks [$];
  logic       expected_end [$];
  int         errors;
  int         blocks_checked;

  function automatic logic [31:0] random_key();
    case ($urandom_range(0, 9))
      0:       return PAD_KEY;
      1:       return 32'h0;
      2:       return 32'h8000_0000 + $urandom_range(0, 3);
      default: return $urandom();
    endcase
  endfunction

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      key_queue_t expected;
      logic       end_flag;
      if (expected_blocks.size() == 0) begin
        $error("block out with none expected");
        errors++;
      end else begin
        expected = expected_blocks.pop_front();
        end_flag = expected_end.pop_front();
        for (int i = 0; i < W; i++) begin
          if (out_keys[32*i +: 32] != expected[i]) begin
            $error("block %0d key %0d: %h, expected %h", blocks_checked, i, out_keys[32*i +: 32], expected[i]);
            errors++;
          end
        end
        if (out_end != end_flag) begin
          $error("block %0d: end %b, expected %b", blocks_checked, out_end, end_flag);
          errors++;
        end
        blocks_checked++;
      end
    end
  end

  // Control outputs known from the first reset edge on, block keys
  // under out_valid
  bit reset_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (reset_seen) begin
      if ($isunknown(out_valid)) begin
        $error("out_valid unknown");
        errors++;
      end
      if (out_valid === 1'b1 && $isunknown({out_keys, out_end})) begin
        $error("block %0d with unknown bits: end %b keys %h", blocks_checked, out_end, out_keys);
        errors++;
      end
    end
    if (errors >= 20) begin
      $fatal(1, "FAIL bitonic_sorter_tb W=%0d: stopped after %0d errors", W, errors);
    end
  end

  // ------------------------------------------------------------
  // Groups of 1 to 3W keys, with gaps
  // ------------------------------------------------------------
  task automatic send_group(int count);
    logic [31:0] keys [$];
    key_queue_t  block;
    for (int k = 0; k < count; k++) begin
      keys.push_back(random_key());
    end
    for (int b = 0; b < count; b += W) begin
      block = {};
      for (int i = 0; i < W; i++) begin
        block.push_back(b + i < count ? keys[b + i] : PAD_KEY);
      end
      block.sort();
      expected_blocks.push_back(block);
      expected_end.push_back(b + W >= count);
    end
    for (int k = 0; k < count; k += 2) begin
      @(negedge clk);
      in_valid  = 1'b1;
      in_single = k + 1 == count;
      in_end    = k + 2 >= count;
      in_keys   = {in_single ? $urandom() : keys[k + 1], keys[k]};
      if ($urandom_range(0, 3) == 0) begin
        @(negedge clk);
        in_valid = 1'b0;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  initial begin
    errors         = 0;
    blocks_checked = 0;
    rst_n          = 1'b0;
    in_valid       = 1'b0;
    in_keys        = '0;
    in_single      = 1'b0;
    in_end         = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Groups of one to three keys first, so that the pad keys fill
    // registers that no block has written since reset
    for (int g = 0; g < 12; g++) begin
      send_group(g % 3 + 1);
    end
    for (int g = 0; g < 400; g++) begin
      send_group($urandom_range(1, 3 * W));
    end

    // Reset after part of a block, then short and full groups from the
    // first cycle after it
    for (int r = 0; r < 4; r++) begin
      repeat (10) @(negedge clk);
      for (int k = 0; k < 1 + r % (W / 2 - 1); k++) begin
        @(negedge clk);
        in_valid  = 1'b1;
        in_single = 1'b0;
        in_end    = 1'b0;
        in_keys   = {random_key(), random_key()};
      end
      @(negedge clk);
      in_valid = 1'b0;
      rst_n    = 1'b0;
      repeat (16) @(negedge clk);
      if (out_valid !== 1'b0) begin
        $error("out_valid %b in reset", out_valid);
        errors++;
      end
      expected_blocks = {};
      expected_end    = {};
      rst_n           = 1'b1;
      send_group(r + 1);
      send_group(W);
      send_group(2 * W + 1);
    end

    // Back-to-back full blocks, one pair a cycle
    for (int g = 0; g < 50; g++) begin
      logic [31:0] keys [$];
      key_queue_t  block;
      keys = {};
      for (int k = 0; k < W; k++) begin
        keys.push_back(random_key());
      end
      block = keys;
      block.sort();
      expected_blocks.push_back(block);
      expected_end.push_back(1'b1);
      for (int k = 0; k < W; k += 2) begin
        @(negedge clk);
        in_valid  = 1'b1;
        in_single = 1'b0;
        in_end    = k + 2 == W;
        in_keys   = {keys[k + 1], keys[k]};
      end
    end
    @(negedge clk);
    in_valid = 1'b0;

    repeat (20) @(negedge clk);
    if (expected_blocks.size() != 0) begin
      $error("%0d blocks never came out", expected_blocks.size());
      errors++;
    end
    if (errors == 0) begin
      $display("PASS bitonic_sorter_tb W=%0d, %0d blocks", W, blocks_checked);
    end else begin
      $fatal(1, "FAIL bitonic_sorter_tb W=%0d: %0d errors", W, errors);
    end
    $finish;
  end

endmodule
