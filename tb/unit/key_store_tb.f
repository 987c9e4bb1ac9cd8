tb/models/memory_fault_pkg.sv
tb/models/fakeram_256x64.sv
rtl/memory/sram_256x64.sv
rtl/lane/key_store.sv
tb/unit/key_store_tb.sv
