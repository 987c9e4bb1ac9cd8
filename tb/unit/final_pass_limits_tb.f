tb/models/memory_fault_pkg.sv
tb/models/fakeram_256x64.sv
rtl/memory/sram_256x64.sv
rtl/common/fifo_sync.sv
rtl/lane/key_store.sv
rtl/lane/word_walker.sv
rtl/lane/bitonic_sorter.sv
rtl/lane/merge_unit.sv
rtl/lane/final_pass.sv
tb/unit/final_pass_limits_tb.sv
