# ---------------------------------------------------------------------------
# global_route.tcl
# Global routing, congestion check and repair on routes
# ---------------------------------------------------------------------------

source flow/common.tcl

read_views {slow fast}
read_db $results/cts.odb
read_timing_with_tree $::env(SDC_FILE) {estimate_parasitics -placement}
set_opt_config -keep_sizing_vt 1

# ===========================================================================
# Routing
# ===========================================================================

foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion \
  -congestion_report_file $reports/grt_congestion.rpt \
  -guide_file $results/grt.guide

# ===========================================================================
# Repair on routes
# ===========================================================================

estimate_parasitics -global_routing
repair_design -case_ports
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_vt_swap
# Delay cells serve hold repair alone
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_GRT) {*}[run_hook hold_options]
set_dont_use $::env(HOLD_CELLS)

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion.rpt \
  -guide_file $results/grt.guide
check_placement

save_stage grt

# ===========================================================================
# Reports
# ===========================================================================

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
