# Routed wire, slew and slack of every output port, in one mode and one corner
set mode $::env(OUTPUT_WIRES_MODE)
set corner $::env(OUTPUT_WIRES_CORNER)

source $::env(FLOW_DIR)/reports.tcl
load_timed_layout $::env(BUILD_DIR)/final_openroad.odb $::env(BUILD_DIR)/final.spef $mode $corner

# Routed wire as a graph
# Segments are split wherever another segment or a via of the same layer ends
# on them, because the router's paths may meet in the middle of a segment.
proc wire_graph {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "Output wires: net [$net getName] has no routed wire"
  }
  set segments {}
  set nodes {}
  set edges {}
  set points {}
  set previous ""
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [[$decoder getLayer] getName]
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set previous ""
    } elseif {$opcode in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous [dict get $points [$decoder getJunctionValue]]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      set node [list $layer $x $y]
      dict set nodes $node 1
      dict set points [$decoder getJunctionId] $node
      if {$previous ne "" && $previous ne $node} {
        lappend segments [list $layer {*}[lrange $previous 1 2] $x $y]
      }
      set previous $node
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set node [list $layer {*}[lrange $previous 1 2]]
      dict set nodes $node 1
      dict set points [$decoder getJunctionId] $node
      dict lappend edges $previous [list $node 0]
      dict lappend edges $node [list $previous 0]
      set previous $node
    }
  }
  $decoder -delete

  set total 0
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    set total [expr {$total + abs($x2 - $x1) + abs($y2 - $y1)}]
    set along {}
    dict for {node flag} $nodes {
      lassign $node node_layer x y
      if {$node_layer eq $layer && $x >= min($x1, $x2) && $x <= max($x1, $x2) \
            && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
        lappend along [list [expr {abs($x - $x1) + abs($y - $y1)}] $node]
      }
    }
    set along [lsort -integer -index 0 $along]
    foreach first [lrange $along 0 end-1] second [lrange $along 1 end] {
      set length [expr {[lindex $second 0] - [lindex $first 0]}]
      dict lappend edges [lindex $first 1] [list [lindex $second 1] $length]
      dict lappend edges [lindex $second 1] [list [lindex $first 1] $length]
    }
  }
  return [list $total $nodes $edges]
}

# Wire node at a pin: inside its box first, then on its layer, then the lowest
proc pin_node {nodes box layer} {
  set tech [[ord::get_db] getTech]
  set best ""
  dict for {node flag} $nodes {
    lassign $node node_layer x y
    set outside [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax])}]
    set level [[$tech findLayer $node_layer] getRoutingLevel]
    set score [expr {100 * $outside + 20 * ($node_layer ne $layer) + $level}]
    if {$best eq "" || $score < $best_score} {
      set best $node
      set best_score $score
    }
  }
  return $best
}

# Shortest routed distance between two nodes
proc wire_distance {edges from to} {
  set distance [dict create $from 0]
  set open [list $from]
  while {[llength $open]} {
    set nearest 0
    for {set index 1} {$index < [llength $open]} {incr index} {
      if {[dict get $distance [lindex $open $index]] < [dict get $distance [lindex $open $nearest]]} {
        set nearest $index
      }
    }
    set node [lindex $open $nearest]
    set open [lreplace $open $nearest $nearest]
    if {$node eq $to} {
      return [dict get $distance $node]
    }
    if {![dict exists $edges $node]} continue
    foreach edge [dict get $edges $node] {
      lassign $edge next length
      set reach [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next]} {
        lappend open $next
        dict set distance $next $reach
      } elseif {$reach < [dict get $distance $next]} {
        dict set distance $next $reach
      }
    }
  }
  return ""
}

# Worst slack of the paths to each output
proc port_slacks {side} {
  set slacks {}
  foreach path [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set port [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $port] || $slack < [dict get $slacks $port]} {
      dict set slacks $port $slack
    }
  }
  return $slacks
}

set setup [port_slacks max]
set hold [port_slacks min]
set ports {}
foreach port [all_outputs] {
  dict set ports [get_full_name $port] $port
}

# One line per output
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUTPUT_WIRES_OUT) w]
puts $out "# $mode $corner clk_core period $::env(CLK_CORE_PERIOD) ps"
puts $out [join {port driver cell wire_um net_wire_um manhattan_um loads slew_ps setup_ps hold_ps} \t]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set port [$bterm getName]
  set net [$bterm getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  set loads [expr {$loads + [llength [$net getBTerms]] - 1}]
  if {$driver eq ""} {
    error "Output wires: $port has no driving cell"
  }
  set inst [$driver getInst]

  lassign [wire_graph $net] total nodes edges
  set pin_layer [[[lindex [[lindex [[$driver getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  set from [pin_node $nodes [$driver getBBox] $pin_layer]
  set port_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set to [pin_node $nodes $port_box [[$port_box getTechLayer] getName]]
  set routed [wire_distance $edges $from $to]
  if {$routed eq ""} {
    error "Output wires: the routed wire of $port does not join [$inst getName] to the port"
  }

  set driver_box [$driver getBBox]
  set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set manhattan [expr {abs($port_x - $driver_x) + abs($port_y - $driver_y)}]

  set pin [dict get $ports $port]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  foreach {name table} [list setup $setup hold $hold] {
    if {![dict exists $table $port]} {
      error "Output wires: no $name path ends at $port in $mode at $corner"
    }
  }
  puts $out [join [list $port [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] \
                     [format %.3f [expr {double($routed) / $dbu}]] [format %.3f [expr {double($total) / $dbu}]] \
                     [format %.3f [expr {double($manhattan) / $dbu}]] $loads [format %.1f $slew] \
                     [format %.1f [dict get $setup $port]] [format %.1f [dict get $hold $port]]] \t]
  incr count
}
puts $out "# $count outputs"
close $out
puts "Output wires: $count outputs in $mode at $corner written to $::env(OUTPUT_WIRES_OUT)"
