# ==============================================================
# config.mk
# Layout flow settings of the aggregator top level
# ==============================================================

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_DIR  := $(FLOW_ROOT)/build/lane

export DESIGN_NAME     = aggregator
export DESIGN_NICKNAME = aggregator
export PLATFORM        = asap7

# --------------------------------------------------------------
# Sources and constraints
# --------------------------------------------------------------
# The lane is a hardened block: synthesis and layout take its views,
# not its RTL.
export VERILOG_FILES = $(sort $(wildcard $(FLOW_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(FLOW_ROOT)/rtl/memory/*.sv)) \
                       $(sort $(wildcard $(FLOW_ROOT)/rtl/top/*.sv))
export SDC_FILE      = $(FLOW_ROOT)/constraints/aggregator.sdc
export SDC_ORIGINAL  = $(SDC_FILE)
export SDC_MODE      = all

# --------------------------------------------------------------
# Libraries and corners
# --------------------------------------------------------------
export ASAP7_USE_VT = LVT RVT SLVT

export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                    $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
                    $(LANE_DIR)/lane.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib \
                    $(LANE_DIR)/lane_slow.lib

export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export ADDITIONAL_GDS  += $(LANE_DIR)/final.gds
export GDS_ALLOW_EMPTY  = fake.*

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib $(LANE_DIR)/lane_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib $(LANE_DIR)/lane_fast.lib

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------
# Strip outline and channel from flow/common/size_floorplan.py, with
# the lane outline above, the 60 um least band and 6 um channels.
export DIE_AREA  = 0 0 800.280 200.340
export CORE_AREA = 1.080 1.080 799.200 199.260

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Thirteen steps of 0.432 um, where the site grid and the M5 tracks of
# the lanes' pins meet. The east lane ends flush with the core edge.
export LANE_CHANNEL        = 5.616
export FOOTPRINT_TCL       = $(FLOW_ROOT)/flow/aggregator/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/aggregator/macros.tcl
export MACRO_PLACE_HALO    = 2 2

# Rows stop 5.4 um (20 rows) above the lanes' port faces and below the
# counter banks. The overflow sat in those strips, where the wires from
# 370 ports a lane and 210 pins a bank turn, and cells placed there took
# the same M2 and M4 tracks. Channels keep the 2 um side halo.
export MACRO_ROWS_HALO_Y   = 5.4
export PDN_TCL             = $(FLOW_ROOT)/flow/aggregator/pdn.tcl
export FASTROUTE_TCL       = $(FLOW_ROOT)/flow/aggregator/fastroute.tcl

export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/common/scan_swap.tcl

# --------------------------------------------------------------
# Placement and scan
# --------------------------------------------------------------
# The band of the release 1.2 strip is 19 um narrower than before, and
# at 0.55 its centre, round the row ports and the carry table, left 1 to
# 3 overflowed tracks (top_r35). At 0.48 the band's cells spread toward
# its ends, which had room to spare.
export PLACE_DENSITY         = 0.48
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/aggregator/post_global_place.tcl
export SCAN_CHAINS           = 8
export SCAN_PORT_IN          = scan_in
export SCAN_PORT_OUT         = scan_out
export SCAN_ENABLE_PORT      = scan_enable
export SCAN_EXCLUDE          = u_reset_core.* u_reset_lite.*
export SCAN_BLOCK_CHAINS     = 2
export EQUIV_CLOCKS          = clk lite_clk tck

# --------------------------------------------------------------
# Clock tree and repair
# --------------------------------------------------------------
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_ROOT)/flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
# The read-out's paths lose time from global route to sign-off's
# extraction: 2 ps at a margin of 0 (top_r37), and 17 ps on the emitter's
# path into a clock-gate enable at a margin of 10 (top_r43).
export SETUP_SLACK_MARGIN     = 25

# The read-out's emitter decides late in the cycle whether its quad
# leaves. Behind a clock gate such a decision meets the gate's early clock
# and its 116 ps setup, so the registers it loads keep an enable
# multiplexer.
export UNGATED_REGISTERS      = u_counter.u_readout.emitted* u_counter.u_readout.queue_head* u_counter.u_readout.queue_count*
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/aggregator/final_report.tcl
