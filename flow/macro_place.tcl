# Macro placement by master and role
# fakeram pins all sit on the master's west edge (M4), so MY and R180 face them east, R0 and MX west.

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found
}

proc macro_size {master_name} {
  global db dbu
  set master [$db findMaster $master_name]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

set vertex [macros_of fakeram_256x128]
set attribute [macros_of fakeram_256x64]
set edge [macros_of fakeram7_64x256]
set ring [macros_of fakeram7_256x256]
foreach {role list count} [list vertex $vertex 2 attribute $attribute 2 edge $edge 2 ring $ring 3] {
  if {[llength $list] != $count} {
    error "Floorplan: expected $count $role macros, found [llength $list]"
  }
}

lassign [macro_size fakeram_256x128] vertex_w vertex_h
lassign [macro_size fakeram_256x64] attribute_w attribute_h
lassign [macro_size fakeram7_64x256] edge_w edge_h
lassign [macro_size fakeram7_256x256] ring_w ring_h

# Columns, west to east
# The room left on the north edge is split evenly between the transform channel
# (vertex pins to attribute pins) and the raster channel (edge pins to ring pins).
# Every x is snapped to the site grid away from the edge or channel that it keeps clear.
proc snap_x {x direction} {
  global core_x0 site_width
  expr {$core_x0 + [tcl::mathfunc::$direction [expr {($x - $core_x0) / $site_width}]] * $site_width}
}
set vertex_x [snap_x [expr {$core_x0 + $::env(EDGE_STRIP)}] ceil]
set ring_column_x [snap_x [expr {$core_x1 - $::env(EDGE_STRIP) - $ring_w}] floor]
set ring_north_x [snap_x [expr {$ring_column_x - $::env(RING_CHANNEL) - $ring_w}] floor]
set fixed [expr {$vertex_w + $attribute_w + $::env(STACK_GAP) + $edge_w}]
set channel [expr {($ring_north_x - $vertex_x - $fixed) / 2.0}]
if {$channel < $::env(MIN_CHANNEL)} {
  error [format "Floorplan: channels of %.1f um are below MIN_CHANNEL" $channel]
}
set attribute_x [snap_x [expr {$vertex_x + $vertex_w + $channel}] round]
set edge_x [snap_x [expr {$attribute_x + $attribute_w + $::env(STACK_GAP)}] ceil]
puts [format "Floorplan: transform and raster channels %.1f um wide" $channel]

# Snap to the site grid in x, and move in y until the signal pins sit on M4 tracks.
set m4 [[$db getTech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]}]
set m4_offset [lindex [$m4_grid getGridY] 0]

proc place_one {inst x y orient side} {
  global dbu m4_pitch m4_offset
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
  set off [expr {($pin_y - $m4_offset) % $m4_pitch}]
  set shift [expr {$side eq "north" ? -$off : ($off == 0 ? 0 : $m4_pitch - $off)}]
  set location [$inst getLocation]
  $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + $shift}]
  $inst setPlacementStatus FIRM
}

set north_vertex_y [expr {$core_y1 - $vertex_h}]
set north_attribute_y [expr {$core_y1 - $attribute_h}]
set north_edge_y [expr {$core_y1 - $edge_h}]
set north_ring_y [expr {$core_y1 - $ring_h}]

place_one [lindex $vertex 0] $vertex_x $north_vertex_y MY north
place_one [lindex $vertex 1] $vertex_x $core_y0 R180 south
place_one [lindex $attribute 0] $attribute_x $north_attribute_y R0 north
place_one [lindex $attribute 1] $attribute_x $core_y0 MX south
place_one [lindex $edge 0] $edge_x $north_edge_y MY north
place_one [lindex $edge 1] $edge_x $core_y0 R180 south
place_one [lindex $ring 0] $ring_column_x $core_y0 R0 south
place_one [lindex $ring 1] $ring_column_x $north_ring_y MX north
place_one [lindex $ring 2] $ring_north_x $north_ring_y MX north

foreach inst [concat $vertex $attribute $edge $ring] {
  set box [$inst getBBox]
  puts [format "Floorplan: %-40s %-18s %-5s (%.3f %.3f) (%.3f %.3f)" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Halos
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [concat $vertex $attribute $edge $ring] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Gaps between stacked macros and back-to-back pairs
# A gap of a few um takes no useful cells and is blocked. Where the core is
# taller than a stack, its macros sit at the corners, and the gap between them
# is wider than MIN_CHANNEL and stays open as a channel of rows.
proc block_between {a b} {
  global block dbu
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  set x0 [expr {max([$box_a xMin], [$box_b xMin])}]
  set x1 [expr {min([$box_a xMax], [$box_b xMax])}]
  set y0 [expr {max([$box_a yMin], [$box_b yMin])}]
  set y1 [expr {min([$box_a yMax], [$box_b yMax])}]
  if {$x0 >= $x1} {
    set x0 [expr {min([$box_a xMax], [$box_b xMax])}]
    set x1 [expr {max([$box_a xMin], [$box_b xMin])}]
  } else {
    set y0 [expr {min([$box_a yMax], [$box_b yMax])}]
    set y1 [expr {max([$box_a yMin], [$box_b yMin])}]
  }
  set gap [expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}]
  if {$gap > $::env(MIN_CHANNEL)} {
    puts [format "Floorplan: %.1f um between %s and %s left open" $gap [$a getName] [$b getName]]
    return
  }
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  puts [format "Floorplan: %.1f um between %s and %s blocked" $gap [$a getName] [$b getName]]
}
block_between [lindex $vertex 0] [lindex $vertex 1]
block_between [lindex $ring 0] [lindex $ring 1]
block_between [lindex $attribute 0] [lindex $edge 0]
block_between [lindex $attribute 1] [lindex $edge 1]

# Pin channels
# A partial blockage in front of each macro's pin edge keeps room for the buffers
# and hold cells that its inputs need.
set depth [expr {round($::env(PIN_CHANNEL) * $dbu)}]
foreach inst [concat $vertex $attribute $edge $ring] {
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    set x0 [expr {[$box xMax] + $halo}]
    set x1 [expr {$x0 + $depth}]
  } else {
    set x1 [expr {[$box xMin] - $halo}]
    set x0 [expr {$x1 - $depth}]
  }
  set channel_blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $channel_blockage setMaxDensity $::env(PIN_CHANNEL_DENSITY)
}
