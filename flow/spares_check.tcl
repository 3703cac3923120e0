# Spare cells of a layout against the list written when they were placed
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/spares.tcl
read_db $::env(SPARES_ODB)
load_corners
read_sdc $::env(SDC_FILE)
load_corner

write_spare_objects $::env(SPARES_OUT)_objects.tsv

# Area, and power at TT and SS with every input tied low
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area 0.0
set spares [spare_instances]
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts [format "Spares: %d cells, %.2f um2" [llength $spares] $area]
set cells [get_cells $::env(SPARE_PREFIX)*]
foreach corner {tt ss} {
  report_power -corner $corner -instances $cells > $::env(SPARES_OUT)_power_$corner.rpt
}
