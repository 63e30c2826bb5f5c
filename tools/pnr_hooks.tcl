# ---------------------------------------------------------------------------
# pnr_hooks.tcl
# laypnr commands that the flow's stages call by hook
# ---------------------------------------------------------------------------

# ===========================================================================
# Reports
# ===========================================================================

# The worst late path of each register that misses, with its share of
# logic, wire and skew
proc hook_reports {} {
  report_failing_paths -format tsv -slack_max 0 -max_count 200 \
    -file $::reports/$::env(STAGE)_$::env(MODE).failing.tsv
}

# ===========================================================================
# Timing
# ===========================================================================

# TIMING_CROSSTALK = 0 has timing and repairs read the tables alone, with no
# crosstalk, as sign-off's static timing does
proc hook_timing {} {
  if {[info exists ::env(TIMING_CROSSTALK)] && !$::env(TIMING_CROSSTALK)} {
    set_signoff_aim -placed
  }
}

# ===========================================================================
# Inputs that switch together
# ===========================================================================

# laypnr's timer by default gives a gate whose inputs switch together a
# delay of their own (set_joint_inputs 1). Sign-off's static timing times
# each input alone. Flat timing judges with each input alone and reads the
# joint figure beside it.
proc hook_inputs_alone {} {
  set_joint_inputs 0
}

proc hook_inputs_joint {} {
  set_joint_inputs 1
}

# ===========================================================================
# Hold repair
# ===========================================================================

# By default repair_timing -hold also pads ends that already meet the hold
# margin narrowly. On the routed top of run r73 that took 1,699 buffers
# for 3 ends under the margin, and 2 with -hold_missed_only (section 8 of
# log_excerpts.rst).
proc hook_hold_options {} {
  return -hold_missed_only
}

# Rounds of repair on extracted wires, each routed and kept only if it
# gained
proc hook_routed_repair {} {
  repair_routed_timing \
    -rounds       $::env(ECO_ROUNDS) \
    -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin  $::env(HOLD_MARGIN_ROUTED) \
    -hold_args    [hook_hold_options] \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -design_args  [list -slew_margin $::env(ECO_SLEW_MARGIN) -case_ports] \
    -route_args   [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
                        -droute_end_iter $::env(DROUTE_ITERATIONS)]
}
