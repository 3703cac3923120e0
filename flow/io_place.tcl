# Pins on the west and east edges only

set west_patterns {s_axis_* pose_* clk_core clk_fab rst_core_n rst_fab_n scan_en scan_in*}
set east_patterns {pix_* strip_* scan_out*}

set west_ports [get_ports $west_patterns]
set east_ports [get_ports $east_patterns]
set sided [lmap port [concat $west_ports $east_ports] {get_full_name $port}]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $sided} {
    error "Pins: port [$bterm getName] has no edge"
  }
}

# Frozen locations
# Every pin stays where version 1.1 placed it (its LEF, written out by
# scripts/freeze_pins.py), so that the top level's routes to the block hold
# from one version to the next.
source $::env(FLOW_DIR)/pin_locations.tcl

set die_right [[[ord::get_db_block] getDieArea] xMax]
foreach port $west_ports {
  set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name $port]] getBPins] 0] getBBox]
  if {[$box xMin] != 0} {
    error "Pins: [get_full_name $port] is not on the west edge"
  }
}
foreach port $east_ports {
  set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name $port]] getBPins] 0] getBBox]
  if {[$box xMax] != $die_right} {
    error "Pins: [get_full_name $port] is not on the east edge"
  }
}
