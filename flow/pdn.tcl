# Power grid: M1/M2 rails, M5/M6 straps, M8/M9 mesh as the supply pins
source $::env(FLOW_DIR)/load.tcl
load_stage 2_1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# Straps go in VSS/VDD pairs, and an offset is the centre of the pair's first strap.
# M5 and M6 repeat every GRID_PITCH_CORE (20 rows), M8 and M9 every GRID_PITCH_TOP.
set core_pitch $::env(GRID_PITCH_CORE)
set top_pitch $::env(GRID_PITCH_TOP)
define_pdn_grid -name core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

set m5_width 0.12
set m5_spacing 0.072
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $core_pitch -offset 0.3

set m6_width 0.288
set m6_spacing 0.096
set m6_offset 0.513
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $core_pitch -offset $m6_offset

# M6 and M8 both run east-west, so M8 is fed from M5 by stacked vias, and each M8
# pair is centred in the gap between two M6 pairs, where the stacks' M6 landings
# touch no M6 strap of the other net.
set m8_width 1.6
set m8_spacing 1.0
set m6_pair_top [expr {$m6_offset + 1.5 * $m6_width + $m6_spacing}]
set m6_gap_centre [expr {($m6_pair_top + $m6_offset - 0.5 * $m6_width + $core_pitch) / 2}]
set m8_offset [expr {$m6_gap_centre - $m8_spacing / 2 - $m8_width / 2}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $top_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $top_pitch -offset [expr {$top_pitch / 4}]

# Via stacks
# Cut pitches above M5 are set wider than the via rules give, to avoid the
# deck's V6 and V8 spacing faults on stacked power vias.
# A stack across the full M8 width leaves an M6 landing taller than the 640 nm
# that M6 allows, and one more V7 cut than V6 leaves the end cuts without M7
# enclosure. Eight rows keep the landing near 0.58 um and the cuts in line.
set stack_rows 8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# The fakeram supply pins are M4 stripes across the whole macro. M5 straps
# cross them and join the core grid's M6 straps and the M8 mesh above. Without
# their own stacks to M8 the macros draw through the core straps around them.
# The grid's halo is half the placement halo, so the core straps still reach
# the rail that runs along each macro's edge. At the full halo that rail had a
# single via up, and its cells dropped more than the macros.
set grid_halo [expr {$::env(MACRO_HALO) / 2}]
define_pdn_grid -name macros -macro -default -halo "$grid_halo $grid_halo $grid_halo $grid_halo"
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch [expr {$core_pitch / 2}] -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage 2_2_pdn
