#!/usr/bin/env bash
# ==============================================================
# mbist_netlist.sh
# MBIST testbench runs on the final netlists in poppy
# ==============================================================
#
# Usage: tools/mbist_netlist.sh [TOP.v LANE.v]
#
# Without netlists, both are written from the final layout databases
# (tools/scan_netlist.sh). The runs start from a random register state,
# as sign-off's gate-level runs do, and pass only when poppy exits 0 and
# scripts/mbist_netlist.py finds BENCH PASS and every readout.

set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
RUN_DIR=$(realpath -m "${MBIST_NETLIST_DIR:-$ROOT/build/mbist_netlist}")
TESTS=${MBIST_TESTS:-mbist mbist_midpass}
SEED=${MBIST_SEED:-1}
command -v poppy > /dev/null || { echo "mbist_netlist: poppy not found" >&2; exit 1; }

# --------------------------------------------------------------
# Netlists
# --------------------------------------------------------------
if [ $# -eq 0 ]; then
  "$ROOT/tools/scan_netlist.sh" aggregator "$RUN_DIR/aggregator.v"
  "$ROOT/tools/scan_netlist.sh" lane "$RUN_DIR/lane.v"
  set -- "$RUN_DIR/aggregator.v" "$RUN_DIR/lane.v"
fi
python3 "$ROOT/scripts/mbist_netlist.py" prepare --out "$RUN_DIR" "$@"

# --------------------------------------------------------------
# Runs
# --------------------------------------------------------------
# The bench reads its cases from the project's root, as in sign-off.
status=0
cd "$ROOT"
for test in $TESTS; do
  poppy sim -f "$RUN_DIR/files.f" --top aggregator_tb --top mbist_readout -nospecify --threads "${SIM_THREADS:-2}" \
    --two-state=random:"$SEED" --two-state-module aggregator \
    "+test=$test" +period_ns=0.909 > "$RUN_DIR/$test.log" 2>&1 || status=$?
  if [ "$status" -ne 0 ]; then
    tail -20 "$RUN_DIR/$test.log"
    echo "mbist_netlist: FAIL (test=$test, exit $status, log $RUN_DIR/$test.log)"
    exit 1
  fi
done
python3 "$ROOT/scripts/mbist_netlist.py" verdict "$RUN_DIR" $TESTS
