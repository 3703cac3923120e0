# Setup slack of every clk_core endpoint of the final layout, in func mode at
# SS, at one speed grade's clk_core period, with each endpoint's worst path
# start. scripts/path_classes.py sorts the lines into path classes.
# The session reads what final timing reads: the extracted final.def, its
# SPEF, the clock gates' timing copies and constraints/func.sdc.
source $::env(FLOW_DIR)/load.tcl

set corner ss
define_corners $corner
foreach lib $::env(SLOW_LIBS) {
  set gated $::env(TIMING_LIB_DIR)/[file tail $lib]
  read_liberty -corner $corner [expr {[file exists $gated] ? $gated : $lib}]
}
read_db $::env(PATH_CLASS_ODB)
read_spef $::env(PATH_CLASS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PATH_CLASS_SPEF)

# One line per endpoint: slack in the libraries' unit (ps), group, start, end, start and end kinds
set out [open $::env(PATH_CLASS_OUT) w]
puts $out "# clk_core period $::env(CLK_CORE_PERIOD) ps, func, SS"
set count 0
foreach group {clk_core compositor_loop} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                 -path_group $group -sort_by_slack]
  foreach path $paths {
    set names {}
    foreach side {startpoint endpoint} {
      set object [get_property $path $side]
      set name [get_full_name $object]
      if {[llength [get_ports -quiet $name]]} {
        lappend names $name port:
      } else {
        lappend names $name pin:[get_property [get_cells -of_objects [get_pins $name]] ref_name]
      }
    }
    lassign $names start start_kind end end_kind
    puts $out [format "%.2f\t%s\t%s\t%s\t%s\t%s" [get_property $path slack] $group \
                   $start $end $start_kind $end_kind]
    incr count
  }
}
close $out
puts "Path classes: $count endpoints written to $::env(PATH_CLASS_OUT)"
