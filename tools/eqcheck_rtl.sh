#!/bin/bash
# Equivalence of a netlist of the current RTL with the RTL of an earlier commit
# Usage: tools/eqcheck_rtl.sh COMMIT NETLIST [FOLDER]
# With the flow's own proof of the netlist against the current RTL, this
# shows the current RTL equal to the earlier one, clock gates read as enables.
# The macros' clock pins are left out: the earlier RTL clocks the macros
# every cycle, the current one only with ce_in high, which the macros ignore
# ce_in low. The testbench carries that part.
set -euo pipefail

commit=$1
netlist=$(realpath "$2")
folder=${3:-equivalence_rtl}

golden=$(realpath -m "$BUILD_DIR")/${folder}_rtl
rm -rf "$golden"
mkdir -p "$golden"
git archive "$commit" rtl | tar -x -C "$golden"
files=$(for file in $RTL_FILES; do echo "$golden/$file"; done)

RTL_FILES=$files EQUIV_MACRO_CLOCKS=tied tools/eqcheck.sh "$netlist" "$folder"
