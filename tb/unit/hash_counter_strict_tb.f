tb/unit/strict_regfile_64x64.sv
rtl/memory/regfile_64x64.sv
rtl/top/counter_readout.sv
rtl/top/hash_counter.sv
tb/unit/hash_counter_tb.sv
tb/unit/hash_counter_strict_tb.sv
