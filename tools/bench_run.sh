#!/usr/bin/env bash
# ==============================================================
# bench_run.sh
# Named runs of the top-level testbench in poppy
# ==============================================================
#
# Usage: tools/bench_run.sh TEST [TEST ...]
#
# Runs aggregator_tb with +test=TEST on the RTL, from the file lists of
# design.json, so that a run kept out of the sign-off bench can still be
# made. A run passes when poppy exits 0 and the log ends with BENCH PASS.
# Logs go to build/bench_run. BENCH_SEED sets the seed (1) and
# SIM_THREADS poppy's thread count (4).

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
RUN_DIR=${BENCH_RUN_DIR:-$ROOT/build/bench_run}
SEED=${BENCH_SEED:-1}
THREADS=${SIM_THREADS:-4}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

command -v poppy > /dev/null || { echo "bench_run: poppy not found" >&2; exit 1; }
[ $# -gt 0 ] || { echo "usage: tools/bench_run.sh TEST [TEST ...]" >&2; exit 1; }

# --------------------------------------------------------------
# Source list
# --------------------------------------------------------------
# The bench files of design.json in their order, with the RTL ahead of
# the testbench itself, which comes last.
mkdir -p "$RUN_DIR"
cd "$ROOT"
FLOW_HOME=$FLOW_HOME python3 - "$RUN_DIR/files.f" <<'EOF' || { echo "bench_run: no source list" >&2; exit 1; }
import glob, json, os, sys
design = json.load(open("design.json"))
bench = [os.path.expandvars(name) for name in design["bench"]["files"]]
files = []
for pattern in bench[:-1] + design["files"]:
    found = sorted(glob.glob(pattern))
    if not found:
        sys.exit(f"bench_run: {pattern} matches no file")
    files += found
files.append(bench[-1])
open(sys.argv[1], "w").write("\n".join(files) + "\n")
EOF

# --------------------------------------------------------------
# Runs
# --------------------------------------------------------------
passed=0
failed=0
for test in "$@"; do
  log=$RUN_DIR/$test.log
  status=0
  poppy sim -f "$RUN_DIR/files.f" --top aggregator_tb --seed "$SEED" --threads "$THREADS" \
    --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
    "+test=$test" +period_ns=0.909 2>&1 | head -c 20000000 > "$log" || status=$?
  if [ "$status" -eq 0 ] && grep -qx "BENCH PASS" "$log"; then
    echo "bench_run: PASS $test"
    passed=$((passed + 1))
  else
    echo "bench_run: FAIL $test (log $log)"
    grep -E "ERROR|BENCH FAIL" "$log" | head -8 | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done
echo "bench_run: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
