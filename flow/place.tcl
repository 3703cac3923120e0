# Second global placement, repair and legal placement
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/spares.tcl
load_stage 3_2_scan_stitch

set_max_fanout $::env(MAX_FANOUT) [current_design]

# The loop cells start at LVT or faster (specification, Timing), and timing-
# driven placement, which gives slack beyond the target back for power, may
# not take that back.
estimate_parasitics -placement
hold_loop_cells 3_3_place_start {}
set loop_start [loop_masters]
global_placement -timing_driven -routability_driven -density [place_density] {*}$::env(PLACE_SEED_ARGS)
hold_loop_cells 3_3_place_global $loop_start

# scan_en and other high fanout nets get their buffer trees here.
estimate_parasitics -placement
repair_design

# The pin channels' partial blockages have steered global placement. They are
# dropped now, because the legality check counts every tap and endcap inside
# them as a fault.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Spare cells, legalized with the rest and then held
place_spares 3_3_place
detailed_placement
fix_spares 3_3_place

# Setup repair at the SS corner, with ideal clocks
# The repair also pads a few scan inputs for hold. The rest of hold waits for
# the clock tree.
estimate_parasitics -placement
repair_timing -setup
keep_scan_drive 3_3_place
hold_loop_cells 3_3_place $loop_start
detailed_placement

optimize_mirroring
check_placement -verbose

save_stage 3_3_place
write_verilog -remove_cells $::env(TAP_CELL) $::env(BUILD_DIR)/3_3_place.v

estimate_parasitics -placement
report_stage 3_3_place
