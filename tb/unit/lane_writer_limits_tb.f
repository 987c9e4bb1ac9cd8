tb/models/memory_fault_pkg.sv
tb/models/fakeram_256x64.sv
rtl/memory/sram_256x64.sv
rtl/common/clock_gate.sv
rtl/lane/group_match.sv
rtl/lane/lane_writer.sv
rtl/lane/key_store.sv
tb/unit/lane_writer_limits_tb.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
