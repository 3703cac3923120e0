#!/bin/bash
# Equivalence of a netlist of the flow with the RTL, scan outputs left out and scan_en held low
# Usage: tools/eqcheck.sh NETLIST [FOLDER]
set -euo pipefail

netlist=$(realpath "$1")
folder=${2:-equivalence}

# The checker refuses paths through a link and inputs in its working folder.
work=$(realpath -m "$BUILD_DIR")/$folder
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
python3 - "$netlist" "$inputs/net.v" <<'PY'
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

# Against an RTL whose macros have no clock gate, the macros' clock pins
# differ by design, so both copies get them tied low and every other point is
# compared (EQUIV_MACRO_CLOCKS=tied, for tools/eqcheck_rtl.sh only).
if [ "${EQUIV_MACRO_CLOCKS:-compared}" = tied ]; then
  python3 - "$inputs/ref.v" "$inputs/net.v" <<'PY'
import re
import sys
for path in sys.argv[1:]:
    text = open(path).read()
    text, count = re.subn(r"(\n\s*fakeram\w+\s+\\?\S+\s*\((?:(?!\);).)*?\.clk\()[^()]*(\))", r"\g<1>1'b0\g<2>", text, flags=re.S)
    if count != 9:
        sys.exit(f"{path}: {count} macro clock pins found, 9 expected")
    open(path, "w").write(text)
    print(f"Macro clock pins tied low in {path}: {count}")
PY
fi

# The x values left in the reference are the unused defaults of four case
# muxes and the fourth row of the transform's 3 x 3 homography, which its 2-bit
# row select never picks. They stay free (golden_x: free), so the netlist must
# match whatever value they take, and a reachable x fails the check.
echo "RTL findings that leave values open:"
grep -E '^(x|z|undriven|full_case|parallel_case|warning) ' "$inputs/findings.txt" || echo "none"

libs=$(for lib in $SLOW_LIBS; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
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

# Only exit 0 passes. An exit of 2 (no answer, or the budget spent) fails too.
cd "$work"
start=$SECONDS
status=0
eqcheck --config job.yaml || status=$?
echo "Equivalence: $netlist, exit $status after $((SECONDS - start)) s"
exit $status
