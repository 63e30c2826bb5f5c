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
