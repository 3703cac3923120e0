# Global route, timing on its wires, repair
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/sram_taps.tcl
set ::clock_tree_built 1
load_stage 4_cts load_corners

# Any overflow stops the stage, because the detailed router cannot clear it.
set congestion $::env(REPORT_DIR)/5_1_grt_congestion.rpt
global_route -congestion_report_file $congestion -congestion_iterations $::env(GRT_ITERATIONS) -verbose

estimate_parasitics -global_routing
report_stage 5_1_grt_routed Route

# Repair on the global routes
global_route -start_incremental
trim_sram_taps 5_1_grt
set loop_start [loop_masters]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold 5_1_grt $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
keep_scan_drive 5_1_grt
hold_loop_cells 5_1_grt $loop_start
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion

save_stage 5_1_grt

estimate_parasitics -global_routing
report_stage 5_1_grt Route
report_hold 5_1_grt
report_clock_tree 5_1_grt
