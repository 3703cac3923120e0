# New logic of a metal-only ECO, mapped onto the kinds of the spare cells
lassign $argv cone netlist cells

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

set handle [open $cells]
set spares [split [string trim [read $handle]] "\n"]
close $handle
set_dont_use *
unset_dont_use $spares

read_rtl -top eco_cone $cone
link_design eco_cone
synthesize -goal area
write_netlist -flat $netlist
