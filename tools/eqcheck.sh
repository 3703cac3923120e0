#!/bin/bash
# Equivalence of the placed netlist with the RTL, scan outputs left out and scan_en held low
set -euo pipefail

# The checker refuses paths through a link and inputs in its working folder.
work=$(realpath -m "$BUILD_DIR")/eqcheck
inputs=$work/in
rm -rf "$work"
mkdir -p "$inputs"

lib_args=()
for lib in $SLOW_LIBS; do
  lib_args+=(--lib "$lib")
done

gatesyn ref --top "$DESIGN" "${lib_args[@]}" --remove-port scan_out \
  --findings "$inputs/findings.txt" -o "$inputs/ref.v" $RTL_FILES

# Netlist copy without the scan output port
python3 - "$BUILD_DIR/$EQUIV_STAGE.v" "$inputs/net.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
ports = [port.strip() for port in head.split("(", 1)[1].split(",")]
head = head.split("(", 1)[0] + "(" + ",\n    ".join(port for port in ports if port != "scan_out")
body = re.sub(r"^\s*output\s+(\[\d+:\d+\]\s+)?scan_out;", r" wire \1scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + body)
PY

cp -r "$SYNTH_DIR/stages" "$inputs/stages"

# An x, an undriven net or a full_case in the RTL lets any value pass there, as
# simulation and synthesis both may take one. The findings list every such place.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$inputs/findings.txt"; then
  golden_x=dont_care
  echo "RTL findings that leave values open:"
  grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$inputs/findings.txt"
fi

libs=$(for lib in $SLOW_LIBS; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_fab']
control_rule: off
constants: {scan_en: 0}
clock_gates: as_enables
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $EQUIV_BUDGET
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml
