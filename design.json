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
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/aggregator_model.py",
  "macros": ["fakeregfile_64x64", "fakeram7_64x28", "fakeram_256x64"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
