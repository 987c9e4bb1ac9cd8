tb/models/memory_fault_pkg.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_64x28.sv
-y rtl/lane
-y rtl/common
-y rtl/memory
rtl/lane/lane.sv
tb/unit/lane_tb.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
