# Timing of the final layout in one mode and one corner, at one speed grade's clk_core period
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set grade $::env(TIMING_GRADE)
set stage 6_final_${mode}_${corner}_$grade

# The port budgets count from the extracted tree's mean at this corner alone.
load_timed_layout $::env(BUILD_DIR)/final_openroad.odb $::env(BUILD_DIR)/final.spef $mode $corner

report_stage $stage Final
report_hold $stage $corner
if {$mode eq [lindex $::env(TIMING_MODES) 0]} {
  report_clock_tree $stage $corner
}
