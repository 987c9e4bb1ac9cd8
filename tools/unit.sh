#!/usr/bin/env bash
# ==============================================================
# unit.sh
# Every unit testbench in poppy
# ==============================================================
#
# Usage: tools/unit.sh [NAME ...]
#
# Runs each tb/unit/NAME.f with its top module NAME, or only the names
# given. A bench passes when poppy exits 0 and the log holds a PASS
# line. Logs go to build/unit. UNIT_SEED sets the seed (1) and
# SIM_THREADS poppy's thread count (1). rank_select_tb gets vectors
# written into build/unit/rank_select_tb at the same seed.

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
RUN_DIR=${UNIT_DIR:-$ROOT/build/unit}
SEED=${UNIT_SEED:-1}
THREADS=${SIM_THREADS:-1}

command -v poppy > /dev/null || { echo "unit: poppy not found" >&2; exit 1; }

cd "$ROOT"
if [ $# -eq 0 ]; then
  set -- $(ls tb/unit/*.f 2>/dev/null | xargs -r -n 1 basename | sed 's/\.f$//')
fi
if [ $# -eq 0 ]; then
  echo "unit: no bench lists in tb/unit" >&2
  exit 1
fi

mkdir -p "$RUN_DIR"

# --------------------------------------------------------------
# Vector files
# --------------------------------------------------------------
# Sets plusargs for a bench that reads vectors, written fresh for each
# run. A generator that fails fails the bench.
prepare() {
  local name=$1
  local log=$2
  local folder=$RUN_DIR/$name
  plusargs=()

  case "$name" in
    rank_select_tb)
      rm -rf "$folder"
      python3 tb/unit/rank_select_vectors.py --out "$folder" --seed "$SEED" >> "$log" 2>&1 || return 1
      plusargs=(+stimulus="$folder/rank_select_stimulus.hex" +expected="$folder/rank_select_expected.hex")
      ;;
  esac
}

# --------------------------------------------------------------
# Runs
# --------------------------------------------------------------
passed=0
failed=0
failures=()

for name in "$@"; do
  list=tb/unit/$name.f
  log=$RUN_DIR/$name.log
  if [ ! -f "$list" ]; then
    echo "unit: missing $list"
    failed=$((failed + 1))
    failures+=("$name")
    continue
  fi

  : > "$log"
  if ! prepare "$name" "$log"; then
    echo "unit: FAIL $name (vectors not written, log $log)"
    tail -5 "$log" | sed 's/^/  /'
    failed=$((failed + 1))
    failures+=("$name")
    continue
  fi

  start=$(date +%s)
  status=0
  poppy sim -f "$list" --top "$name" --seed "$SEED" --threads "$THREADS" --build-threads "$THREADS" \
    "${plusargs[@]}" >> "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))

  if [ "$status" -eq 0 ] && grep -q -w PASS "$log"; then
    echo "unit: PASS $name (${seconds} s)"
    passed=$((passed + 1))
  else
    echo "unit: FAIL $name (exit $status, ${seconds} s, log $log)"
    grep -E "ERROR|error|FATAL|FAIL" "$log" | head -5 | sed 's/^/  /'
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

# --------------------------------------------------------------
# Summary
# --------------------------------------------------------------
if [ "$failed" -ne 0 ]; then
  echo "unit: failing benches: ${failures[*]}"
fi
echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
