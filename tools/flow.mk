# ==============================================================
# flow.mk
# Tool commands behind the project's make targets
# ==============================================================

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------
# gatesyn runs tools/synth.tcl and reads its settings from the
# environment that the level's recipe exports.
SYNTHESIZE   = gatesyn --run-record $(SYNTH_DIR)/synth.run.json $(TOOLS_DIR)/synth.tcl
SYNTH_VERSION = gatesyn --version

# Cells and registers by unit, for the area tables of the specification.
UNIT_AREA    = gatesyn $(TOOLS_DIR)/unit_area.tcl

# --------------------------------------------------------------
# Place and route
# --------------------------------------------------------------
# The OpenROAD flow scripts run on laypnr, which takes OpenROAD's Tcl.
# OpenROAD itself reads no database of laypnr, so layouts leave a
# stage as DEF.
export OPENROAD_EXE = /usr/local/bin/laypnr
LAYOUT_SHELL  = $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES)
LAYOUT_VERSION = $(OPENROAD_EXE) -version

# Repairs and reports foretell sign-off's derated timing.
export PNR_AIM = 1

# Failing paths by register, for triage, after detailed placement.
export POST_DETAIL_PLACE_TCL = $(TOOLS_DIR)/hooks/failing_paths.tcl

# --------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------
# tools/equiv.sh writes the reference with gatesyn and the job file,
# and runs eqcheck on the layout's netlist.
EQUIVALENCE_SCRIPT = bash $(TOOLS_DIR)/equiv.sh
EQUIV_VERSION      = eqcheck --version

# tools/mutant_equiv.sh compares the RTL with a copy that holds one
# surviving mutant, from the end of reset.
MUTANT_EQUIV_SCRIPT = bash $(TOOLS_DIR)/mutant_equiv.sh

# --------------------------------------------------------------
# Simulation
# --------------------------------------------------------------
SIMULATE     = poppy sim
SIM_VERSION  = poppy --version
