# ==============================================================
# checks.mk
# Project checks that run on poppy and laypnr
# ==============================================================

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHAIN_DIR   ?= $(CHECKS_ROOT)/build/handoff

.PHONY: xcheck scan-shift scan-shift-lane scan-shift-aggregator chains chains-lane chains-aggregator flat-timing \
        mbist-netlist unit

# --------------------------------------------------------------
# Unit testbenches
# --------------------------------------------------------------
# Each tb/unit/NAME.f with its top NAME, at UNIT_SEED (1), with
# rank_select_tb's vectors written into build/unit first
unit:
	bash $(CHECKS_ROOT)/tools/unit.sh

# --------------------------------------------------------------
# Unknown control outputs after reset
# --------------------------------------------------------------
xcheck:
	bash $(CHECKS_ROOT)/tools/xcheck.sh

# --------------------------------------------------------------
# Scan shift through every chain
# --------------------------------------------------------------
# SCAN_STAGE=3_place runs on the placed databases before routing.
scan-shift: scan-shift-lane scan-shift-aggregator

scan-shift-lane scan-shift-aggregator: scan-shift-%:
	bash $(CHECKS_ROOT)/tools/scan_shift.sh $*

# --------------------------------------------------------------
# MBIST from the TAP on the final netlists
# --------------------------------------------------------------
# The testbench's mbist and mbist_midpass runs on the top's final
# netlist with the lane's in its four places, each MBIST_RESULT scan
# printed record by record.
mbist-netlist:
	bash $(CHECKS_ROOT)/tools/mbist_netlist.sh

# --------------------------------------------------------------
# Chain and TAP description for the test program
# --------------------------------------------------------------
chains: chains-lane chains-aggregator

chains-lane:
	bash $(CHECKS_ROOT)/tools/scan_netlist.sh lane $(CHECKS_ROOT)/build/chains/lane.v
	python3 $(CHECKS_ROOT)/scripts/chain_description.py --design $(CHECKS_ROOT)/designs/lane.json \
	  --out $(CHAIN_DIR)/lane $(CHECKS_ROOT)/build/chains/lane.v

chains-aggregator:
	bash $(CHECKS_ROOT)/tools/scan_netlist.sh aggregator $(CHECKS_ROOT)/build/chains/aggregator.v
	bash $(CHECKS_ROOT)/tools/scan_netlist.sh lane $(CHECKS_ROOT)/build/chains/lane.v
	python3 $(CHECKS_ROOT)/scripts/chain_description.py --design $(CHECKS_ROOT)/design.json \
	  --out $(CHAIN_DIR)/aggregator $(CHECKS_ROOT)/build/chains/aggregator.v $(CHECKS_ROOT)/build/chains/lane.v

# --------------------------------------------------------------
# Flat timing of the whole strip
# --------------------------------------------------------------
# Both levels' final netlists and parasitics from their sign-off runs,
# timed together in laypnr, which reads the strip in about half a minute
# where sta takes several. FLAT_TIMING_RUNS may name the flow's results
# folders of the lane and the top instead, before sign-off has run.
FLAT_TIMING_RUNS ?=

flat-timing:
	bash $(CHECKS_ROOT)/tools/flat_timing.sh $(FLAT_TIMING_RUNS)
