{
  "top": "lane",
  "files": ["rtl/common/*.sv", "rtl/memory/*.sv", "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "aggregator_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/models/memory_fault_pkg.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/models/fakeram7_64x28.sv",
      "tb/models/fakeram_256x64.sv",
      "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
      "tb/aggregator_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=orders",
      "+test=levels",
      "+test=capacity",
      "+test=bucket_capacity",
      "+test=pairs",
      "+test=odd",
      "+test=carry",
      "+test=registers",
      "+test=resets",
      "+test=mbist",
      "+test=mbist_midpass"
    ]
  },
  "spec": "doc/microarchitecture.rst",
  "model": null,
  "macros": ["fakeram_256x64", "fakeram7_64x28", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/lane/config.mk", "sdc": ["constraints/lane.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
