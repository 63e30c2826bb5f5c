# ---------------------------------------------------------------------------
# eco.tcl
# Timing and slew repair on the routed database
# ---------------------------------------------------------------------------

source flow/common.tcl

read_views {slow fast}
read_db $results/route.odb

set extract [list extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
read_timing_with_tree $::env(SDC_FILE) $extract

# The last repairs may swap a cell's Vt, which the earlier steps keep as
# synthesis left it. A few stages of the combiner's scaling multiply missed
# by up to 8 ps after routing with sizing and buffering alone (run r43),
# and the SLVT share stays far under its limit.
set_opt_config -keep_sizing_vt 0

# ===========================================================================
# Repair on extracted wires
# ===========================================================================

# Each round repairs slew, setup and hold on extracted wires, routes the
# changed nets again and keeps the round only if it gained. Slew keeps a
# margin, because sign-off reads the limit on its own extraction.
repair_routed_timing \
  -rounds       $::env(ECO_ROUNDS) \
  -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_margin  $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -design_args  [list -slew_margin $::env(ECO_SLEW_MARGIN) -case_ports] \
  -route_args   [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                      -top_routing_layer $::env(MAX_ROUTING_LAYER) \
                      -droute_end_iter $::env(DROUTE_ITERATIONS)]

check_antennas -report_file $reports/eco_antenna.rpt
save_stage eco

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators
