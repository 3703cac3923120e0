# Synthesis of the flat block, with its settings from the environment
set top      $::env(DESIGN)
set out_dir  $::env(SYNTH_DIR)
set rtl      $::env(RTL_FILES)

set_thread_count $::env(THREADS)

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

# Register mapping
# DFFHQx4 and the falling-edge and set/reset flops have no scan twin, so every flop must map to DFFHQNx*.
set_dont_use $::env(DONT_USE_CELLS)

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells $::env(CLOCK_GATE_CELL)

# Every module is kept while logic is optimised across the borders, so that
# the flat netlist written below names each cell after the instance path of
# its module (u_back.u_compositor._123_). Path reports, the ECO stage and the
# unit picture read the unit from that name. Cells that the optimisation puts
# between modules stay at the top with plain names.
set_keep_hierarchy -all -across

# Unit tops may be kept with fixed borders for a count of cells by unit. That
# netlist is for the report only, because the optimised one is smaller and faster.
if {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS) ne ""} {
  set_keep_hierarchy $::env(SYNTH_KEEP_UNITS)
}

read_rtl -top $top {*}$rtl
link_design $top
# The constraints build the compositor loop for LOOP_SYNTH_RESERVE ps less than
# the period in synthesis alone.
set ::loop_synth_reserve $::env(LOOP_SYNTH_RESERVE)
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

synthesize -seed $::env(SYNTH_SEED) -stages $out_dir/stages
write_hints $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
# Compositor loop, by the registers as synthesis names them
set accumulator [get_cells u_back/u_compositor/acc_q*]
report_checks -from $accumulator -to $accumulator -path_count 3 > $out_dir/loop.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
