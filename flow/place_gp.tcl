# First global placement, which gives the scan stitcher its flop locations
source $::env(FLOW_DIR)/load.tcl
load_stage 2_3_scan_swap

global_placement -density [place_density] {*}$::env(PLACE_SEED_ARGS)

save_stage 3_1_place_gp
