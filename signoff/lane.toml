# ==============================================================
# lane.toml
# Sign-off configuration of the lane partition
# ==============================================================

include = "signoff/lane.limits.toml"
design  = "designs/lane.json"

[files]
synth = "build/lane/synth.v"
def   = "build/lane/final.def"
gds   = "build/lane/final.gds"

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lane.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/lane.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "capture"
sdc  = ["constraints/lane.sdc"]
vars = { SDC_MODE = "capture" }

[[mode]]
name = "mbist"
sdc  = ["constraints/lane.sdc"]
vars = { SDC_MODE = "mbist" }

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------
# Every lane port faces a flop of the top's band a short wire away; the
# lane takes the top's stream shares of the period at each side.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.364]
output_ns = [0.0, 0.409]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/memory_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/memory_fault_pkg.sv", "tb/models/fakeram7_64x28.sv"]

# Only the top's bench instantiates the hash counter banks.
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/memory_fault_pkg.sv", "tb/models/fakeregfile_64x64.sv"]

# --------------------------------------------------------------
# Test logic added by the layout flow
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chain wiring are put in after the floorplan, and the test enable of each clock gate that synthesis inferred is joined to scan_enable there; the RTL ties scan_out low, and synthesis leaves those test enables low, the value that scan_enable has in functional mode"

# --------------------------------------------------------------
# Power window
# --------------------------------------------------------------
# The batch of long groups, in which every lane merges without waiting
# for the result port.
[power]
workload = "test=workload"
from_ns  = "merge_start_ns"
to_ns    = "merge_end_ns"

# --------------------------------------------------------------
# Release 1.2 outline
# --------------------------------------------------------------
# 195.264 x 137.7 um: 53% of the core with the routed cells of the
# release 1.2 lane (specification, section 5.1). The lane's cell aim of
# 42,000 is not met, so it has no goal here.
[[goal]]
figure = "die_area_um2"
max    = 26900
