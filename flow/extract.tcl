# Parasitics of the final layout, read from its DEF as sign-off reads it
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/final.def
write_db $::env(BUILD_DIR)/final_openroad.odb

foreach {layer ohms} $::env(VIA_RESISTANCE) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ASAP7 has one set of rules, so one file serves every corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
