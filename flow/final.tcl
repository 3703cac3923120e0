# Final database, netlist and DEF
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
set ::clock_tree_built 1
load_stage 5_3_eco

write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(BUILD_DIR)/final.v

with_output_to_variable area {report_design_area}
puts "Final: 6_final [string trim $area]"
