# Parasitics of a routed layout, read from its DEF as sign-off reads it: the
# final one, or EXTRACT_STAGE (the routed database that the ECO stage starts from)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set stage final
if {[info exists ::env(EXTRACT_STAGE)]} {
  set stage $::env(EXTRACT_STAGE)
}
read_def $::env(BUILD_DIR)/$stage.def
write_db $::env(BUILD_DIR)/${stage}_openroad.odb

foreach {layer ohms} $::env(VIA_RESISTANCE) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ASAP7 has one set of rules, so one file serves every corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
# The routing stage keeps its own extraction as STAGE.spef, so an earlier
# stage's file here is STAGE_openroad.spef.
write_spef $::env(BUILD_DIR)/[expr {$stage eq "final" ? "final" : "${stage}_openroad"}].spef
