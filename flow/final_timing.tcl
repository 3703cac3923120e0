# Timing of the final layout in one mode and one corner, at one speed grade's clk_core period
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set grade $::env(TIMING_GRADE)
set stage 6_final_${mode}_${corner}_$grade

define_corners $corner
set libs [dict get {ss SLOW_LIBS tt TYPICAL_LIBS ff FAST_LIBS} $corner]
foreach lib $::env($libs) {
  set gated $::env(TIMING_LIB_DIR)/[file tail $lib]
  read_liberty -corner $corner [expr {[file exists $gated] ? $gated : $lib}]
}
read_db $::env(BUILD_DIR)/final_openroad.odb
read_spef $::env(BUILD_DIR)/final.spef

# Constraints of the mode
# The port budgets count from the extracted tree's mean at this corner alone.
# The SDC times the design before its last loads are set, and the timer keeps
# the nets it reduced then, so the parasitics are read once more.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/final.spef

report_stage $stage Final
report_hold $stage $corner
if {$mode eq [lindex $::env(TIMING_MODES) 0]} {
  report_clock_tree $stage $corner
}
