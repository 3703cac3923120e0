# Abstract and netlists of the signed-off layout
source $::env(FLOW_DIR)/load.tcl
read_db $::env(BUILD_DIR)/final.odb

set views $::env(VIEWS_DIR)
set block [ord::get_db_block]

# Abstract
# The whole die is obstructed on every layer that the layout uses. We keep the
# obstructions of the signal layers only, so that the top can reach the VDD and
# VSS pins on M8 and M9 and does not see implant layers.
write_abstract_lef -bloat_occupied_layers $views/raw.lef
set input [open $views/raw.lef]
set lines [split [string trimright [read $input] \n] \n]
close $input
set output [open $views/$::env(DESIGN).lef w]
puts $output "# $::env(VIEWS_HEADER)"
set in_obstruction 0
set keep 1
foreach line $lines {
  if {[string match #* $line]} {
    continue
  } elseif {[regexp {^  OBS} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^    LAYER (\S+) ;} $line -> layer]} {
    set keep [expr {$layer in $::env(VIEWS_OBS_LAYERS)}]
  } elseif {$in_obstruction && [regexp {^  END} $line]} {
    set in_obstruction 0
    set keep 1
  }
  if {$keep} {
    puts $output $line
  }
}
close $output
file delete $views/raw.lef

# Netlists
# Physical-only masters are found by query: they have supply pins alone.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical || [$master isBlock]} continue
  set signals [lmap term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set term
  }]
  if {![llength $signals]} {
    lappend physical $name
  }
}
puts "Views: physical-only cells [lsort $physical]"
write_verilog -remove_cells $physical $views/$::env(DESIGN).v
write_verilog -include_pwr_gnd $views/$::env(DESIGN)_physical.v
