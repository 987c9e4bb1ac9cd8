#!/usr/bin/env bash
# ==============================================================
# scan_shift.sh
# Scan shift simulation of one level in poppy
# ==============================================================
#
# Usage: tools/scan_shift.sh LEVEL [NETLIST.v ...]
#
# Without netlists, LEVEL's own is written from its layout database
# (tools/scan_netlist.sh), and the lane's as well for the top. The run
# passes only when poppy exits 0 and scan_shift.py finds every chain
# flushed without a wrong bit. runs/scan_shift.rst records the broken
# netlists that it was seen to fail on.

set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
LEVEL=$1
shift
RUN_DIR=${SCAN_SHIFT_DIR:-$ROOT/build/scan_shift/$LEVEL}

case $LEVEL in
  lane)       DESIGN=$ROOT/designs/lane.json ;;
  aggregator) DESIGN=$ROOT/design.json ;;
  *)          echo "scan_shift: unknown level $LEVEL" >&2; exit 1 ;;
esac
command -v poppy > /dev/null || { echo "scan_shift: poppy not found" >&2; exit 1; }

# --------------------------------------------------------------
# Netlists
# --------------------------------------------------------------
NETLISTS=("$@")
if [ ${#NETLISTS[@]} -eq 0 ]; then
  "$ROOT/tools/scan_netlist.sh" "$LEVEL" "$RUN_DIR/$LEVEL.v"
  NETLISTS=("$RUN_DIR/$LEVEL.v")
  if [ "$LEVEL" = aggregator ]; then
    SCAN_STAGE=${LANE_STAGE:-${SCAN_STAGE:-6_final}} "$ROOT/tools/scan_netlist.sh" lane "$RUN_DIR/lane.v"
    NETLISTS+=("$RUN_DIR/lane.v")
  fi
fi

# --------------------------------------------------------------
# Bench and run
# --------------------------------------------------------------
python3 "$ROOT/scripts/scan_shift.py" prepare --design "$DESIGN" --out "$RUN_DIR" "${NETLISTS[@]}"

status=0
poppy sim -f "$RUN_DIR/files.f" --top scan_shift_tb -nospecify --threads "${SIM_THREADS:-4}" \
  $(cat "$RUN_DIR/plusargs.txt") > "$RUN_DIR/scan_shift.log" 2>&1 || status=$?

grep -E "^scan_shift: chain|ERROR|error:" "$RUN_DIR/scan_shift.log" | head -40 || true
if [ "$status" -ne 0 ]; then
  echo "scan_shift: FAIL (exit $status, log $RUN_DIR/scan_shift.log)"
  exit 1
fi
python3 "$ROOT/scripts/scan_shift.py" verdict "$RUN_DIR" "$RUN_DIR/scan_shift.log"
