# ---------------------------------------------------------------------------
# abstract.tcl
# Lane views for the top, one corner a session
# ---------------------------------------------------------------------------

source flow/common.tcl

set corner $::env(CORNER)
set design $::env(DESIGN_NAME)

read_views $corner
read_db $results/final.odb

# The views take the constraints without the driving cells, which name the
# slow library and would count into every arc of the model.
rename set_driving_cell driving_cell_of_sdc
proc set_driving_cell {args} {}
read_timing_with_tree $::env(SDC_FILE) {read_spef $results/final.spef}
rename set_driving_cell {}
rename driving_cell_of_sdc set_driving_cell

# The top derates the model's arcs itself
unset_timing_derate

write_timing_model -library_name ${design}_$corner $results/$design.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
