# Final database, netlist, parasitics and reports
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
set ::clock_tree_built 1
load_stage 5_2_route load_corners

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(BUILD_DIR)/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef

# Port budgets from the extracted tree's mean, as sign-off reads them
read_sdc $::env(SDC_FILE)

report_stage 6_final Final
report_hold 6_final
report_clock_tree 6_final
