# ---------------------------------------------------------------------------
# repair_extract.tcl
# Parasitics as the routed repair's session extracts them
# ---------------------------------------------------------------------------

# Set up as flow/eco.tcl is, up to its repair
source flow/common.tcl

read_views {slow fast}
read_db $::env(STUDY_DB)

set extract [list extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
read_timing_with_tree $::env(SDC_FILE) $extract

write_spef $::env(STUDY_SPEF)

# Layer and via resistance as the session holds them
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getResistance] > 0} {
    puts [format "layer_rc %-4s %-7s %10.5f ohm %12.4e" [$layer getName] [$layer getType] \
      [$layer getResistance] [$layer getCapacitance]]
  }
}
