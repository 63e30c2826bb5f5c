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
