# ---------------------------------------------------------------------------
# extract_without_vias.tcl
# Final extraction with every via at zero resistance
# ---------------------------------------------------------------------------

# As flow/extract.tcl, but for the via resistance
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

read_liberty [lindex $::env(LIB_FILES) 0]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    $layer setResistance 0.0
  }
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
