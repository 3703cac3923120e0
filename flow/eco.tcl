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

set margin $::env(ECO_SETUP_MARGIN)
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

# Inputs far from their pins
# The pins stay where version 1.1 put them, so some inputs reach their first
# cell over a long wire. A timing view models such a wire poorly (hold through
# the view read up to 9 ps high on strip_index), so each input whose loads lie
# farther than PORT_BUFFER_REACH um from its pin gets a buffer beside the pin.
set block [ord::get_db_block]
set reach [expr {$::env(PORT_BUFFER_REACH) * [$block getDbUnitsPerMicron]}]
set die_right [[$block getDieArea] xMax]
set far_inputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in $::env(PORT_BUFFER_SKIP)} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set distance 0
  foreach iterm [[$bterm getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {max($distance, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  if {$distance > $reach} {
    lappend far_inputs [list [$bterm getName] $pin_x $pin_y]
  }
}
puts "ECO: [llength $far_inputs] inputs with loads beyond $::env(PORT_BUFFER_REACH) um of their pins"

# Round 2: port buffers, sizing, buffering and hold, routed again
set hold [worst min]
set routed 0
set hold_margin $::env(ECO_HOLD_MARGIN)
if {$setup < $margin || $hold < $hold_margin || [llength $far_inputs]} {
  remove_fillers
  global_route -start_incremental

  set units [$block getDbUnitsPerMicron]
  set inset [expr {$::env(PORT_BUFFER_INSET) * $units}]
  set port_buffers {}
  foreach input $far_inputs {
    lassign $input name pin_x pin_y
    set x [expr {($pin_x < $die_right / 2 ? $pin_x + $inset : $pin_x - $inset) / double($units)}]
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets -of_objects [get_ports $name]] \
                    -location [list $x [expr {$pin_y / double($units)}]] -buffer_name port_buffer -net_name port_net]
    lappend port_buffers [get_full_name $buffer]
  }
  if {[llength $port_buffers]} {
    set_dont_touch $port_buffers
  }

  if {$setup < $margin} {
    repair_timing -setup -setup_margin $margin -skip_cell_moves
  }
  # Hold ends under the margin at each corner, traced through the repair.
  # The repair pads only these (ECO_HOLD_ARGS), and no end that meets the margin.
  set hold_ends {}
  foreach corner {ss tt ff} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $hold_margin] {
      dict lappend hold_ends [get_full_name [get_property $path endpoint]] $corner [get_property $path slack]
    }
  }
  puts "ECO: [dict size $hold_ends] ends under the hold margin of $hold_margin ps"
  if {[dict size $hold_ends]} {
    repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_ARGS)
  }
  dict for {end slacks} $hold_ends {
    foreach {corner slack} $slacks {
      set after [get_property [lindex [find_timing_paths -path_delay min -corner $corner -to $end] 0] slack]
      puts [format "ECO: hold end %s at %s, %.1f ps before, %.1f ps after" $end $corner $slack $after]
    }
  }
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
