#!/usr/bin/env bash
# ==============================================================
# mutant_equiv.sh
# eqcheck of a surviving mutant against the RTL
# ==============================================================
#
# Environment: MUTANT (a name below), TOP, RTL_FILES, LIBS, WORK,
# CLOCK, RESET. Exit 0 only when eqcheck proves the two equal.
set -euo pipefail

work=$(realpath -m "$WORK/$MUTANT")
rm -rf "$work"
mkdir -p "$work/in" "$work/mutant"

# --------------------------------------------------------------
# Mutant, applied to a copy of the RTL
# --------------------------------------------------------------
case $MUTANT in
  match48|match30|match6)
    file=rtl/lane/group_match.sv
    old='.enable    (entry_load[g] || !rst_n),'
    new=".enable    (entry_load[g] || (g == ${MUTANT#match} ? 1'b0 : !rst_n)),"
    ;;
  store3)
    file=rtl/lane/key_store.sv
    old='.req        (request[m]),'
    new=".req        (m == 3 ? 1'b1 : request[m]),"
    ;;
  rank_shift)
    file=rtl/lane/rank_select.sv
    old="        scale_shift_delay[k] <= '0;"
    new="        scale_shift_delay[k] <= '1;"
    ;;
  *)
    echo "unknown mutant $MUTANT" >&2
    exit 2
    ;;
esac

mutant_files=()
for source in $RTL_FILES; do
  copy="$work/mutant/$(basename "$source")"
  cp "$source" "$copy"
  mutant_files+=("$copy")
done
python3 - "$work/mutant/$(basename "$file")" "$old" "$new" <<'PY'
import sys

path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: the mutated text is found {text.count(old)} times")
open(path, "w").write(text.replace(old, new))
PY

# --------------------------------------------------------------
# Reference of the RTL, netlist of the mutant
# --------------------------------------------------------------
# eqcheck takes a word-level reference only as the golden design, so the
# mutant is synthesized.
# eqcheck refuses paths through symbolic links and inputs in its own
# folder, so every input lies one folder below the real one.
libs=()
lib_flags=()
for lib in $LIBS; do
  name=$(basename "$lib" .gz)
  if [[ $lib == *.gz ]]; then
    gunzip -c "$lib" > "$work/in/$name"
  else
    cp "$lib" "$work/in/$name"
  fi
  libs+=("'in/$name'")
  lib_flags+=(--lib "$work/in/$name")
done

gatesyn ref --top "$TOP" "${lib_flags[@]}" --findings "$work/in/golden.found" \
  -o "$work/in/golden.v" $RTL_FILES > "$work/golden.log" 2>&1 || { tail -20 "$work/golden.log"; exit 1; }
gatesyn --top "$TOP" "${lib_flags[@]}" --threads "${EQUIV_THREADS:-3}" --same-polarity \
  --stages "$work/in/stages" -o "$work/in/mutant.v" "${mutant_files[@]}" > "$work/mutant.log" 2>&1 \
  || { tail -20 "$work/mutant.log"; exit 1; }

# --------------------------------------------------------------
# Job
# --------------------------------------------------------------
# Both designs are compared at the ports and at the macro pins from
# the end of a reset of four cycles. The scan enable and test_mode are
# held at 0, as in functional operation.
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case)\b" "$work/in/golden.found"; then
  golden_x=dont_care
fi
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant.v', 'in/golden.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$(IFS=,; echo "${libs[*]}")]
mode: reset
reset: {$RESET: 0}
reset_cycles: 4
golden_x: $golden_x
coarse_cells: true
clock: ['$CLOCK']
constants: {scan_enable: 0, test_mode: 0}
hints: ['in/stages']
threads: ${EQUIV_THREADS:-3}
budget_wall_s: ${EQUIV_BUDGET_S:-900}
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml
