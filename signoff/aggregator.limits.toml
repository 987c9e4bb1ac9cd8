# ==============================================================
# aggregator.limits.toml
# Sign-off limits of the aggregator top level
# ==============================================================

kind  = "block"
kit   = "asap7"
cells = 40000

# The drop limit is 3% at 1.25 times pass-two power, shared with
# the lanes, so the top keeps 2.0% at the workload's power.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 0.8, fakeram7_64x28 = 0.5 }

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

# Register clock
[[timing.clock]]
name           = "lite_clk"
modes          = ["func", "capture", "mbist"]
period_ns      = 1.818
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "lite_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# Test clock
[[timing.clock]]
name           = "tck"
modes          = ["func", "shift", "capture", "mbist"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.027]

# Row stream
[[timing.port]]
name      = "s_rows_*"
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.364]
output_ns = [0.0, 0.409]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# Result stream
[[timing.port]]
name      = "m_results_*"
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.364]
output_ns = [0.0, 0.409]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# Register interface
[[timing.port]]
name      = "s_axil_*"
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.909]
output_ns = [0.0, 0.909]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# JTAG
[[timing.port]]
name     = "tms"
modes    = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 10.0]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = "tdi"
modes    = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 10.0]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name      = "tdo"
modes     = ["func", "shift", "capture", "mbist"]
output_ns = [0.0, 10.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# Other ports
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Throughput and MBIST length
[[goal]]
figure = "bench_batch_cycles"
max    = 5400

[[goal]]
figure = "bench_mbist_cycles"
max    = 20000

# Strip outline: four lanes at 53% utilization, 6 um channels and the
# 60.5 um band, 819.9 x 210.6 um
[[goal]]
figure = "die_area_um2"
max    = 172700
