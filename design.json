{
  "top": "aggregator",
  "files": ["rtl/common/*.sv", "rtl/memory/*.sv", "rtl/lane/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk",      "period_ns": 0.909, "target_ns": 0.909},
    {"port": "lite_clk", "period_ns": 1.818, "target_ns": 1.818},
    {"port": "tck",      "period_ns": 20.0,  "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lite_rst_n", "active": "low", "sync": false},
    {"port": "trst_n",     "active": "low", "sync": false}
  ],
  "bench": {
    "top": "aggregator_tb",
    "files": [
      "tb/models/memory_fault_pkg.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/models/fakeram7_64x28.sv",
      "tb/models/fakeram_256x64.sv",
      "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
      "tb/aggregator_tb.sv"
    ],
    "inc": [],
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
  "spec": "doc/specification.rst",
  "model": "model/aggregator_model.py",
  "macros": ["fakeregfile_64x64", "fakeram7_64x28", "fakeram_256x64", "lane"],
  "platform": "asap7",
  "flow": {"config": "flow/aggregator/config.mk", "sdc": ["constraints/aggregator.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
