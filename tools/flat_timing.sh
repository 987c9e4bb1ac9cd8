#!/usr/bin/env bash
# ==============================================================
# flat_timing.sh
# Whole-strip timing in every mode and corner
# ==============================================================
#
# Usage: tools/flat_timing.sh [LANE_RUN TOP_RUN]
#
# LANE_RUN and TOP_RUN are the sign-off folders of both levels (by
# default build/signoff/lane and build/signoff/aggregator), or the flow's
# results folders of a layout not yet signed off. Their final netlists
# and extracted parasitics are timed together by scripts/flat_timing.tcl
# in laypnr, one mode and corner a session. The run passes only when
# every session prints its slack line with no negative slack between
# registers and no unannotated net, and its clock insertion lines for the
# band and all four lanes. Paths from and to the ports are printed, and
# judged by the top's own sign-off.

set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
LANE_RUN=${1:-$ROOT/build/signoff/lane}
TOP_RUN=${2:-$ROOT/build/signoff/aggregator}
OUT=${FLAT_TIMING_DIR:-$ROOT/build/flat_timing}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
LIB_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM
THREADS=${FLAT_TIMING_THREADS:-4}

MODES="func shift capture mbist"
MACROS="$LIB_DIR/fakeram_256x64.lib $LIB_DIR/fakeram7_64x28.lib $LIB_DIR/fakeregfile_64x64.lib"

# Sign-off names each corner's parasitics after its Liberty corner.
declare -A CORNER_TAG=([slow]=SS [fast]=FF)

# The flow's results hold one extraction, which serves both corners as
# sign-off's does, since ASAP7 has one set of RC rules.
netlist_of() {
  if [ -f "$1/layout/final.v" ]; then
    echo "$1/layout/final.v"
  elif [ -f "$1/6_final.v" ]; then
    echo "$1/6_final.v"
  fi
}

parasitics_of() {
  if [ -d "$1/parasitics" ]; then
    ls "$1"/parasitics/*"$2"*.spef 2> /dev/null | head -1
  elif [ -f "$1/6_final.spef" ]; then
    echo "$1/6_final.spef"
  fi
}

LANE_NETLIST=$(netlist_of "$LANE_RUN")
TOP_NETLIST=$(netlist_of "$TOP_RUN")
if [ -z "$LANE_NETLIST" ] || [ -z "$TOP_NETLIST" ]; then
  echo "flat_timing: no final netlist in $LANE_RUN or $TOP_RUN" >&2
  exit 1
fi
mkdir -p "$OUT"

# --------------------------------------------------------------
# One session a mode and corner
# --------------------------------------------------------------
pids=()
for corner in slow fast; do
  tag=${CORNER_TAG[$corner]}
  libs="$(ls "$LIB_DIR"/asap7sc7p5t_*VT_${tag}_nldm_2*.lib* | tr '\n' ' ') $MACROS"
  lane_spef=$(parasitics_of "$LANE_RUN" "$tag")
  top_spef=$(parasitics_of "$TOP_RUN" "$tag")
  if [ -z "$lane_spef" ] || [ -z "$top_spef" ]; then
    echo "flat_timing: no $tag parasitics in $LANE_RUN or $TOP_RUN" >&2
    exit 1
  fi
  echo "flat_timing: $tag parasitics $lane_spef $top_spef"
  for mode in $MODES; do
    (
      cd "$ROOT"
      SDC_MODE=$mode CORNER=$corner LIBS="$libs" SDC_FILE=$ROOT/constraints/aggregator.sdc \
      LANE_NETLIST=$LANE_NETLIST TOP_NETLIST=$TOP_NETLIST \
      LANE_SPEF=$lane_spef TOP_SPEF=$top_spef REPORT_DIR=$OUT \
        laypnr -exit -no_init -threads "$THREADS" "$ROOT/scripts/flat_timing.tcl" \
        > "$OUT/${mode}_${corner}.rpt" 2>&1
    ) &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || true
  done
  pids=()
done

# --------------------------------------------------------------
# Verdict
# --------------------------------------------------------------
failed=0
for corner in slow fast; do
  for mode in $MODES; do
    line=$(grep -h "^FLAT $mode $corner " "$OUT/${mode}_${corner}.rpt" || true)
    if [ -z "$line" ]; then
      echo "flat_timing: $mode $corner gave no result (log $OUT/${mode}_${corner}.rpt)"
      grep -m3 -E "Error|ERROR" "$OUT/${mode}_${corner}.rpt" || true
      failed=1
      continue
    fi
    echo "$line"
    if ! echo "$line" | awk '{ exit !($5 >= 0 && $9 >= 0 && $17 == 0 && $19 == 4) }'; then
      failed=1
    fi
  done
done

# --------------------------------------------------------------
# Clock insertion delay
# --------------------------------------------------------------
# Printed for the record and judged by no limit, but every session must
# give the band's line, one line a lane and the skew line.
echo
echo "clk insertion delay (ps) at the flops of the band and of each lane:"
for corner in slow fast; do
  for mode in $MODES; do
    report=$OUT/${mode}_${corner}.rpt
    latency=$(grep -h "^LATENCY $mode $corner " "$report" || true)
    skew=$(grep -h "^SKEW $mode $corner " "$report" || true)
    if [ "$(echo "$latency" | grep -c " flops ")" -ne 5 ] || [ -z "$skew" ]; then
      echo "flat_timing: $mode $corner gave no insertion delay of the band and four lanes (log $report)"
      grep -m3 -E "Error|ERROR" "$report" || true
      failed=1
      continue
    fi
    echo "$latency"
    echo "$skew"
  done
done
if [ "$failed" -ne 0 ]; then
  echo "flat_timing: FAIL"
  exit 1
fi
echo "flat_timing: every mode meets setup and hold at both corners"
