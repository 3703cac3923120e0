# Tarakihi-OLC constraints for synthesis and layout (functional clocks, scan_en free)

# Speed grade
# The clk_core period in ps is the one figure that differs between the 1.0 GHz grade (1000) and the 1.1 GHz grade
# (909). Each sign-off configuration sets CLK_CORE_PERIOD for its grade, and the flow sets it for the period it
# implements; every clk_core period below, and the bounds of one functional clk_core period, read it.
set clk_core_period $::env(CLK_CORE_PERIOD)

# clk_core
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_fab
create_clock -name clk_fab -period 2500 [get_ports clk_fab]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks clk_fab]

# Clocks are ideal until the tree is built. The flow sets ::clock_tree_built and sources this file again after
# clock tree synthesis, so that the port budgets below follow the measured arrivals.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drivers and loads
# The same in every mode and constraint file, from what sits at each edge (the interface's port table): BUFx4 drives
# every input; the abutting warp stage loads each east output with 5 fF; s_axis_tready sees 10 fF of wire towards
# the render fabric across the die.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports s_axis_tready]
set_load 5 [get_ports {strip_ready scan_out* pix_data* pix_valid pix_first pix_last pix_strip* pix_overflow pix_culled*}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram views are typical only, so their arcs carry twice the standard derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Ingress stream (clk_fab)
set outside [at_mean_arrival clk_fab]
set_input_delay {*}$outside -max 1100 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$outside -max 1200 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Pose (clk_core)
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 550 [get_ports pose_*]
set_input_delay {*}$outside -min 0 [get_ports pose_*]

# Strip request (clk_core)
set_input_delay {*}$outside -max 450 [get_ports {strip_req strip_index*}]
set_input_delay {*}$outside -min 0 [get_ports {strip_req strip_index*}]
set_output_delay {*}$outside -max 500 [get_ports strip_ready]
set_output_delay {*}$outside -min 0 [get_ports strip_ready]

# Pixel stream (clk_core)
set_input_delay {*}$outside -max 400 [get_ports pix_ready]
set_input_delay {*}$outside -min 0 [get_ports pix_ready]
set_output_delay {*}$outside -max 400 [get_ports {pix_data* pix_valid pix_first pix_last pix_strip* pix_overflow pix_culled*}]
set_output_delay {*}$outside -min 0 [get_ports {pix_data* pix_valid pix_first pix_last pix_strip* pix_overflow pix_culled*}]

# Scan enable, both domains
# scan_en is left free here so that the shift paths get hold repair, and it
# changes only between shift and capture at the 100 MHz test clock. Its paths
# therefore keep the shift mode's 3,000 ps outside budget within one 10,000 ps
# test period, in place of the functional periods and the crossing bounds.
set_input_delay {*}$outside -max 3000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set outside [at_mean_arrival clk_fab]
set_input_delay {*}$outside -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]

# Scan chains 30 and 31 (clk_fab)
set_input_delay {*}$outside -max 500 [get_ports {scan_in[30] scan_in[31]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[30] scan_in[31]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[30] scan_out[31]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[30] scan_out[31]}]

# Scan chains 0 to 29 (clk_core)
set outside [at_mean_arrival clk_core]
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 30} {incr chain} {
  lappend scan_core_in "scan_in\[$chain\]"
  lappend scan_core_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 500 [get_ports $scan_core_in]
set_input_delay {*}$outside -min 0 [get_ports $scan_core_in]
set_output_delay {*}$outside -max 500 [get_ports $scan_core_out]
set_output_delay {*}$outside -min 0 [get_ports $scan_core_out]

# Reset pins
# The pins carry the default input budget, so that every input is clocked. The bound below replaces it on
# every path from the pins.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 500 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0 [get_ports rst_core_n]
set outside [at_mean_arrival clk_fab]
set_input_delay {*}$outside -max 500 [get_ports rst_fab_n]
set_input_delay {*}$outside -min 0 [get_ports rst_fab_n]

# rst_core_n and rst_fab_n are asynchronous and meet only the first stages of two-flop reset synchronizers
# (rst_fab_n in both domains). Their delay is bounded to one clk_core period so both copies of the fab reset
# release within a cycle of each other.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}] $clk_core_period
# The synchronizers take any arrival time, so no hold check applies to the pins.
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# clk_fab to clk_core
# Only the ingress FIFO crosses (the write Gray pointer into two-flop synchronizers, and FIFO words read once the
# synchronized pointer has passed them) with the fab reset copy. One clk_core period bounds the skew between
# pointer bits, so the synchronized pointer never shows a value that was not written.
set_max_delay -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core] $clk_core_period
# Hold is meaningless between asynchronous clocks, and the synchronizers take any arrival.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# clk_core to clk_fab
# The read Gray pointer and the core-side copy of the fab reset return through two-flop synchronizers. The bound
# of one clk_core period keeps the pointer bits within one capture cycle of each other.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab] $clk_core_period
# Hold is meaningless between asynchronous clocks, and the synchronizers take any arrival.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# Compositor loop
# The accumulator feeds its own next value in one cycle, and it is reported as its own group so that its slack
# stays visible beside the other clk_core paths.
set accumulator [get_cells -quiet u_back.u_compositor.acc_q*]
if {![llength $accumulator]} {
  # Synthesis names each register by its module path.
  set accumulator [get_cells u_back/u_compositor/acc_q*]
}
group_path -name compositor_loop -from $accumulator -to $accumulator
# Synthesis alone sets ::loop_synth_reserve: it builds the loop for that many ps less than the period, so that the
# loop keeps the slack that the specification's Timing section plans for it (the layout steps and sign-off time
# the loop against the period).
if {[info exists ::loop_synth_reserve]} {
  set_max_delay -from $accumulator -to $accumulator [expr {$clk_core_period - $::loop_synth_reserve}]
}
