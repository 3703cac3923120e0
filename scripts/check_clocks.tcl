# Clock tree figures of one corner: insertion delay, skew, SRAM offset, pin slew, port registers

set corner $::env(CLOCK_CORNER)
set max_slew $::env(CLOCK_MAX_SLEW_PS)
set port_skew $::env(CLOCK_PORT_SKEW_PS)
set failures 0

# Layout and libraries
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}

# Constraints and parasitics
# The SDC propagates the clocks only once ::clock_tree_built is set, so that a
# placed design without a tree can be read for a dry run.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(CLOCK_SDC)
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  # Before routing, clock wires are estimated on the tree's own layer, as the flow does.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
}

proc stats {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 0 0 0]
  }
  set sum [tcl::mathop::+ {*}$values]
  list $count [tcl::mathfunc::min {*}$values] [expr {$sum / $count}] [tcl::mathfunc::max {*}$values]
}

# Latency of the rising edge at a clock pin, midway between early and late
proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc pin_slew {pin} {
  tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
}

proc verdict {pass text} {
  global failures
  if {$pass} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# Registers on port paths
# Paths from scan_en stay out, because case analysis holds it in both modes.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
set port_cells {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
  if {[get_property $pin is_port]} continue
  dict set port_cells [get_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
  if {[get_property $pin is_port]} continue
  dict set port_cells [get_name [get_cells -of_objects $pin]] 1
}

puts [format "Clock figures at %s, from %s, tree %s" $corner $::env(CLOCK_DEF) \
  [expr {$::clock_tree_built ? "built" : "not built"}]]

# SRAM clock pins
set sram_clocks {}
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
    foreach clock [get_property $pin clocks] {
      dict lappend sram_clocks [get_name $clock] $pin
    }
  }
}

foreach clock {clk_core clk_fab} {
  set registers {}
  set latencies {}
  set slews {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend registers $pin
      lappend latencies [latency $pin]
    }
    lappend slews [pin_slew $pin]
  }
  set macros [expr {[dict exists $sram_clocks $clock] ? [dict get $sram_clocks $clock] : {}}]
  foreach pin $macros {
    lappend slews [pin_slew $pin]
  }

  # An ideal clock still carries the delays of its untreed nets, which mean
  # nothing before the tree. They are printed for a dry run and not judged.
  set judged [get_property [get_clocks $clock] is_propagated]
  set label [expr {$judged ? "" : " (ideal clock, not judged)"}]

  lassign [stats $latencies] count earliest mean latest
  puts [format "Clock %s %s: %d registers, insertion delay %.1f min %.1f mean %.1f max ps, skew %.1f ps%s" \
    $clock $corner $count $earliest $mean $latest [expr {$latest - $earliest}] $label]
  if {$count == 0} {
    verdict 0 "$clock $corner has no registers"
    continue
  }

  # SRAM clock pins against the register mean
  foreach pin $macros {
    puts [format "Clock %s %s: SRAM %s offset %+.1f ps" $clock $corner [get_full_name $pin] [expr {[latency $pin] - $mean}]]
  }

  # Clock pin slew, judged at the typical corner
  lassign [stats $slews] pins lowest average highest
  puts [format "Clock %s %s: clock pin slew %.1f mean %.1f max ps over %d pins" $clock $corner $average $highest $pins]
  if {$judged && $corner eq "tt"} {
    verdict [expr {$highest <= $max_slew}] [format "%s %s clock pin slew %.1f ps, limit %s ps" $clock $corner $highest $max_slew]
  }

  # Port registers against the register mean
  set offsets {}
  foreach pin $registers latency $latencies {
    if {[dict exists $port_cells [get_name [get_cells -of_objects $pin]]]} {
      lappend offsets [list [expr {$latency - $mean}] [get_full_name $pin]]
    }
  }
  set offsets [lsort -real -index 0 $offsets]
  if {[llength $offsets] == 0} {
    puts "Clock $clock $corner: no port registers"
    continue
  }
  set early [lindex $offsets 0]
  set late [lindex $offsets end]
  set worst [tcl::mathfunc::max [expr {-[lindex $early 0]}] [lindex $late 0]]
  puts [format "Clock %s %s: %d port registers from %+.1f to %+.1f ps of the mean (%s, %s)" $clock $corner \
    [llength $offsets] [lindex $early 0] [lindex $late 0] [lindex $early 1] [lindex $late 1]]
  if {!$judged} continue
  verdict [expr {$worst <= $port_skew}] [format "%s %s port registers within %.1f ps of the mean, limit %s ps" \
    $clock $corner $worst $port_skew]
}

if {$failures > 0} {
  puts "Clock check: $failures failures at $corner"
  exit 1
}
