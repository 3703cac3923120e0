# Stage reports: area, setup slack by clock, worst endpoints and paths

proc report_stage {stage} {
  set dir $::env(REPORT_DIR)

  with_output_to_variable area {report_design_area}
  puts "Place: $stage [string trim $area]"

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
    puts [format "Place: %s %s wns %.1f ps, tns %.1f ps, %d of %d endpoints failing" \
      $stage $group $wns $tns $failing [llength $endpoints]]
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
proc report_group_ends {group} {
  with_output_to_variable text {
    report_checks -path_delay max -path_group $group -group_path_count 1000000 -format end -digits 1
  }
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  return $slacks
}
