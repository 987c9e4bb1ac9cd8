// ==============================================================
// hash_counter_strict_tb.sv
// Counter unit bench on strict register files
// ==============================================================

module hash_counter_strict_tb;

  hash_counter_tb bench ();

endmodule
