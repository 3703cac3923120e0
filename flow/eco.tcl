# ECO on the routed database: the last setup and hold misses
#
# Timing here reads the parasitics that OpenROAD extracts from 5_2_route.def,
# as sign-off and the final timing do, so that the stage sees the misses that
# they would see. The first round only swaps threshold voltage inside each
# cell's footprint, which leaves every wire in place. Ends that still miss get
# a second round with sizing and buffering; that round, and any hold repair,
# is routed incrementally, with the wires of each changed net routed again.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/sram_taps.tcl
set ::clock_tree_built 1
load_stage 5_2_route load_corners

set spef $::env(BUILD_DIR)/5_2_route_openroad.spef
proc read_parasitics {} {
  global spef
  read_spef $spef
  read_sdc $::env(SDC_FILE)
  read_spef $spef
}
read_parasitics

# Worst setup slack at SS and hold slack at FF over the clocks, in ps
proc worst {kind} {
  set corner [expr {$kind eq "max" ? "ss" : "ff"}]
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "ECO: no $kind path timed"
  }
  return [get_property [lindex $paths 0] slack]
}

# Fill and tap cells are left out, since fill is removed and placed again.
proc masters {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
    dict set names [$inst getName] $master
  }
  return $names
}

# Cells whose master changed, by kind: a threshold swap keeps the cell's
# name apart from the flavour suffix, a resize changes its function or drive.
proc count_changes {before} {
  set swapped 0
  set resized 0
  set added 0
  dict for {name master} [masters] {
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne $master} {
      regsub {_ASAP7_75t_\w+$} [dict get $before $name] "" old
      regsub {_ASAP7_75t_\w+$} $master "" new
      if {$old eq $new} {
        incr swapped
      } else {
        incr resized
      }
    }
  }
  return [list $swapped $resized $added]
}

# SRAM clock taps on the extracted wires
set tap_error [sram_tap_error]

set margin $::env(ECO_SETUP_MARGIN)
set loop_start [loop_masters]
set start_setup [worst max]
set start_hold [worst min]
puts [format "ECO: start, setup %.1f ps at ss, hold %.1f ps at ff" $start_setup $start_hold]
set before [masters]

# Round 1: threshold voltage within the footprint, no wire moves
if {$start_setup < $margin} {
  repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin $margin -skip_last_gasp
}
lassign [count_changes $before] swapped resized added
set setup [worst max]
puts [format "ECO: after threshold swaps, setup %.1f ps at ss, %d cells swapped" $setup $swapped]

# Ports far from their logic
# The pins stay where version 1.1 put them, so some ports reach their logic
# over a long wire. A timing view models such a wire poorly (hold through the
# view read up to 9 ps high on strip_index), and an output's transition at the
# pin follows it, so each port whose loads or driver lie farther than
# PORT_BUFFER_REACH um from its pin gets a buffer beside the pin.
set block [ord::get_db_block]
set reach [expr {$::env(PORT_BUFFER_REACH) * [$block getDbUnitsPerMicron]}]
set far_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ni {INPUT OUTPUT} || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in $::env(PORT_BUFFER_SKIP)} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set distance 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {max($distance, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  if {$distance > $reach} {
    lappend far_ports [list [$bterm getName] [$bterm getIoType] $pin_x $pin_y [llength [[$bterm getNet] getITerms]]]
  }
}
set far_outputs [llength [lsearch -all -index 1 $far_ports OUTPUT]]
puts "ECO: [expr {[llength $far_ports] - $far_outputs}] inputs and $far_outputs outputs beyond $::env(PORT_BUFFER_REACH) um of their logic"

# Round 2: port buffers, sizing, buffering and hold, routed again
set hold [worst min]
set routed 0
set hold_margin $::env(ECO_HOLD_MARGIN)
if {$setup < $margin || $hold < $hold_margin || [llength $far_ports] || $tap_error > $::env(SRAM_TAP_TOLERANCE)} {
  remove_fillers
  global_route -start_incremental
  trim_sram_taps 5_3_eco

  # Each buffer stands PORT_BUFFER_INSET um inside the pin's edge. An output
  # whose driver also feeds logic inside gets a buffer for the pin alone.
  set units [$block getDbUnitsPerMicron]
  set inset [expr {$::env(PORT_BUFFER_INSET) * $units}]
  set die [$block getDieArea]
  set port_buffers {}
  foreach port $far_ports {
    lassign $port name direction pin_x pin_y terms
    set edges [list [expr {$pin_x - [$die xMin]}] [expr {[$die xMax] - $pin_x}] [expr {$pin_y - [$die yMin]}] [expr {[$die yMax] - $pin_y}]]
    set edge [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]]
    set x [expr {($pin_x + [lindex [list $inset -$inset 0 0] $edge]) / double($units)}]
    set y [expr {($pin_y + [lindex [list 0 0 $inset -$inset] $edge]) / double($units)}]
    set net [get_nets -of_objects [get_ports $name]]
    if {$direction eq "OUTPUT" && $terms > 1} {
      set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -load_pins [get_ports $name] \
                      -location [list $x $y] -buffer_name port_buffer -net_name port_net]
    } else {
      set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net $net \
                      -location [list $x $y] -buffer_name port_buffer -net_name port_net]
    }
    lappend port_buffers [get_full_name $buffer]
  }
  if {[llength $port_buffers]} {
    set_dont_touch $port_buffers
  }

  if {$setup < $margin} {
    repair_timing -setup -setup_margin $margin -skip_cell_moves
  }
  # Hold: only the ends under the margin at some corner are padded
  # (HOLD_REPAIR_ARGS), each traced with its slack before and after.
  repair_hold 5_3_eco $hold_margin {*}$::env(HOLD_REPAIR_ARGS)
  hold_loop_cells 5_3_eco $loop_start
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORT_DIR)/5_3_eco_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  set routed 1
  # The new wires have no extracted parasitics in this session; the final
  # timing extracts them.
}

lassign [count_changes $before] swapped resized added
puts [format "ECO: %d cells swapped in threshold voltage, %d resized, %d added, %s" \
          $swapped $resized $added [expr {$routed ? "routed again" : "no wire changed"}]]
if {!$routed} {
  puts [format "ECO: end, setup %.1f ps at ss, hold %.1f ps at ff" [worst max] [worst min]]
}
save_stage 5_3_eco
