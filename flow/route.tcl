# Detailed route and fill
source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage 5_1_grt load_corners

detailed_route -output_drc $::env(REPORT_DIR)/5_2_route_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1

# Hold on extracted wires
# The routed clock tree comes out about 100 ps shorter at SS than its
# estimate, and skew at FF moves with it, so hold is repaired again on the
# extracted wires and the changed nets are routed once more. The SDC is read
# again first, so that the port budgets count from the routed tree's mean.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(SDC_FILE)
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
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
