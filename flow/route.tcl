# Detailed route and fill
source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage 5_1_grt load_corners

detailed_route -output_drc $::env(REPORT_DIR)/5_2_route_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1

# Hold on extracted wires
# The detailed routes differ from the global ones, so hold is repaired again
# on extracted wires and the changed nets are routed once more. Extraction
# hands the timer nothing by itself, so its result is read back from a SPEF
# file, before and after the SDC as in the final timing. The port budgets then
# count from the routed tree's mean. Only ends under the margin are padded.
set_via_resistance
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/5_2_route.spef
read_spef $::env(BUILD_DIR)/5_2_route.spef
read_sdc $::env(SDC_FILE)
read_spef $::env(BUILD_DIR)/5_2_route.spef
global_route -start_incremental
repair_hold 5_2_route $::env(ROUTED_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/5_2_route_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1

# ASAP7 has no antenna rules, so this only confirms that none apply.
check_antennas

# Fill
# The DRC deck wants every row filled around the taps. Fill cells hold only
# the rails, so they go in after routing.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 5_2_route
