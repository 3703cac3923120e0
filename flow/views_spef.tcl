# Parasitics of the signed-off layout, extracted as sign-off extracts them
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/final.def

# The via resistances are those that sign-off sets. The rules hold one process
# model, so every corner gets the same extraction.
foreach {layer ohms} $::env(VIEWS_CUT_RESISTANCE) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $::env(VIEWS_CORNERS) {
  write_spef $::env(VIEWS_DIR)/$::env(DESIGN)_$corner.spef
}
