#!/bin/bash
# Equivalence on a netlist copy with one planted difference, which must be found
# Usage: tools/eqcheck_planted.sh NETLIST
set -euo pipefail

# Inverter on the D pin of the compositor accumulator's lowest bit
register='u_back.u_compositor.acc_q[0]$_DFF_P_'
planted=$(realpath -m "$BUILD_DIR")/planted
mkdir -p "$planted"

python3 - "$1" "$planted/net.v" "$register" <<'PY'
import re
import sys
source, target, register = sys.argv[1:4]
text = open(source).read()
start = text.find("\\" + register + " ")
if start < 0 or text.count("\\" + register + " ") != 1:
    sys.exit(f"planted: register {register} not found exactly once")
end = text.index(");", start)
instance = text[start:end]
match = re.search(r"\.D\((\\\S+ |[^()\s]+)\s*\)", instance)
if not match:
    sys.exit(f"planted: no D pin on {register}")
net = match.group(1)
instance = instance[:match.start()] + ".D(planted_d)" + instance[match.end():]
text = text[:start] + instance + text[end:]

# The wire is declared ahead of its first use, after the port list.
header = text.index(");") + 2
text = text[:header] + "\n wire planted_d;" + text[header:]
position = text.rindex("endmodule")
inverter = f" INVx1_ASAP7_75t_R planted_inverter (.A({net}), .Y(planted_d));\n"
open(target, "w").write(text[:position] + inverter + text[position:])
print(f"planted: inverter between {net.strip()} and D of {register}")
PY

# Exit 1 (not equivalent) is the expected verdict, anything else fails.
status=0
tools/eqcheck.sh "$planted/net.v" equivalence_planted || status=$?
case $status in
  1) echo "Planted difference: found (exit 1)" ;;
  0) echo "Planted difference: missed, the netlist passed (exit 0)"; exit 1 ;;
  *) echo "Planted difference: no verdict (exit $status)"; exit 1 ;;
esac
