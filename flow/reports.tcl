# Stage reports: area, setup slack by clock, worst endpoints and paths

proc report_stage {stage {label Place}} {
  set dir $::env(REPORT_DIR)

  with_output_to_variable area {report_design_area}
  puts "$label: $stage [string trim $area]"

  set summary [open $dir/${stage}_timing.rpt w]
  puts $summary [format "%-16s %10s %12s %10s" group wns_ps tns_ps failing]
  foreach group [concat [lmap clock [all_clocks] {get_name $clock}] [path_group_names]] {
    set endpoints [report_group_ends $group]
    if {[llength $endpoints] == 0} continue
    set wns [lindex $endpoints 0]
    set tns 0.0
    set failing 0
    foreach slack $endpoints {
      set wns [expr {min($wns, $slack)}]
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    puts $summary [format "%-16s %10.1f %12.1f %10d" $group $wns $tns $failing]
    puts [format "%s: %s %s wns %.1f ps, tns %.1f ps, %d of %d endpoints failing" \
      $label $stage $group $wns $tns $failing [llength $endpoints]]
  }
  close $summary

  report_checks -path_delay max -group_path_count 10 -format end > $dir/${stage}_endpoints.rpt
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $dir/${stage}_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${stage}_drv.rpt
}

# Path groups of the constraints beyond the clocks
proc path_group_names {} {
  set names {}
  foreach group [sta::path_group_names] {
    if {$group ni [lmap clock [all_clocks] {get_name $clock}] \
        && $group ni {"path delay" "gated clock" "asynchronous" "unconstrained"}} {
      lappend names $group
    }
  }
  return $names
}

# Setup slack of every endpoint in a group
# Reports are captured from commands built as lists, because OpenROAD runs the
# body of with_output_to_variable outside the calling procedure.
proc report_group_ends {group} {
  with_output_to_variable text [list report_checks -path_delay max -path_group $group -group_path_count 1000000 -format end -digits 1]
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  return $slacks
}

# Clock arrival at a pin, midway between early and late, of the rising edge
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Worst clock slew at a pin, in one corner
proc clock_slew {pin corner} {
  with_output_to_variable text [list report_slews -corner $corner -digits 3 $pin]
  set worst 0.0
  foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# Register clock pins of a clock, macros left out
proc register_clock_pins {clock} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} {
      lappend macros [string map {\\ ""} [$inst getName]]
    }
  }
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_full_name [$pin instance]] ni $macros} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

proc register_mean {clock corner} {
  set arrivals {}
  foreach pin [register_clock_pins $clock] {
    set arrival [clock_arrival $pin $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Insertion delay, skew and slew at the register clock pins of each clock, and
# how far each SRAM clock pin runs ahead of the clk_core registers
proc report_clock_tree {stage {corners {ss tt ff}}} {
  set summary [open $::env(REPORT_DIR)/${stage}_clock.rpt w]
  puts $summary [format "%-10s %-7s %9s %9s %9s %9s %9s" clock corner min_ps mean_ps max_ps skew_ps slew_ps]
  foreach clock {clk_core clk_fab} {
    set pins [register_clock_pins $clock]
    foreach corner $corners {
      set arrivals {}
      set slew 0.0
      foreach pin $pins {
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
        if {$corner eq "tt"} {
          set slew [expr {max($slew, [clock_slew $pin tt])}]
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set ::clock_mean($clock,$corner) $mean
      set slew_text [expr {$corner eq "tt" ? [format %.1f $slew] : "-"}]
      puts $summary [format "%-10s %-7s %9.1f %9.1f %9.1f %9.1f %9s" $clock $corner $low $mean $high [expr {$high - $low}] $slew_text]
      puts [format "Clock: %s %s %s insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps%s" $stage $clock $corner \
        $low $high $mean [expr {$high - $low}] [expr {$corner eq "tt" ? [format ", worst register clock slew %.1f ps" $slew] : ""}]]
    }
  }

  puts $summary ""
  puts $summary [format "%-48s[string repeat " %9s" [llength $corners]]" sram_clock_pin {*}[lmap corner $corners {string cat lead_ $corner}]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} continue
    set pin [$inst getName]/$::env(SRAM_CLOCK_PIN)
    set leads [lmap corner $corners {expr {$::clock_mean(clk_core,$corner) - [clock_arrival $pin $corner]}}]
    puts $summary [format "%-48s[string repeat " %9.1f" [llength $corners]]" $pin {*}$leads]
    puts "Clock: $stage SRAM $pin ahead of the registers by [join [lmap corner $corners lead $leads {format "%.1f ps (%s)" $lead $corner}] ", "]"
  }
  close $summary
}

# Worst hold slack of each group, at the fast corner unless another is named
proc report_hold {stage {corner ff}} {
  set summary [open $::env(REPORT_DIR)/${stage}_hold.rpt w]
  puts $summary [format "%-16s %10s" group wns_ps]
  foreach group [concat [lmap clock [all_clocks] {get_name $clock}] [path_group_names]] {
    with_output_to_variable text [list report_checks -path_delay min -corner $corner -path_group $group -format end -digits 1]
    if {[regexp {\s(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $text -> slack]} {
      puts $summary [format "%-16s %10.1f" $group $slack]
      puts [format "Hold: %s %s wns %.1f ps at %s" $stage $group $slack $corner]
    }
  }
  close $summary
  report_checks -path_delay min -corner $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/${stage}_hold_paths.rpt
}

# A routed layout with its parasitics, timed in one mode at one corner
# The SDC times the design before its last loads are set, and the timer keeps
# the nets it reduced then, so the parasitics are read once more after it.
proc load_timed_layout {odb spef mode corner} {
  define_corners $corner
  foreach lib $::env([dict get {ss SLOW_LIBS tt TYPICAL_LIBS ff FAST_LIBS} $corner]) {
    set gated $::env(TIMING_LIB_DIR)/[file tail $lib]
    read_liberty -corner $corner [expr {[file exists $gated] ? $gated : $lib}]
  }
  read_db $odb
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
}
