# ==============================================================
# config.mk
# Layout flow settings of the lane partition
# ==============================================================

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = lane
export DESIGN_NICKNAME = lane
export PLATFORM        = asap7

# --------------------------------------------------------------
# Sources and constraints
# --------------------------------------------------------------
export VERILOG_FILES = $(sort $(wildcard $(FLOW_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(FLOW_ROOT)/rtl/memory/*.sv)) \
                       $(sort $(wildcard $(FLOW_ROOT)/rtl/lane/*.sv))
export SDC_FILE      = $(FLOW_ROOT)/constraints/lane.sdc
export SDC_ORIGINAL  = $(SDC_FILE)
export SDC_MODE      = all

# The lane maps about 5% smaller at high effort and still meets 909 ps.
export SYNTH_EFFORT  = high

# --------------------------------------------------------------
# Libraries and corners
# --------------------------------------------------------------
# LVT first, so flops and clock buffers are LVT. RVT carries the port
# driver of the constraints; SLVT is left to repair on late paths.
export ASAP7_USE_VT = LVT RVT SLVT

export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                    $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------
# Outline from flow/common/size_floorplan.py --lane-cells-um2 10946
# --band 60.48 --channel 5.616: the routed cells of the release 1.2
# lane and its five macros at 53% utilization, with the height that
# makes the strip four to one and 200 um tall, four bump pitches.
export DIE_AREA  = 0 0 195.264 137.700
export CORE_AREA = 1.080 1.080 194.184 136.620

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export FOOTPRINT_TCL       = $(FLOW_ROOT)/flow/lane/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/lane/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export PDN_TCL             = $(FLOW_ROOT)/flow/lane/pdn.tcl

export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/common/scan_swap.tcl

# --------------------------------------------------------------
# Placement and scan
# --------------------------------------------------------------
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/common/scan_stitch.tcl
export SCAN_CHAINS           = 4
export SCAN_PORT_IN          = scan_in
export SCAN_PORT_OUT         = scan_out
export SCAN_ENABLE_PORT      = scan_enable
export SCAN_EXCLUDE          = u_mbist_sync.* u_reset_*
export EQUIV_CLOCKS          = clk

# --------------------------------------------------------------
# Clock tree and repair
# --------------------------------------------------------------
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_ROOT)/flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------
export SKIP_REPORT_METRICS = 1
