# Spare cells: sites, clusters, ties and the check's dump

# Core, macros, clk_core registers and spares, one line each, in um
proc write_spare_objects {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $path w]
  set core [$block getCoreArea]
  puts $out [join [list core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]] "\t"]

  # Macros with the edge that their signal pins face
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set pin_x 0.0
      set pin_y 0.0
      set pins 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
          set pin_box [$iterm getBBox]
          set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
          set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
          incr pins
        }
      }
      set pin_x [expr {$pin_x / $pins}]
      set pin_y [expr {$pin_y / $pins}]
      set gaps [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMax] - $pin_x}] \
                  [expr {$pin_y - [$box yMin]}] [expr {[$box yMax] - $pin_y}]]
      set edge [lindex {W E S N} [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]]
      puts $out [join [list macro [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $edge] "\t"]
    }
  }

  # Spares are clocked from a tie, so the clock finds none of them.
  foreach cell [all_registers -clock clk_core -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    puts $out [join [list register [$inst getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] "\t"]
  }

  foreach inst [spare_instances] {
    set box [$inst getBBox]
    set tied tied
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match $::env(SPARE_PREFIX)tie_* [$net getName]]} {
          set tied [$iterm getMTerm]
          set tied [$tied getName]
        }
      }
    }
    regexp "^$::env(SPARE_PREFIX)(\[0-9\]+)_" [$inst getName] -> cluster
    puts $out [join [list spare [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [$inst getPlacementStatus] $tied $cluster] "\t"]
  }
  close $out
}

proc spare_instances {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
      lappend spares $inst
    }
  }
  return $spares
}

# One cluster a site: the cells side by side in the row under the site, every
# input on one of the cluster's ties
proc place_spares {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set objects $::env(REPORT_DIR)/${stage}_spare_objects.tsv
  set sites $::env(REPORT_DIR)/${stage}_spare_sites.tsv
  write_spare_objects $objects
  set db [ord::get_db]
  set length 0
  foreach {cell count} $::env(SPARE_CELLS) {
    incr length [expr {[[$db findMaster $cell] getWidth] * $count}]
  }
  incr length [expr {[[$db findMaster $::env(SPARE_TIE_CELL)] getWidth] * $::env(SPARE_TIES)}]
  exec python3 scripts/spares.py sites $objects $sites \
    --pitch $::env(SPARE_PITCH) --clearance $::env(SPARE_CLEARANCE) --pin-front $::env(PIN_CHANNEL) \
    --half-length [expr {$length / 2.0 / $dbu}] \
    --reach $::env(SPARE_SITE_REACH) --dense-reach $::env(SPARE_DENSE_REACH) \
    --dense {*}$::env(SPARE_DENSE_UNITS) >@ stdout

  set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
  set tie_pin [lindex $::env(SPARE_TIE_PIN) 0]
  set cluster 0
  set handle [open $sites]
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] kind x y
    set prefix [format "%s%02d_" $::env(SPARE_PREFIX) $cluster]

    # Cells in order, left to right from the site
    set masters {}
    foreach {cell count} $::env(SPARE_CELLS) {
      for {set i 0} {$i < $count} {incr i} {
        lappend masters [$db findMaster $cell]
      }
    }
    set ties {}
    for {set i 0} {$i < $::env(SPARE_TIES)} {incr i} {
      lappend ties [odb::dbInst_create $block $tie_master ${prefix}tie$i]
    }
    set width 0
    foreach master [concat $masters [lrepeat [llength $ties] $tie_master]] {
      incr width [$master getWidth]
    }
    set row_x [expr {round($x * $dbu) - $width / 2}]
    set row [spare_row [expr {round($y * $dbu)}]]
    set row_y [[$row getBBox] yMin]
    set orient [$row getOrient]

    set nets {}
    foreach tie $ties {
      set net [odb::dbNet_create $block $::env(SPARE_PREFIX)tie_[format %02d $cluster]_[llength $nets]]
      [$tie findITerm $tie_pin] connect $net
      lappend nets $net
    }

    set index 0
    set pin_count 0
    set cells {}
    foreach master $masters {
      set name [string tolower [lindex [split [$master getName] _] 0]]
      set inst [odb::dbInst_create $block $master ${prefix}${index}_$name]
      lappend cells $inst
      incr index
    }
    foreach inst [concat $cells $ties] {
      $inst setOrient $orient
      $inst setLocation $row_x $row_y
      $inst setPlacementStatus PLACED
      incr row_x [[$inst getMaster] getWidth]
    }
    set pins {}
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pins $iterm
        }
      }
    }
    # Ties share the pins evenly, so none drives more than the fanout limit.
    set share [expr {([llength $pins] + [llength $nets] - 1) / [llength $nets]}]
    foreach iterm $pins {
      $iterm connect [lindex $nets [expr {$pin_count / $share}]]
      incr pin_count
    }
    incr cluster
  }
  close $handle
  global_connect
  puts "Spares: $cluster clusters placed at $stage"
}

proc spare_row {y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set gap [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $row
      set best_gap $gap
    }
  }
  return $best
}

# After legalization the spares and their ties stay where they are, at their
# size, and no repair may buffer or remove them.
proc fix_spares {stage} {
  set out [open $::env(REPORT_DIR)/${stage}_spares.tsv w]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [spare_instances] {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set box [$inst getBBox]
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] "\t"]
  }
  close $out
  foreach net [[ord::get_db_block] getNets] {
    if {[string match $::env(SPARE_PREFIX)tie_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}
