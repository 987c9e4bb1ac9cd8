#!/usr/bin/env bash
# ==============================================================
# equiv.sh
# eqcheck of a layout netlist against the RTL
# ==============================================================
#
# Environment: TOP, RTL_FILES, LIBS (cells and macros), NETLIST,
# STAGES (gatesyn's --stages folder), WORK, CLOCKS, SCAN_ENABLE,
# SCAN_OUT. The scan outputs are taken off both designs, and the scan
# enable is held at 0, so the functional logic is compared.
set -euo pipefail

work=$(realpath -m "$WORK")
rm -rf "$work"
mkdir -p "$work/in"

# eqcheck refuses paths through symbolic links and inputs in its own
# folder, so every input is copied one folder below the real one.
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
cp -r "$STAGES" "$work/in/stages"

# --------------------------------------------------------------
# Reference from the RTL
# --------------------------------------------------------------
gatesyn ref --top "$TOP" "${lib_flags[@]}" --remove-port "$SCAN_OUT" --findings "$work/in/ref.found" \
  -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# --------------------------------------------------------------
# Netlist without its scan outputs
# --------------------------------------------------------------
python3 - "$NETLIST" "$work/in/net.v" "$SCAN_OUT" <<'PY'
import re
import sys

source, target, port = sys.argv[1:]
text = open(source).read()
head, rest = text.split(";", 1)
head = re.sub(rf",\s*{port}\b", "", head)
head = re.sub(rf"\b{port}\s*,\s*", "", head)
rest = re.sub(rf"\boutput(\s*\[[^\]]+\])?\s+{port}\s*;", lambda m: f"wire{m[1] or ''} {port};", rest, count=1)
open(target, "w").write(head + ";" + rest)
PY

# --------------------------------------------------------------
# Job
# --------------------------------------------------------------
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case)\b" "$work/in/ref.found"; then
  golden_x=dont_care
fi
clocks=$(printf "'%s', " $CLOCKS)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$(IFS=,; echo "${libs[*]}")]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clocks%, }]
constants: {$SCAN_ENABLE: 0}
hints: ['in/stages']
budget_wall_s: ${EQUIV_BUDGET_S:-1800}
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

# Between several clocks eqcheck's pulse guard refuses the crossings,
# which the sign-off crossing check judges instead.
if [[ $(wc -w <<< "$CLOCKS") -gt 1 ]]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml
