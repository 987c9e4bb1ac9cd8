tb/models/memory_fault_pkg.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_64x28.sv
tb/models/fakeregfile_64x64.sv
rtl/memory/sram_256x64.sv
rtl/memory/sram_64x28.sv
rtl/memory/regfile_64x64.sv
rtl/common/sync_2ff.sv
rtl/common/reset_sync.sv
rtl/common/mbist_engine.sv
rtl/lane/lane_mbist.sv
rtl/top/top_mbist.sv
rtl/top/jtag_tap.sv
tb/unit/top_mbist_tb.sv
