# ---------------------------------------------------------------------------
# extract.tcl
# Parasitics of the final layout for timing
# ---------------------------------------------------------------------------

# The layout tool's own extraction read about 14% more net capacitance
# than the sign-off extraction on the same routed top (run r37), so the
# flow's final timing missed where sign-off passed. The final parasitics
# are therefore extracted from the DEF with OpenROAD's extractor and the
# kit's rules, as sign-off does.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
set layout $::env(RESULTS_DIR)/final.def
if {[info exists ::env(EXTRACT_DEF)]} {
  set layout $::env(EXTRACT_DEF)
}
read_def $layout

# The kit's via resistances are given in the units of its libraries
read_liberty [lindex $::env(LIB_FILES) 0]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : "$::env(RESULTS_DIR)/final.spef"}]
