# Clock trees, scan chain order, SRAM clock taps, setup and hold repair
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/sram_taps.tcl
load_stage 3_3_place load_corners

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform prices clock wires at 51 ohm/um, while the tree is routed on
# M5 and above, at 19 ohm/um or less.
set_wire_rc -clock -layer M5

# SRAM clock gates off the clock
# The tree builder would put the nine SRAMs, each behind its clock gate, on a
# macro tree of their own and balance it apart from the registers. The gates'
# clock pins are taken off here and tapped from the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set gate ""
  foreach term [[[$inst findITerm $::env(SRAM_CLOCK_PIN)] getNet] getITerms] {
    if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
      set gate [$term getInst]
    }
  }
  if {$gate eq ""} {
    error "Clock: no clock gate drives [$inst getName]/$::env(SRAM_CLOCK_PIN)"
  }
  set gate_clock [$gate findITerm CLK]
  lappend srams $inst $gate [[$gate_clock getNet] getName]
  $gate_clock disconnect
}

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS)

source $::env(FLOW_DIR)/scan_order.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Buffers of an ungated tree, traced from its root net through buffers alone
proc tree_buffers {net_name} {
  set buffers {}
  set nets [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![string match BUFx* [[$inst getMaster] getName]]} continue
      lappend buffers $inst
      set out [output_term $inst]
      if {[$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
      }
    }
  }
  return $buffers
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
}

# Nets of a tree near a point, best first: those whose driver switches closest
# to a time at SS, nearer ones preferred. Each entry is the net and that time.
proc tree_nets_near {root x y time} {
  global dbu
  set ranked {}
  foreach buffer [tree_buffers $root] {
    if {[string match sram_clock_* [$buffer getName]]} continue
    set box [$buffer getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) \
      + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]
    if {$distance > $::env(SRAM_TAP_REACH)} continue
    set out [output_term $buffer]
    set arrival [clock_arrival [$buffer getName]/[[$out getMTerm] getName] ss]
    lappend ranked [list [expr {abs($arrival - $time) + $::env(SRAM_TAP_COST) * $distance}] [$out getNet] $arrival [$buffer getLocation]]
  }
  if {![llength $ranked]} {
    error "Clock: no buffer of the $root tree within $::env(SRAM_TAP_REACH) um of $x $y"
  }
  lmap entry [lsort -real -index 0 $ranked] {lrange $entry 1 3}
}

# SRAM clock taps
# Each SRAM's clock gate moves to just outside the halo at the pin's height,
# with a buffer of its own between gate and pin, so that the ICGx1 drives one
# buffer input and not the 25 fF pin. A second buffer beside the tree buffer
# that feeds the gate keeps the long wire off the tree. The feed is the
# ungated tree net that brings the pin closest to SRAM_CLOCK_LEAD ahead of the
# register mean at SS, the gate's and buffers' delays included, so that the
# 50 ps input hold of the fakerams needs few delay cells. The best few feeds by
# their driver's time are timed with the wire, and the delay from driver to pin
# that they show ranks the next round.
# The feed aims SRAM_TAP_FEED_EARLY ps ahead of the pin's lead, because the
# trim that follows can add delay freely but take little away.
set target [expr {[register_mean clk_core ss] - $::env(SRAM_CLOCK_LEAD) - $::env(SRAM_TAP_FEED_EARLY)}]
foreach {inst gate root} $srams {
  set pin [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  set pin_name [string map {\\ ""} [$inst getName]]/$::env(SRAM_CLOCK_PIN)
  set gate_name [string map {\\ ""} [$gate getName]]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set gap [expr {int(($::env(MACRO_HALO) + 1.0) * $dbu)}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set tap_x [expr {[$box xMin] - $gap}]
  } else {
    set tap_x [expr {[$box xMax] + $gap}]
  }
  set step [expr {int(2.0 * $dbu) * ($tap_x < [$box xMin] ? -1 : 1)}]
  $gate setLocation [expr {$tap_x + $step}] $pin_y
  insert_buffer -buffer_cell $::env(SRAM_TAP_BUFFER) -load_pins [list $pin_name] \
    -location [list [expr {$tap_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name sram_clock_tap -net_name sram_clock
  set tap [[$pin getNet] getITerms]
  foreach term $tap {
    if {[$term isOutputSignal]} {
      set near [$term getInst]
    }
  }

  set delay $::env(SRAM_TAP_DELAY)
  set best ""
  set best_error 1e9
  for {set round 0} {$round < 3 && abs($best_error) > $::env(SRAM_TAP_TOLERANCE)} {incr round} {
    set feeds [lrange [tree_nets_near $root $tap_x $pin_y [expr {$target - $delay}]] 0 $::env(SRAM_TAP_TRIES)-1]
    if {$best eq ""} {
      [$gate findITerm CLK] connect [lindex $feeds 0 0]
      set feeder [[ord::get_db_block] findInst [get_full_name [insert_buffer -buffer_cell $::env(SRAM_TAP_BUFFER) \
        -load_pins [list $gate_name/CLK] -buffer_name sram_clock_feed -net_name sram_clock]]]
      set input [$feeder findITerm A]
    }
    foreach feed $feeds {
      lassign $feed net driver_time location
      $input disconnect
      $input connect $net
      $feeder setLocation {*}$location
      estimate_parasitics -placement
      set arrival [clock_arrival $pin_name ss]
      if {abs($arrival - $target) < abs($best_error)} {
        set best [list $net $location]
        set best_error [expr {$arrival - $target}]
        set delay [expr {$arrival - $driver_time}]
      }
    }
  }
  lassign $best net location
  $input disconnect
  $input connect $net
  $feeder setLocation {*}$location
  set_dont_touch [list [$near getName] [$feeder getName] $gate_name]
  puts [format "Clock: %s fed from %s through %s, %.1f ps from the aim" $pin_name [$net getName] $gate_name $best_error]
}

estimate_parasitics -placement
trim_sram_taps 4_1_tree
report_clock_tree 4_1_tree

# Repair
# Sign-off wants a buffer between every switching input and its logic.
# Setup is repaired at SS and hold at FF, with a margin for the extraction to
# come. The flow's SDC leaves scan_en free, so the shift paths from each flop
# to the next in its chain are repaired for hold as well.
buffer_ports -inputs
set loop_start [loop_masters]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold 4_cts $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
keep_scan_drive 4_cts
hold_loop_cells 4_cts $loop_start
detailed_placement
check_placement -verbose

save_stage 4_cts

estimate_parasitics -placement
report_clock_tree 4_cts
report_stage 4_cts Clock
report_hold 4_cts
