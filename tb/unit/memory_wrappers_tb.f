tb/models/memory_fault_pkg.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_64x28.sv
tb/models/fakeregfile_64x64.sv
rtl/memory/sram_256x64.sv
rtl/memory/sram_64x28.sv
rtl/memory/regfile_64x64.sv
tb/unit/memory_wrappers_tb.sv
