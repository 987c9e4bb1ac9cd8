#!/usr/bin/env bash
# ==============================================================
# xcheck.sh
# Four-state reset check of the top level in poppy
# ==============================================================
#
# Usage: tools/xcheck.sh [RTL_DIR]
#
# RTL_DIR defaults to the checkout's rtl/. A copy of it can be given
# to check a change before it lands. The run passes only when poppy
# exits 0 and the bench has printed its pass line. A copy of rtl/ with
# the reset of address_held taken out of lite_registers fails with
# "s_axil_awready is unknown" (see runs/xcheck.rst).

set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
RTL_DIR=$(cd "${1:-$ROOT/rtl}" && pwd)
RUN_DIR=${XCHECK_DIR:-$ROOT/build/xcheck}
SEED=${XCHECK_SEED:-1}
CELL_MODELS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

for needed in "$CELL_MODELS" "$ROOT/design.json" "$ROOT/tb/xcheck_tb.sv"; do
  if [ ! -f "$needed" ]; then
    echo "xcheck: missing $needed" >&2
    exit 1
  fi
done
command -v poppy > /dev/null || { echo "xcheck: poppy not found" >&2; exit 1; }

mkdir -p "$RUN_DIR"

# --------------------------------------------------------------
# File list
# --------------------------------------------------------------
# The clock gate wrapper instantiates the kit's ICG, whose model comes
# from the platform. Modules that design.json does not list are found
# in the RTL folders.
{
  echo "$ROOT/tb/models/memory_fault_pkg.sv"
  for model in "$ROOT"/tb/models/fake*.sv; do
    echo "$model"
  done
  echo "$CELL_MODELS"
  for folder in "$RTL_DIR"/*/; do
    echo "-y ${folder%/}"
  done
  python3 -c '
import glob, json, sys
for pattern in json.load(open(sys.argv[1]))["files"]:
    paths = sorted(glob.glob(sys.argv[2] + "/" + pattern.removeprefix("rtl/")))
    if not paths:
        sys.exit("xcheck: design.json names " + pattern + ", which matches no file")
    print("\n".join(paths))
' "$ROOT/design.json" "$RTL_DIR"
  echo "$ROOT/tb/xcheck_tb.sv"
} > "$RUN_DIR/files.f"

# --------------------------------------------------------------
# Run
# --------------------------------------------------------------
status=0
poppy sim -f "$RUN_DIR/files.f" --top xcheck_tb --seed "$SEED" \
  > "$RUN_DIR/xcheck.log" 2>&1 || status=$?

grep -E "ERROR|error|unknown|transfers done|xcheck:" "$RUN_DIR/xcheck.log" | head -40 || true

if [ "$status" -ne 0 ] || ! grep -q "^XCHECK PASS" "$RUN_DIR/xcheck.log"; then
  echo "xcheck: FAIL (exit $status, log $RUN_DIR/xcheck.log)"
  exit 1
fi
echo "xcheck: PASS"
