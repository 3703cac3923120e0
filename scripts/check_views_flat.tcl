# Flat port slack of the routed block at one corner, timed as sign-off times it
source scripts/views_port_slack.tcl

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/final.def
read_spef $::env(CHECK_SPEF)

# The constraints ask for clock arrivals, after which a net keeps its reduced
# model, so the parasitics are read again once the loads are set.
set ::clock_tree_built 1
read_sdc $::env(CHECK_FLAT_SDC)
read_spef $::env(CHECK_SPEF)

write_port_slack $::env(CHECK_FLAT_SLACK)
