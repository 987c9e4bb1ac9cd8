# ==============================================================
# lane.limits.toml
# Sign-off limits of the lane partition
# ==============================================================

kind  = "block"
kit   = "asap7"
cells = 42000

# The drop limit is 3% at 1.25 times pass-two power, shared with
# the top, so the lane keeps 0.4% at the workload's power.
[limits]
ir_drop_pct = 0.4

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 1.6, fakeram7_64x28 = 0.5 }

# Core clock
[[timing.clock]]
name           = "clk"
modes          = ["func", "capture", "mbist"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at 53% utilization of the routed lane (cells 12,387 um2 and
# macros 2,897 um2 over a 28,840 um2 core, with its 1.08 um margin)
[[goal]]
figure = "die_area_um2"
max    = 29600
