tb/models/memory_fault_pkg.sv
tb/models/fakeregfile_64x64.sv
rtl/memory/regfile_64x64.sv
rtl/top/counter_readout.sv
rtl/top/hash_counter.sv
tb/unit/hash_counter_tb.sv
