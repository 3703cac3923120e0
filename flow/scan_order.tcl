# Scan chains ordered again along the clock tree

set block [ord::get_db_block]

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# Clock nets of a flop from the root port down to its leaf
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set path [linsert $path 0 [$net getName]]
    set input NULL
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set driver [$term getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set input [$driver findITerm CLK]
      } elseif {[is_repeater $driver]} {
        set input [$driver findITerm A]
      }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $path
}

# Scan flop whose SI a net reaches through repeaters, which are kept in passed
proc next_flop {net} {
  global passed
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[is_repeater $inst]} {
        lappend passed $inst
        lappend nets [[output_term $inst] getNet]
      }
    }
  }
  return ""
}

proc mean_x {flops} {
  set sum 0.0
  foreach inst $flops {
    set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
  }
  expr {$sum / [llength $flops]}
}

# Flops of one leaf, each followed by the nearest one left, starting from the
# end of the chain so far. A plain sort by x zigzags across interleaved leaves
# and gave 14% more shift wire on this block.
proc leaf_walk {flops} {
  global position
  set rest [lmap inst $flops {concat $inst [$inst getLocation]}]
  set walk {}
  lassign $position from_x from_y
  while {[llength $rest]} {
    set nearest 0
    set nearest_distance Inf
    set i 0
    foreach entry $rest {
      lassign $entry inst x y
      set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
      if {$distance < $nearest_distance} {
        set nearest $i
        set nearest_distance $distance
      }
      incr i
    }
    lassign [lindex $rest $nearest] inst from_x from_y
    lappend walk $inst
    set rest [lreplace $rest $nearest $nearest]
  }
  set position [list $from_x $from_y]
  return $walk
}

# Tree order of a group of flops. At each level the flops are split by the
# clock net they hang below, and the branches follow each other from west to
# east by their mean position.
proc tree_order {flops level} {
  global path_of
  set branches [dict create]
  foreach inst $flops {
    dict lappend branches [lindex $path_of($inst) $level] $inst
  }
  set ranked {}
  dict for {net members} $branches {
    lappend ranked [list [mean_x $members] $net $members]
  }
  set order {}
  foreach branch [lsort -real -index 0 $ranked] {
    lassign $branch mean net members
    if {$net eq ""} {
      lappend order {*}[leaf_walk $members]
    } else {
      lappend order {*}[tree_order $members [expr {$level + 1}]]
    }
  }
  return $order
}

proc is_sync_first_stage {inst} {
  regexp {stage_q\\?\[0\\?\]} [$inst getName]
}

# Links whose two flops share a leaf net
proc leaf_links {chain} {
  global path_of
  set shared 0
  foreach first [lrange $chain 0 end-1] second [lrange $chain 1 end] {
    if {[lindex $path_of($first) end] eq [lindex $path_of($second) end]} {
      incr shared
    }
  }
  return $shared
}

# Chains as stitched
set passed {}
set chains {}
for {set index 0} {[set scan_input [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set chain {}
  set flop [next_flop [$scan_input getNet]]
  while {$flop ne ""} {
    lappend chain $flop
    set path_of($flop) [clock_path $flop]
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  lappend chains $index $chain
}

# A chain cut short would leave its other flops out of every chain.
set traced 0
foreach {index chain} $chains {
  incr traced [llength $chain]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$traced != $scan_flops} {
  error "Scan: $traced flops traced on the chains, of $scan_flops scan flops"
}

# New order and stitching
# The chains were stitched by position before the tree was built, so
# neighbours often hang on different clock gates whose paths split near the
# root, and their shift paths needed hold buffers. Each chain keeps its flops
# and ports, and flops on one leaf net now follow each other, as do the leaves
# of one branch.
set links 0
set leaf_before 0
set leaf_after 0
set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
puts $report [format "%-12s %-12s %-9s %6s  %s" scan_in scan_out domain flops "last flop"]
foreach {index chain} $chains {
  set roots [lsort -unique [lmap inst $chain {lindex $path_of($inst) 0}]]
  if {[llength $roots] != 1} {
    error "Scan: chain $index is clocked from $roots"
  }
  set scan_input [$block findBTerm "scan_in\[$index\]"]
  set box [$scan_input getBBox]
  set position [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set order [tree_order $chain 1]

  # A synchronizer's first stage must not drive a scan output, so the last
  # other flop of the order is moved to the end.
  if {[is_sync_first_stage [lindex $order end]]} {
    for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
      if {![is_sync_first_stage [lindex $order $i]]} break
    }
    set last [lindex $order $i]
    set order [concat [lreplace $order $i $i] [list $last]]
  }

  incr links [expr {[llength $chain] - 1}]
  incr leaf_before [leaf_links $chain]
  incr leaf_after [leaf_links $order]

  set previous [$scan_input getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The scan output keeps its buffer, which moves to the new last flop.
  set scan_output [$block findBTerm "scan_out\[$index\]"]
  set buffer ""
  foreach term [[$scan_output getNet] getITerms] {
    if {[$term isOutputSignal] && [is_repeater [$term getInst]]} {
      set buffer [$term getInst]
    }
  }
  if {$buffer eq ""} {
    error "Scan: scan_out\[$index\] has no buffer"
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $previous
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED

  puts $report [format "%-12s %-12s %-9s %6d  %s" [$scan_input getName] [$scan_output getName] \
    [lindex $roots 0] [llength $order] [[lindex $order end] getName]]
}
close $report

# Repeaters that fed only a scan input before the new order now drive nothing.
set removed 0
set idle [lsort -unique $passed]
while {[llength $idle]} {
  set inputs {}
  foreach inst $idle {
    set net [[output_term $inst] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    lappend inputs [[[$inst findITerm A] getNet] getName]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  set idle {}
  foreach name [lsort -unique $inputs] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [is_repeater [$term getInst]]} {
        lappend idle [$term getInst]
      }
    }
  }
}

puts [format "Scan: chains in tree order, %d of %d links on one leaf net (%d before), %d idle repeaters removed" \
  $leaf_after $links $leaf_before $removed]
