tb/models/memory_fault_pkg.sv
tb/models/fakeregfile_64x64.sv
tb/models/fakeram7_64x28.sv
rtl/memory/regfile_64x64.sv
rtl/memory/sram_64x28.sv
rtl/common/fifo_sync.sv
rtl/top/counter_readout.sv
rtl/top/hash_counter.sv
rtl/top/carry_table.sv
rtl/top/lane_planner.sv
tb/unit/lane_planner_tb.sv
