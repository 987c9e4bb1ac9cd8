rtl/common/clock_gate.sv
rtl/lane/result_queue.sv
tb/unit/result_queue_tb.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
