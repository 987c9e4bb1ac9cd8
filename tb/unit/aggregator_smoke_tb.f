tb/models/memory_fault_pkg.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_64x28.sv
tb/models/fakeregfile_64x64.sv
-y rtl/common
-y rtl/memory
-y rtl/lane
-y rtl/top
rtl/top/aggregator.sv
tb/unit/aggregator_smoke_tb.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
