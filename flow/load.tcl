# Libraries, corner and wire model for every stage

set_thread_count $::env(THREADS)

proc load_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  load_timing
}

proc load_timing {} {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# Setup at SS, clock slew at TT, hold at FF. The first corner is the default
# of every report that names none.
proc load_corners {} {
  define_corners ss tt ff
  foreach corner {ss tt ff} libs {SLOW_LIBS TYPICAL_LIBS FAST_LIBS} {
    foreach lib $::env($libs) {
      read_liberty -corner $corner $lib
    }
  }
}

# Earlier stage, with the slow corner alone or with all three
proc load_stage {name {timing load_timing}} {
  read_db $::env(BUILD_DIR)/$name.odb
  $timing
  read_sdc $::env(SDC_FILE)
  load_corner
}

proc load_corner {} {
  source $::env(PLATFORM_DIR)/setRC.tcl

  # The kit gives M8 and M9 no resistance, which stops any grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  set_dont_use $::env(LAYOUT_DONT_USE)

  # Signals stay on M1 to M7, because M8 and M9 carry the supply mesh alone.
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

# The technology LEF gives the cut layers no resistance, and extraction takes
# it from the database, so each cut gets the platform's value first.
proc set_via_resistance {} {
  foreach {layer ohms} $::env(VIA_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# Placement density: the share of the free rows that the movable cells take, plus a margin
proc place_density {} {
  set block [ord::get_db_block]
  set free 0.0
  foreach row [$block getRows] {
    set site [$row getSite]
    set free [expr {$free + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight]}]
  }
  set movable 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} continue
    if {[$inst isFixed]} {
      set free [expr {$free - $area}]
    } else {
      set movable [expr {$movable + $area}]
    }
  }
  set density [expr {min(0.95, $movable / $free + $::env(PLACE_DENSITY_MARGIN))}]
  puts [format "Place: cells fill %.1f%% of the free rows, target density %.2f" [expr {100 * $movable / $free}] $density]
  return $density
}

# Least scan flop drive for the loads on QN, the next flop's SI left out
proc scan_drive {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  set fanout [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    incr fanout
  }
  set drive 1
  foreach limit $::env(SCAN_DRIVE_FANOUT) {
    if {$fanout > $limit} {
      incr drive
    }
  }
  return $drive
}

# Repair may size a scan flop below the drive that the swap chose for its
# loads (run 007's compositor loop launched from such an SDFHx1), so each is
# set back to that drive before legalization.
proc keep_scan_drive {stage} {
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^SDFHx(\d)_(ASAP7_75t_\w+)$} $name -> drive suffix]} continue
    set least [scan_drive $inst]
    if {$least > $drive} {
      $inst swapMaster [[ord::get_db] findMaster SDFHx${least}_$suffix]
      incr restored
    }
  }
  puts "Scan: $stage set $restored flops back to the drive for their loads"
}

proc save_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
  write_def $::env(BUILD_DIR)/$name.def
}

# Hold repair with its trace
# Before the repair, the slack of every end within HOLD_TRACE_WINDOW ps over
# the margin is read at each corner. The repair then runs with the given
# options, and each delay cell that it adds is followed to the ends it pads.
# Each padded end is logged with its worst slack before and after, and as
# under the margin or not, and the stage's delay cells are counted with their
# area. An end that met the margin and still got a cell is padding beyond the
# margin. The table goes to REPORT_DIR/STAGE_hold_trace.tsv.
proc repair_hold {stage margin args} {
  set block [ord::get_db_block]
  set window [expr {$margin + $::env(HOLD_TRACE_WINDOW)}]
  set before {}
  foreach corner {ss tt ff} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max $window] {
      set pin [get_full_name [get_property $path endpoint]]
      set end [string map {\\ ""} $pin]
      set slack [get_property $path slack]
      if {![dict exists $before $end] || $slack < [lindex [dict get $before $end] 1]} {
        dict set before $end [list $corner $slack $pin]
      }
    }
  }
  set under 0
  dict for {end worst} $before {
    if {[lindex $worst 1] < $margin} {
      incr under
    }
  }
  set old {}
  foreach inst [$block getInsts] {
    dict set old [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -hold -hold_margin $margin {*}$args

  # Delay cells added, and the ends that each one leads to through the others
  set added {}
  set area 0.0
  set resized 0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $old $name]} {
      dict set added $name 1
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    } elseif {[dict get $old $name] ne [$master getName]} {
      incr resized
    }
  }
  set padded {}
  set inside 0
  foreach name [dict keys $added] {
    set todo [list [$block findInst $name]]
    while {[llength $todo]} {
      set inst [lindex $todo 0]
      set todo [lrange $todo 1 end]
      foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        foreach load [[$term getNet] getITerms] {
          if {![$load isInputSignal]} continue
          set load_inst [$load getInst]
          if {[dict exists $added [$load_inst getName]]} {
            lappend todo $load_inst
          } elseif {[[$load_inst getMaster] isSequential] || [$load_inst isBlock]} {
            dict incr padded [string map {\\ ""} [$load_inst getName]]/[[$load getMTerm] getName]
          } else {
            incr inside
          }
        }
        foreach bterm [[$term getNet] getBTerms] {
          dict incr padded [$bterm getName]
        }
      }
    }
  }

  set trace [open $::env(REPORT_DIR)/${stage}_hold_trace.tsv w]
  puts $trace "end\tcells\tcorner\tslack_before_ps\tslack_after_ps\tunder_margin"
  set padded_under 0
  set padded_met 0
  set best_met ""
  dict for {end cells} $padded {
    if {[dict exists $before $end]} {
      lassign [dict get $before $end] corner slack pin
      set paths [find_timing_paths -path_delay min -corner $corner -to [get_pins $pin]]
      set after [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "untimed"}]
      set is_under [expr {$slack < $margin}]
      puts $trace [format "%s\t%d\t%s\t%.1f\t%s\t%s" $end $cells $corner $slack $after [expr {$is_under ? "yes" : "no"}]]
    } else {
      set is_under 0
      set slack ""
      puts $trace [format "%s\t%d\t-\tover %.0f\t-\tno" $end $cells $window]
    }
    if {$is_under} {
      incr padded_under
    } else {
      incr padded_met
      if {$slack ne "" && ($best_met eq "" || $slack > $best_met)} {
        set best_met $slack
      }
    }
  }
  close $trace
  puts [format "Hold: %s repair at %.0f ps margin {%s}: %d ends under the margin before, %d delay cells added (%.1f um2), %d cells resized" \
          $stage $margin [join $args] $under [dict size $added] $area $resized]
  puts [format "Hold: %s padded %d ends under the margin and %d that met it%s, and %d pins inside logic" $stage \
          $padded_under $padded_met [expr {$best_met eq "" ? "" : [format " (the best at %.1f ps before)" $best_met]}] $inside]
}

# Compositor loop cells
# The specification's Clocking section holds the cells of the compositor loop
# at LVT or a faster flavour, and at no less drive than the stage found them
# with; repairs may make them faster only. The cells are those on every path
# of the compositor_loop group to a D pin within LOOP_HOLD_WINDOW ps of the
# group's worst slack, up to LOOP_HOLD_PATHS paths an end, found by query at
# the time of the call, so new buffers count too. The scan hops between the
# accumulator flops end on SI and are left out, so their hold cells are not
# loop cells.
proc loop_instances {} {
  set block [ord::get_db_block]
  set insts {}
  set paths [find_timing_paths -path_delay max -path_group compositor_loop -group_path_count 1]
  if {![llength $paths]} {
    error "Loop: no path of the compositor_loop group is timed"
  }
  set slack_max [expr {[get_property [lindex $paths 0] slack] + $::env(LOOP_HOLD_WINDOW)}]
  foreach path [find_timing_paths -path_delay max -path_group compositor_loop -group_path_count 1000000 \
                  -endpoint_path_count $::env(LOOP_HOLD_PATHS) -slack_max $slack_max] {
    if {[get_property [get_property $path endpoint] lib_pin_name] ne "D"} continue
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set inst [$block findInst [string map {\\ ""} [get_full_name $cell]]]
      if {$inst ne "NULL" && ![$inst isBlock]} {
        dict set insts [$inst getName] $inst
      }
    }
  }
  if {![dict size $insts]} {
    error "Loop: no path of the compositor_loop group ends on a D pin"
  }
  return $insts
}

# Masters of the loop cells, to hold a later repair against
proc loop_masters {} {
  set masters {}
  dict for {name inst} [loop_instances] {
    dict set masters $name [[$inst getMaster] getName]
  }
  return $masters
}

# Cell name parts: function, drive and flavour
proc cell_parts {master} {
  if {[regexp {^(.+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(SL|L|R)$} $master -> function whole fraction fast flavour]} {
    set drive [expr {$whole + ($fraction eq "" ? 0.0 : double("0.[string range $fraction 1 end]"))}]
    return [list $function $drive $flavour]
  }
  return {}
}

# Sets each loop cell back to LVT where a step gave it RVT, and to its
# reference drive where a step sized it down. The reference is loop_masters
# from the start of the stage; cells that it does not know (new buffers, cones
# built anew) get the threshold rule alone. Footprints change with the drive,
# so a detailed placement must follow.
proc hold_loop_cells {stage reference} {
  set db [ord::get_db]
  set flavours 0
  set drives 0
  # Cells set back can make other paths the worst, so the query is repeated
  # until it finds nothing more to set back.
  for {set round 0} {$round < 4} {incr round} {
    set changed 0
    set instances [loop_instances]
    dict for {name inst} $instances {
      set master [[$inst getMaster] getName]
      set parts [cell_parts $master]
      if {![llength $parts]} continue
      lassign $parts function drive flavour
      set new $master
      if {[dict exists $reference $name]} {
        set old_parts [cell_parts [dict get $reference $name]]
        if {[llength $old_parts] && [lindex $old_parts 0] eq $function && [lindex $old_parts 1] > $drive} {
          regsub {_ASAP7_75t_\w+$} [dict get $reference $name] "" sized
          set new ${sized}_ASAP7_75t_$flavour
          incr drives
        }
      }
      if {$flavour eq "R"} {
        regsub {_R$} $new {_L} new
        incr flavours
      }
      if {$new ne $master} {
        set target [$db findMaster $new]
        if {$target eq "NULL"} {
          error "Loop: no cell $new for $name"
        }
        $inst swapMaster $target
        incr changed
      }
    }
    if {!$changed} break
  }
  puts "Loop: $stage holds [dict size $instances] cells of the compositor loop, $flavours set back from RVT to LVT, $drives back to their drive"
}
