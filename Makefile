# ==============================================================
# Makefile
# Build, layout, sign-off and hand-off of both levels
# ==============================================================

LEVEL_MAKE = $(MAKE) --no-print-directory -f flow/level.mk
FLOW_HOME ?= /opt/orfs/flow

include tools/checks.mk
HANDOFF    = build/handoff

.PHONY: synth-lane place-lane synth-top place-top ci signoff handoff cases test lint

# --------------------------------------------------------------
# Lane partition
# --------------------------------------------------------------
synth-lane:
	$(LEVEL_MAKE) LEVEL=lane synth

place-lane: synth-lane
	$(LEVEL_MAKE) LEVEL=lane place placed-def timing

# --------------------------------------------------------------
# Top level
# --------------------------------------------------------------
# The top reads the lane's abstract and timing views. Until the lane
# is routed they come from its clock tree, so that its clock pin shows
# the tree's root and insertion delay, not the load of every flop.
build/lane/lane_slow.lib build/lane/lane.lef:
	$(LEVEL_MAKE) LEVEL=lane cts
	$(LEVEL_MAKE) LEVEL=lane views VIEW_STAGE=4_cts

synth-top: build/lane/lane_slow.lib
	$(LEVEL_MAKE) LEVEL=aggregator synth

place-top: synth-top build/lane/lane.lef
	$(LEVEL_MAKE) LEVEL=aggregator place placed-def timing

# --------------------------------------------------------------
# Continuous integration and sign-off
# --------------------------------------------------------------
ci:
	bash .ci/run

# Every level from a clean build to GDS, then the sign-off command and
# the project's own checks. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv after a change that moves the main figures.
SIGNOFF_FLAGS ?=

signoff:
	rm -rf build/lane build/aggregator
	$(LEVEL_MAKE) LEVEL=lane finish final-def gds
	$(LEVEL_MAKE) LEVEL=lane views
	$(LEVEL_MAKE) LEVEL=aggregator finish final-def gds
	signoff run signoff/lane.toml $(SIGNOFF_FLAGS)
	signoff run signoff/aggregator.toml $(SIGNOFF_FLAGS)
	python3 scripts/check_floorplan.py lane build/lane/final.def \
	  --chains build/lane/orfs/results/asap7/lane/base/scan_chains.txt
	python3 scripts/check_floorplan.py aggregator build/aggregator/final.def \
	  --chains build/aggregator/orfs/results/asap7/aggregator/base/scan_chains.txt \
	  --block-chains build/lane/orfs/results/asap7/lane/base/scan_chains.txt
	python3 scripts/check_cells.py build/lane/final.def build/aggregator/final.def
	$(MAKE) xcheck scan-shift flat-timing

# --------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------
handoff:
	mkdir -p $(HANDOFF)
	for level in lane aggregator; do \
	  $(LEVEL_MAKE) LEVEL=$$level finish final-def gds views handoff-files HANDOFF_DIR=$(abspath $(HANDOFF)) || exit 1; \
	done
	$(MAKE) chains CHAIN_DIR=$(abspath $(HANDOFF))

# --------------------------------------------------------------
# Tests and lint
# --------------------------------------------------------------
cases:
	python3 model/make_cases.py

# Model unit tests and the testbench at both levels
test:
	python3 model/test_aggregator_model.py
	signoff run signoff/aggregator.toml --only lock,design,bench -j 4 --out build/test/aggregator
	signoff run signoff/lane.toml --only lock,design,bench -j 4 --out build/test/lane

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-fatal \
	  --top-module aggregator tb/models/memory_fault_pkg.sv tb/models/fake*.sv \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
