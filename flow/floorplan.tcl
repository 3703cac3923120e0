# Floorplan: outline, macros, pins, taps and blockages
source $::env(FLOW_DIR)/load.tcl

load_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc master_area {master} {
  global dbu
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# Cell and macro area
# Flops are counted at the area of their scan twins, which replace them after the floorplan.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFHx${drive}_$suffix]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
puts [format "Floorplan: netlist cell area %.0f um2 with scan flops, macro area %.0f um2" $cell_area $macro_area]

# The outline follows CORE_CELL_AREA, not the netlist of the day, so that it
# stays put between runs. A drift of the netlist is only reported.
if {$::env(CORE_CELL_AREA) ne ""} {
  set drift [expr {100.0 * ($cell_area - $::env(CORE_CELL_AREA)) / $::env(CORE_CELL_AREA)}]
  puts [format "Floorplan: CORE_CELL_AREA %.0f um2, the netlist differs by %+.1f%%" $::env(CORE_CELL_AREA) $drift]
  set cell_area $::env(CORE_CELL_AREA)
}

# Core size
# Two 84 um macros stack in the west and east columns, so the height never drops below that stack.
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTIL)}]
set core_width [expr {sqrt($core_area * $::env(CORE_ASPECT))}]
set core_height [expr {$core_area / $core_width}]
puts [format "Floorplan: core area (%.0f + %.0f) / %.2f = %.0f um2, at %.2f:1 %.1f x %.1f um" \
  $cell_area $macro_area $::env(CORE_UTIL) $core_area $::env(CORE_ASPECT) $core_width $core_height]
set stack_height 0.0
foreach name {fakeram_256x128 fakeram7_256x256} {
  set height [expr {[[$db findMaster $name] getHeight] / double($dbu)}]
  set stack_height [expr {max($stack_height, 2 * $height + $::env(STACK_GAP) + 2 * $row_height)}]
}
if {$core_height < $stack_height} {
  puts [format "Floorplan: core height %.1f um raised to the macro stack, %.1f um" $core_height $stack_height]
  set core_height $stack_height
  set core_width [expr {$core_area / $core_height}]
}
set rows [expr {int(ceil($core_height / $row_height))}]
set sites [expr {int(ceil($core_width / $site_width))}]
set margin $::env(CORE_MARGIN)
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Floorplan: core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
  $core_width $core_height $rows $sites $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
load_corner

source $::env(FLOW_DIR)/macro_place.tcl

# Taps
# Row pieces under ROW_MIN_WIDTH are dropped, because rows that short beside a macro get no tap.
tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -distance $::env(TAP_DISTANCE) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
  -row_min_width $::env(ROW_MIN_WIDTH)

source $::env(FLOW_DIR)/io_place.tcl

report_design_area
save_stage 2_1_floorplan
