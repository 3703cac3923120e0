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

set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $east_ports -region right:*
place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V)
