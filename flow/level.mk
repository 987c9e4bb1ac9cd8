# ==============================================================
# level.mk
# Synthesis and layout of one level (LEVEL=lane or aggregator)
# ==============================================================

LEVEL ?= lane
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export FLOW_HOME ?= /opt/orfs/flow
# Layouts repeat exactly only at one thread count, so it is pinned: the
# sign-off layouts are built at 5.
export NUM_CORES := 5

include $(ROOT)/tools/flow.mk
include $(ROOT)/flow/$(LEVEL)/config.mk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

BUILD_DIR   := $(ROOT)/build/$(LEVEL)
SYNTH_DIR   := $(BUILD_DIR)/synth
ORFS_DIR    := $(BUILD_DIR)/orfs
RESULTS     := $(ORFS_DIR)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
SYNTH_FILES ?= $(VERILOG_FILES)

# The platform bars DFFHQx4, which has no scan twin, only in its own
# synthesis; the list is given on the command line so it holds in
# layout too. Scan flops and clock gates stay free for resizing.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------
.PHONY: synth
synth: $(BUILD_DIR)/synth.v

$(BUILD_DIR)/synth.v: $(SYNTH_FILES) $(SDC_FILE) $(MACRO_LIBS) $(ROOT)/tools/synth.tcl $(ROOT)/flow/$(LEVEL)/config.mk
	mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=$(DESIGN_NAME) SYNTH_DIR=$(SYNTH_DIR) SDC_FILE=$(SDC_FILE) SDC_MODE=$(SDC_MODE) \
	SYNTH_FILES="$(SYNTH_FILES)" SYNTH_LIBS="$(WC_NLDM_LIB_FILES)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" DONT_USE_CELLS="$(LAYOUT_DONT_USE) SDF* ICG*" \
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	cp $(SYNTH_DIR)/synth.v $@

# Cells and registers by unit, in a build of its own
.PHONY: unit-area
unit-area: $(BUILD_DIR)/synth/unit_cells.txt

$(BUILD_DIR)/synth/unit_cells.txt: $(SYNTH_FILES) $(SDC_FILE) $(MACRO_LIBS) $(ROOT)/tools/unit_area.tcl
	mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=$(DESIGN_NAME) SYNTH_DIR=$(SYNTH_DIR) SDC_FILE=$(SDC_FILE) SDC_MODE=$(SDC_MODE) \
	SYNTH_FILES="$(SYNTH_FILES)" SYNTH_LIBS="$(WC_NLDM_LIB_FILES)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" DONT_USE_CELLS="$(LAYOUT_DONT_USE) SDF* ICG*" \
	$(UNIT_AREA) > $(SYNTH_DIR)/unit.log 2>&1 || (tail -30 $(SYNTH_DIR)/unit.log; exit 1)

# --------------------------------------------------------------
# Layout
# --------------------------------------------------------------
# With the netlist from outside, the flow would remake its synthesis
# outputs, and so every stage, on each call. The netlist and constraints
# are laid in here and the flow takes them as they are (-o); a new copy
# drops 1_synth.odb, so that every stage after it is redone.
SYNTH_INPUTS = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/1_2_yosys.v: $(BUILD_DIR)/synth.v
	mkdir -p $(RESULTS)
	cp $< $@
	rm -f $(RESULTS)/1_synth.odb

$(RESULTS)/1_2_yosys.sdc: $(SDC_FILE)
	mkdir -p $(RESULTS)
	cp $< $@
	rm -f $(RESULTS)/1_synth.odb

ORFS = $(MAKE) --no-print-directory -C $(BUILD_DIR) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(ROOT)/flow/$(LEVEL)/config.mk WORK_HOME=$(ORFS_DIR) \
       SYNTH_NETLIST_FILES=$(BUILD_DIR)/synth.v DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
       -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place cts grt route finish
floorplan place cts grt route finish: $(SYNTH_INPUTS)
	$(ORFS) $@

# A floorplan change is judged at global route. The flow does not see
# its own scripts as inputs, so the floorplan and every stage after it
# are cleared first.
.PHONY: replan
replan: $(SYNTH_INPUTS)
	$(ORFS) clean_floorplan clean_place clean_cts clean_route
	$(ORFS) grt

# Placed and final layouts leave the flow as DEF.
$(BUILD_DIR)/placed.def: $(RESULTS)/3_place.odb
	ODB=$< DEF=$@ $(LAYOUT_SHELL) $(ROOT)/flow/common/write_def.tcl

$(BUILD_DIR)/final.def: $(RESULTS)/6_final.odb
	ODB=$< DEF=$@ $(LAYOUT_SHELL) $(ROOT)/flow/common/write_def.tcl


# --------------------------------------------------------------
# Timing of a stage in every sign-off mode
# --------------------------------------------------------------
# The final stage is timed on its extracted parasitics, at the slow
# corner or, with TIMING_CORNER=fast, the fast one.
MODES  = func shift capture mbist
STAGE ?= 3_place
TIMING_CORNER ?= slow
TIMING_LIBS    = $(if $(filter fast,$(TIMING_CORNER)),$(FAST_LIB_FILES),$(SLOW_LIB_FILES))
TIMING_SPEF    = $(if $(filter 6_final,$(STAGE)),$(RESULTS)/6_final.spef)
TIMING_NAME    = $(STAGE)$(if $(filter fast,$(TIMING_CORNER)),_fast)

# Reports read the tables as they stand (REPORT_AIM=0); repairs in the
# flow aim at sign-off's reading.
REPORT_AIM ?= 0

.PHONY: timing
timing: $(RESULTS)/$(STAGE).odb
	mkdir -p $(BUILD_DIR)/timing
	for mode in $(MODES); do \
	  SDC_MODE=$$mode ODB=$< SDC_FILE=$(SDC_FILE) LIBS="$(TIMING_LIBS)" PNR_AIM=$(REPORT_AIM) \
	  PROPAGATED=$(if $(filter 3_%,$(STAGE)),0,1) SPEF=$(TIMING_SPEF) \
	  $(LAYOUT_SHELL) $(ROOT)/flow/common/mode_timing.tcl > $(BUILD_DIR)/timing/$(TIMING_NAME)_$$mode.rpt 2>&1 || exit 1; \
	done
	ODB=$< $(LAYOUT_SHELL) $(ROOT)/flow/common/layout_stats.tcl > $(BUILD_DIR)/timing/$(TIMING_NAME)_stats.rpt 2>&1
	grep -h "^MODE" $(foreach mode,$(MODES),$(BUILD_DIR)/timing/$(TIMING_NAME)_$(mode).rpt) > $(BUILD_DIR)/timing/$(TIMING_NAME).summary
	grep -h "^STATS" $(BUILD_DIR)/timing/$(TIMING_NAME)_stats.rpt >> $(BUILD_DIR)/timing/$(TIMING_NAME).summary
	$(if $(TIMING_SPEF),,ODB=$< MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) REPORT=$(BUILD_DIR)/timing/$(STAGE)_congestion.rpt \
	  $(LAYOUT_SHELL) $(ROOT)/flow/common/congestion.tcl > $(BUILD_DIR)/timing/$(STAGE)_congestion.log 2>&1; \
	grep -h "GRT-9038\|^Total" $(BUILD_DIR)/timing/$(STAGE)_congestion.log | tail -2 >> $(BUILD_DIR)/timing/$(TIMING_NAME).summary)
	cat $(BUILD_DIR)/timing/$(TIMING_NAME).summary

# --------------------------------------------------------------
# Views of a hardened block for the level above
# --------------------------------------------------------------
# Each corner's Liberty comes from a session with that corner's cells
# alone. A routed stage is extracted first, one corner a session, and
# the view reads the SPEF back: extracted in the same session, the view
# came out with other tables than sign-off's parasitics give. An earlier
# stage (VIEW_STAGE=4_cts) is only estimated and has no SPEF.
VIEW_STAGE ?= 6_final
VIEW_ODB    = $(RESULTS)/$(VIEW_STAGE).odb
VIEW_ROLES  = slow typical fast
VIEW_LIBS_slow    = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
VIEW_LIBS_typical = $(TC_NLDM_LIB_FILES) $(subst _slow.lib,_typical.lib,$(MACRO_LIBS))
VIEW_LIBS_fast    = $(BC_NLDM_LIB_FILES) $(subst _slow.lib,_fast.lib,$(MACRO_LIBS))
VIEW_ROUTED       = $(filter 5_% 6_%,$(VIEW_STAGE))

TIMING_VIEWS = $(foreach role,$(VIEW_ROLES),$(BUILD_DIR)/$(DESIGN_NAME)_$(role).lib)
CORNER_SPEFS = $(foreach role,$(VIEW_ROLES),$(BUILD_DIR)/$(DESIGN_NAME)_$(role).spef)
MODE_SDCS    = $(foreach mode,$(MODES),$(BUILD_DIR)/$(DESIGN_NAME)_$(mode).sdc)

.PHONY: views
views: $(TIMING_VIEWS) $(BUILD_DIR)/$(DESIGN_NAME).lef $(if $(VIEW_ROUTED),$(CORNER_SPEFS) $(MODE_SDCS))

$(BUILD_DIR)/$(DESIGN_NAME)_%.lib: $(VIEW_ODB) $(SDC_FILE) $(if $(VIEW_ROUTED),$(BUILD_DIR)/$(DESIGN_NAME)_%.spef)
	SDC_MODE=func SDC_VIEWS=1 ODB=$(VIEW_ODB) SDC_FILE=$(SDC_FILE) LIBS="$(VIEW_LIBS_$*)" ROLE=$* DESIGN_NAME=$(DESIGN_NAME) \
	PROPAGATED=$(if $(filter 3_%,$(VIEW_STAGE)),0,1) SPEF=$(if $(VIEW_ROUTED),$(BUILD_DIR)/$(DESIGN_NAME)_$*.spef) LIB_OUT=$@ \
	  $(LAYOUT_SHELL) $(ROOT)/flow/common/write_views.tcl > $(BUILD_DIR)/views_$*.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/views_$*.log; rm -f $@; exit 1; }

# The kit has one set of extraction rules, so the three corners' SPEF
# files carry the same values under their own corner names.
$(BUILD_DIR)/$(DESIGN_NAME)_%.spef: $(VIEW_ODB)
	ODB=$< ROLE=$* SPEF_OUT=$@ $(LAYOUT_SHELL) $(ROOT)/flow/common/extract.tcl > $(BUILD_DIR)/extract_$*.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/extract_$*.log; rm -f $@; exit 1; }

$(BUILD_DIR)/$(DESIGN_NAME).lef: $(VIEW_ODB)
	ODB=$< LEF_OUT=$@ $(LAYOUT_SHELL) $(ROOT)/flow/common/write_lef.tcl > $(BUILD_DIR)/views_lef.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/views_lef.log; exit 1; }

# Each mode's constraints, read at the slow corner on its own
# extraction, so that the port budgets measure the routed tree.
$(BUILD_DIR)/$(DESIGN_NAME)_%.sdc: $(VIEW_ODB) $(SDC_FILE) $(BUILD_DIR)/$(DESIGN_NAME)_slow.spef
	SDC_MODE=$* ODB=$(VIEW_ODB) SDC_FILE=$(SDC_FILE) LIBS="$(VIEW_LIBS_slow)" SPEF=$(BUILD_DIR)/$(DESIGN_NAME)_slow.spef \
	SDC_OUT=$@ $(LAYOUT_SHELL) $(ROOT)/flow/common/write_mode_sdc.tcl > $(BUILD_DIR)/sdc_$*.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/sdc_$*.log; rm -f $@; exit 1; }

# Clock insertion delay and skew at each corner, in the functional
# mode, for the integration notes.
.PHONY: clock-report
clock-report: $(TIMING_VIEWS) $(CORNER_SPEFS)
	mkdir -p $(BUILD_DIR)/clocks
	for role in $(VIEW_ROLES); do \
	  case $$role in slow) libs="$(VIEW_LIBS_slow)";; typical) libs="$(VIEW_LIBS_typical)";; fast) libs="$(VIEW_LIBS_fast)";; esac; \
	  SDC_MODE=func ODB=$(VIEW_ODB) SDC_FILE=$(SDC_FILE) LIBS="$$libs" ROLE=$$role SPEF=$(BUILD_DIR)/$(DESIGN_NAME)_$$role.spef \
	    $(LAYOUT_SHELL) $(ROOT)/flow/common/clock_report.tcl > $(BUILD_DIR)/clocks/$$role.rpt 2>&1 \
	    || { tail -20 $(BUILD_DIR)/clocks/$$role.rpt; exit 1; }; \
	done
	grep -h -A 12 "^CORNER" $(foreach role,$(VIEW_ROLES),$(BUILD_DIR)/clocks/$(role).rpt)

.PHONY: placed-def final-def
placed-def: $(BUILD_DIR)/placed.def
final-def: $(BUILD_DIR)/final.def

# --------------------------------------------------------------
# GDS and hand-off
# --------------------------------------------------------------
.PHONY: gds handoff-files
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/final.gds: $(RESULTS)/6_final.odb
	cp $(RESULTS)/6_final.gds $@

# The hand-off folder takes every view of the routed database that
# sign-off judged, under the level's own name.
HANDOFF_VIEWS = $(BUILD_DIR)/$(DESIGN_NAME).lef $(TIMING_VIEWS) $(CORNER_SPEFS) $(MODE_SDCS)

handoff-files: $(BUILD_DIR)/final.gds $(RESULTS)/6_final.v
	test -n "$(HANDOFF_DIR)"
	test "$(VIEW_STAGE)" = 6_final
	ls $(HANDOFF_VIEWS) > /dev/null
	mkdir -p $(HANDOFF_DIR)/$(LEVEL)
	cp $(BUILD_DIR)/final.gds $(HANDOFF_DIR)/$(LEVEL)/$(DESIGN_NAME).gds
	cp $(RESULTS)/6_final.v $(HANDOFF_DIR)/$(LEVEL)/$(DESIGN_NAME).v
	cp $(HANDOFF_VIEWS) $(HANDOFF_DIR)/$(LEVEL)/
	cp $(RESULTS)/scan_chains.txt $(HANDOFF_DIR)/$(LEVEL)/$(DESIGN_NAME)_scan_stitch.txt

# --------------------------------------------------------------
# Picture of a layout
# --------------------------------------------------------------
# OpenROAD's save_image writes no file on this machine (GUI-0078), so
# KLayout draws the placement from the DEF.
PICTURE_DEF ?= $(BUILD_DIR)/placed.def
PICTURE_PNG ?= $(BUILD_DIR)/$(DESIGN_NAME)_placed.png
PICTURE_WIDTH ?= 600

.PHONY: picture
picture: $(PICTURE_DEF)
	LEFS="$(SC_LEF) $(ADDITIONAL_LEFS)" DEF=$< PNG=$(PICTURE_PNG) WIDTH=$(PICTURE_WIDTH) \
	  klayout -zz -r $(ROOT)/flow/common/picture.py

# The whole strip at the top, with the lane's own placement drawn into
# each lane instance. The lane's macro LEF is not among the top's.
STRIP_TOP_DEF  ?= $(BUILD_DIR)/final.def
STRIP_LANE_DEF ?= $(ROOT)/build/lane/final.def
STRIP_PNG      ?= $(BUILD_DIR)/$(DESIGN_NAME)_strip.png
STRIP_WIDTH    ?= 800
STRIP_LEFS      = $(SC_LEF) $(ADDITIONAL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef

.PHONY: strip-picture
strip-picture: $(STRIP_TOP_DEF) $(STRIP_LANE_DEF)
	test "$(LEVEL)" = aggregator
	LEFS="$(STRIP_LEFS)" TOP_DEF=$(STRIP_TOP_DEF) LANE_DEF=$(STRIP_LANE_DEF) LANE_MASTER=lane \
	  PNG=$(STRIP_PNG) WIDTH=$(STRIP_WIDTH) klayout -zz -r $(ROOT)/flow/common/strip_picture.py

# Routed layout from the final GDS, signal layers up to the level's top.
# At the top, the M7 supply straps hide the band's wiring, so the top's
# picture is drawn up to M6.
ROUTED_PNG ?= $(BUILD_DIR)/$(DESIGN_NAME)_routed.png
PICTURE_TOP_LAYER ?= M6

.PHONY: routed-picture
routed-picture: $(BUILD_DIR)/final.gds
	GDS=$< LYP=$(PLATFORM_DIR)/KLayout/asap7.lyp PNG=$(ROUTED_PNG) TOP_LAYER=$(PICTURE_TOP_LAYER) \
	  WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen klayout -zz -r $(ROOT)/flow/common/routed_picture.py

# Demand and overflow of the global route that detailed routing starts
# from: the flow's guides and its last congestion report.
CONGESTION_DEF    ?= $(BUILD_DIR)/placed.def
CONGESTION_GUIDE  ?= $(RESULTS)/route.guide
CONGESTION_REPORT ?= $(ORFS_DIR)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/congestion_post_recover_power.rpt
CONGESTION_PNG    ?= $(BUILD_DIR)/$(DESIGN_NAME)_congestion.png

.PHONY: congestion-picture
congestion-picture:
	LEFS="$(SC_LEF) $(ADDITIONAL_LEFS)" DEF=$(CONGESTION_DEF) GUIDE=$(CONGESTION_GUIDE) REPORT=$(CONGESTION_REPORT) \
	  PNG=$(CONGESTION_PNG) WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  klayout -zz -r $(ROOT)/flow/common/congestion_picture.py

# --------------------------------------------------------------
# Checks of a placed level, for continuous integration
# --------------------------------------------------------------
# Each mode's constraints must match every name and leave no endpoint
# unconstrained; macros must be legal and every supply pin connected.
CHECK_STAGE ?= 3_place

.PHONY: placed-checks
placed-checks:
	mkdir -p $(BUILD_DIR)/checks
	for mode in $(MODES) all; do \
	  SDC_MODE=$$mode ODB=$(RESULTS)/$(CHECK_STAGE).odb SDC_FILE=$(SDC_FILE) LIBS="$(SLOW_LIB_FILES)" \
	  $(LAYOUT_SHELL) $(ROOT)/flow/common/ci_checks.tcl > $(BUILD_DIR)/checks/$$mode.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/checks/$$mode.log; exit 1; }; \
	  if grep -E "not found|unconstrained endpoint|^CHECK \S+ [1-9]|^Error|ERROR" $(BUILD_DIR)/checks/$$mode.log; then \
	    echo "placed checks failed in mode $$mode"; exit 1; \
	  fi; \
	  echo "placed checks passed in mode $$mode"; \
	done

# --------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# --------------------------------------------------------------
.PHONY: equiv
equiv:
	ODB=$(RESULTS)/$(CHECK_STAGE).odb NETLIST=$(BUILD_DIR)/checks/$(CHECK_STAGE).v \
	  $(LAYOUT_SHELL) $(ROOT)/flow/common/write_netlist.tcl > $(BUILD_DIR)/checks/write_netlist.log 2>&1
	TOP=$(DESIGN_NAME) RTL_FILES="$(SYNTH_FILES)" LIBS="$(SLOW_LIB_FILES)" NETLIST=$(BUILD_DIR)/checks/$(CHECK_STAGE).v \
	  STAGES=$(SYNTH_DIR)/stages WORK=$(BUILD_DIR)/equiv CLOCKS="$(EQUIV_CLOCKS)" SCAN_ENABLE=$(SCAN_ENABLE_PORT) \
	  SCAN_OUT=$(SCAN_PORT_OUT) $(EQUIVALENCE_SCRIPT)

# --------------------------------------------------------------
# Surviving mutants against the RTL
# --------------------------------------------------------------
# MUTANTS names mutants of the lane known to the equivalence script
# (LEVEL=lane). Each runs alone, and the target fails on the first that
# is not proved equal.
MUTANTS ?= match48 match30 match6 store3

.PHONY: mutant-equiv
mutant-equiv:
	for mutant in $(MUTANTS); do \
	  MUTANT=$$mutant TOP=$(DESIGN_NAME) RTL_FILES="$(SYNTH_FILES)" LIBS="$(SLOW_LIB_FILES)" \
	    WORK=$(BUILD_DIR)/mutant_equiv CLOCK=clk RESET=rst_n $(MUTANT_EQUIV_SCRIPT) || exit 1; \
	done
