# Power of the final layout on the workload's activity, split for a breakdown
# of the sign-off power figure. It reads the TT Liberty, the final database and
# parasitics, the mode's SDC at the grade's clk_core period and the activity
# that sign-off's power check annotated (POWER_ACTIVITY), and writes each
# instance's power twice to POWER_OUT: once as annotated, and once with every
# pin of the flip-flops and macros held still except their clock pins, so that
# what is left of those cells is their clock pins' internal power and leakage.
# scripts/power_breakdown.py groups the rows.
source $::env(FLOW_DIR)/load.tcl

foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/final_openroad.odb
read_spef $::env(BUILD_DIR)/final.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

namespace eval ::so {}
source $::env(POWER_ACTIVITY)

proc instance_rows {} {
  set rows {}
  foreach inst [sta::network_leaf_instances] {
    lappend rows [sta::instance_power $inst [sta::cmd_scene]]
  }
  return $rows
}

set insts [sta::network_leaf_instances]
set annotated [instance_rows]

# Clock pins alone: a flip-flop's CLK, a macro's clk. Clock gates and every
# other cell keep their activity.
set held 0
foreach inst $insts {
  set cell [get_property $inst ref_name]
  if {[string match fakeram* $cell]} {
    set clock_pin clk
  } elseif {[regexp {^(SDFH|DFFH|DFFL|SDFL|DHL|DLL|ASYNC_DFFH)} $cell]} {
    set clock_pin CLK
  } else {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq $clock_pin} continue
    sta::set_power_pin_activity $pin 0 0
    incr held
  }
}
puts "Power split: $held pins of flip-flops and macros held still"
set clock_only [instance_rows]

set out [open $::env(POWER_OUT) w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_internal_w\tclock_switching_w"
foreach inst $insts row $annotated row2 $clock_only {
  lassign $row internal switching leakage
  lassign $row2 internal2 switching2
  puts $out [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    $internal $switching $leakage $internal2 $switching2] \t]
}
close $out
puts "Power split: [llength $insts] instances written to $::env(POWER_OUT)"
