# Liberty view of the signed-off layout in one mode at one corner
source $::env(FLOW_DIR)/load.tcl
read_db $::env(BUILD_DIR)/final.odb

set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set design $::env(DESIGN)

# One corner per session, because with several loaded every view would take
# the slow clock-to-output. The sequential cells come from the clock gates'
# timing copies, so that the registers behind the gates stay clocked where
# the mode holds scan_en at 1.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_spef $views/${design}_$corner.spef

# Constraints
# The mode's sign-off constraints, scan_en held as the mode holds it, without
# the driving cells: on a clock port the driver's delay would be counted into
# every arc, and the other arcs are tables over the input slew anyway.
set input [open constraints/$mode.sdc]
set text [read $input]
close $input
set sdc $views/model_${mode}_$corner.sdc
set output [open $sdc w]
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} continue
  puts $output $line
}
close $output
set ::clock_tree_built 1
read_sdc $sdc
# The constraints ask for clock arrivals, after which a net keeps its reduced
# model, so the parasitics are read again once the loads are set.
read_spef $views/${design}_$corner.spef

# Timing model
set model $views/model_${mode}_$corner.lib
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $model
set input [open $model]
set lines [split [string trimright [read $input] \n] \n]
close $input

# The model writer leaves the derates out of the clock-to-output arcs, though
# the input arcs have them. Every cell and net on those paths carries the same
# derate, so the output delays are scaled by it: early for the arcs that hold
# the early times (those with an sdf_cond), late for the others.
lassign $::env(VIEWS_OUTPUT_DERATE) early_derate late_derate
set output [open $views/${design}_${mode}_$corner.lib w]
puts $output "/* $::env(VIEWS_HEADER) */"
puts $output "/* $design in $mode mode at [string toupper $corner], timed with constraints/$mode.sdc. */"
set is_output 0
set in_delay 0
set scaled 0
foreach line $lines {
  if {[regexp {^/\*.*\*/$} $line]} continue
  if {[regexp {^\s+pin\(} $line]} {
    set is_output 0
  } elseif {[regexp {^\s+direction : output;} $line]} {
    set is_output 1
  } elseif {[regexp {^\s+timing\(\) \{} $line]} {
    set derate $late_derate
    set clocked 0
  } elseif {[regexp {^\s+timing_type : (rising|falling)_edge;} $line]} {
    set clocked 1
  } elseif {[regexp {^\s+sdf_cond : } $line]} {
    set derate $early_derate
  } elseif {[regexp {^\s+cell_(rise|fall)\(} $line]} {
    set in_delay [expr {$is_output && $clocked}]
  } elseif {$in_delay && [regexp {^\s+\}} $line]} {
    set in_delay 0
  } elseif {$in_delay && ![string match *index_* $line] && [regexp {^(.*?")([^"]*)(".*)$} $line -> before numbers after]} {
    set numbers [lmap number [split $numbers ,] { format %.2f [expr {$number * $derate}] }]
    set line $before[join $numbers ,]$after
    incr scaled
  }
  puts $output $line
}
close $output
if {!$scaled} {
  error "no clock-to-output arc found in the model"
}
file delete $model $sdc

# Clock arrival at the registers
# The port budgets count from the mean clock arrival at the registers. The
# register nearest that mean stands for it, with its early and late arrival.
set output [open $views/clock_arrival_${mode}_$corner.tsv w]
foreach clock [lmap object [all_clocks] {get_name $object}] {
  set reference [lindex [at_mean_arrival $clock] end]
  with_output_to_variable report {report_arrival -digits 3 $reference}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    error "no rising arrival of $clock at [get_full_name $reference]"
  }
  set mean [format %.3f [mean_clock_arrival $clock]]
  puts $output [join [list $clock $mean $early $late [get_full_name $reference]] \t]
  puts "Views: $mode $corner $clock mean $mean, early $early, late $late at [get_full_name $reference]"
}
close $output
