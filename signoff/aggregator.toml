# ==============================================================
# aggregator.toml
# Sign-off configuration of the aggregator top level
# ==============================================================

include = "signoff/aggregator.limits.toml"
design  = "design.json"

related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/aggregator/synth.v"
def   = "build/aggregator/final.def"
gds   = "build/aggregator/final.gds"

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/aggregator.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/aggregator.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "capture"
sdc  = ["constraints/aggregator.sdc"]
vars = { SDC_MODE = "capture" }

[[mode]]
name = "mbist"
sdc  = ["constraints/aggregator.sdc"]
vars = { SDC_MODE = "mbist" }

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/memory_fault_pkg.sv", "tb/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/memory_fault_pkg.sv", "tb/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/memory_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

# Hardened lane, placed four times. Its views come from its own run.
[[macro]]
name = "lane"
lef  = "build/lane/lane.lef"
gds  = "build/lane/final.gds"
lib  = { slow = "build/lane/lane_slow.lib", typical = "build/lane/lane_typical.lib", fast = "build/lane/lane_fast.lib" }

# --------------------------------------------------------------
# Test logic added by the layout flow
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chain wiring are put in after the floorplan; the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain passes between clk and lite_clk or between clock trees"

# --------------------------------------------------------------
# Clock-domain crossings
# --------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "lite_rst_n", "trst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "lite_rst_n", "trst_n"]
modes  = ["shift", "capture", "mbist"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives the synchronous resets"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_enable"]
to     = ["u_sequencer.u_mbist_sync.*"]
reason = "the MBIST enable from the TAP is synchronized into clk and granted at a batch boundary"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.done"]
reason = "DONE is synchronized into tck before the TAP captures the results"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.result*"]
reason = "the MBIST records are held from DONE until the next start and captured only after DONE reaches tck"

[[crossing]]
scheme = "static"
from   = ["u_tap.test_mode"]
reason = "test_mode is set over JTAG before the test clocks start and held for the whole test"
