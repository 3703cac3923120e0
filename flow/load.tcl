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
