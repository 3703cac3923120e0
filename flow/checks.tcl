# Checks on the placed block: constraints, macros and supplies
source $::env(FLOW_DIR)/load.tcl

read_db $::env(BUILD_DIR)/$::env(CHECK_STAGE).odb
load_timing
set faults 0

# Constraints that match nothing
with_output_to_variable sdc_log {read_sdc $::env(SDC_FILE)}
puts $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp $::env(CONSTRAINT_WARNINGS) $line]} {
    puts "Check: constraint matches nothing: $line"
    incr faults
  }
}
load_corner

# Unconstrained endpoints, unclocked registers, missing port delays
# check_setup runs only the checks that its flags name, so each one is listed.
with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -generated_clocks -loops
}
# Spare flops are clocked from a tie until an ECO takes them, so their clock
# pins are the one kind of unclocked pin allowed, and only these.
set unclocked 0
set spare_clocks 0
set gaps {}
foreach line [split $setup_log "\n"] {
  if {[regexp "^\\s*$::env(SPARE_PREFIX)\[0-9\]+_\[0-9\]+_\[a-z0-9\]+/CLK\$" $line]} {
    incr spare_clocks
  } elseif {[regexp {^Warning: There are ([0-9]+) unclocked register/latch pins\.$} $line -> unclocked]} {
  } elseif {[string trim $line] ne ""} {
    lappend gaps $line
  }
}
if {$unclocked != $spare_clocks || [llength $gaps]} {
  puts $setup_log
  puts "Check: check_setup found gaps in the constraints"
  incr faults
} else {
  puts "Check: constraints complete, $spare_clocks unclocked pins all spare flops' clocks"
}

# Macros: inside the core, on the manufacturing and site grids, fixed, no overlap
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Check: macro $name lies outside the core"
    incr faults
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "Check: macro $name is off the manufacturing grid"
    incr faults
  }
  if {($x - [$core xMin]) % $site_width != 0} {
    puts "Check: macro $name is off the site grid"
    incr faults
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    puts "Check: macro $name is not fixed ([$inst getPlacementStatus])"
    incr faults
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "Check: macros $name and [$other getName] overlap"
      incr faults
    }
  }
}
puts "Check: [llength $macros] macros"

# Supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "Check: supply $net is not fully connected: $message"
    incr faults
  }
}

# Placement
if {[catch {check_placement -verbose} message]} {
  puts "Check: placement is not legal: $message"
  incr faults
}

if {$faults > 0} {
  error "Check: $faults faults"
}
puts "Check: constraints, macros, supplies and placement are clean"
