# Metal-only ECO: a changed RTL's new logic on the spare cells of the released routed layout
source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
read_db $::env(METAL_ECO_START)
load_timing
read_sdc $::env(SDC_FILE)
load_corner

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(METAL_ECO_DIR)

# Places of the released cells
set places [open $work/places.tsv w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $places [join [list [$inst getName] [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] "\t"]
}
close $places
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Changed cones onto spares
exec python3 scripts/eco_cones.py --liberty {*}$::env(SLOW_LIBS) \
  --released $::env(METAL_ECO_RELEASED) --changed $::env(METAL_ECO_CHANGED) --routed $::env(METAL_ECO_ROUTED) \
  --places $work/places.tsv --spare-prefix $::env(SPARE_PREFIX) --tie-prefix $::env(SPARE_PREFIX)tie_ \
  --reach $::env(SPARE_REACH) --scope {*}$::env(METAL_ECO_SCOPE) \
  --spare-kinds {*}[dict keys [dict create {*}$::env(SPARE_CELLS)]] \
  --remap $::env(METAL_ECO_REMAP) --work $work \
  --edits $work/edits.tcl --map $::env(REPORT_DIR)/metal_eco_map.tsv --nets $work/nets.txt >@ stdout 2>@ stderr

# Names in the database escape the brackets that the netlist writes plainly.
proc eco_find {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map [list \[ \\\[ \] \\\]] $name]]
  }
  if {$object eq "NULL"} {
    error "ECO: no [string tolower $kind] $name in the layout"
  }
  return $object
}

proc eco_create_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

# The net that a pin leaves is routed again too, or its old wire would still
# touch the pin.
proc eco_connect {inst pin net} {
  set iterm [[eco_find Inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $inst has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco_left [$old getName] 1
  }
  $iterm disconnect
  $iterm connect [eco_find Net $net]
}

# The spares and their tie nets are dont_touch, and the ECO is the one step
# that may connect them.
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[string match $::env(SPARE_PREFIX)tie_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

global_route -start_incremental
set ::eco_left {}
source $work/edits.tcl

# Every touched net loses its wires and is routed again; other wires stay.
set handle [open $work/nets.txt]
set names [split [string trim [read $handle]] "\n"]
close $handle
set touched 0
set wires_before {}
set rerouted {}
foreach name [lsort -unique [concat $names [dict keys $::eco_left]]] {
  set net [eco_find Net $name]
  set wire [$net getWire]
  dict set wires_before [$net getName] 0.0
  if {$wire ne "NULL"} {
    dict set wires_before [$net getName] [expr {[$wire getLength] / double($dbu)}]
    odb::dbWire_destroy $wire
  }
  lappend rerouted $net
  incr touched
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/metal_eco_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1
global_connect

foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Wire of each net routed again, before and after
set wires [open $::env(REPORT_DIR)/metal_eco_wires.tsv w]
puts $wires "net\tpins\tbefore um\tafter um"
set total_before 0.0
set total_after 0.0
foreach net $rerouted {
  set wire [$net getWire]
  set after [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
  set before [dict get $wires_before [$net getName]]
  puts $wires [join [list [$net getName] [llength [$net getITerms]] [format %.1f $before] [format %.1f $after]] "\t"]
  set total_before [expr {$total_before + $before}]
  set total_after [expr {$total_after + $after}]
}
close $wires
puts [format "ECO: %.1f um of wire on the nets routed again, %.1f um before" $total_after $total_before]

# Cells, places and masters as released
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    puts "ECO: FAIL cell $name was added"
    incr changed
  } elseif {[dict get $masters_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "ECO: FAIL cell $name changed master, place or orientation"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $masters_before]} {
  puts "ECO: FAIL [expr {[dict size $masters_before] - [llength [$block getInsts]]}] cells removed"
  incr changed
}
if {$changed} {
  error "ECO: the base layers changed"
}
puts "ECO: $touched nets routed again, every cell in its released place"

write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(BUILD_DIR)/final.v
