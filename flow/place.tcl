# ---------------------------------------------------------------------------
# place.tcl
# Timing-driven placement with scan stitched by location
# ---------------------------------------------------------------------------

source flow/common.tcl
source flow/scan.tcl

read_views
read_db $results/pdn.odb
read_timing $::env(SDC_FILE)

# ===========================================================================
# First placement and scan chains
# ===========================================================================

# A quick placement gives the flops their places, the chains follow them,
# and the timed placement below starts afresh with the chains in.
global_placement -density $::env(PLACE_DENSITY) -skip_io
stitch_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_STRIPE)
save_stage place_stitched

# ===========================================================================
# Timed placement
# ===========================================================================

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Every switching port gets its own buffer, as sign-off asks
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement

# Sizing keeps each cell's Vt, so that the SLVT share stays as synthesis
# left it.
set_opt_config -keep_sizing_vt 1

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_vt_swap
detailed_placement
check_placement

save_stage place

report_worst_slack -max
report_tns
report_design_area
