# ---------------------------------------------------------------------------
# eco.tcl
# Timing and slew repair on the routed database
# ---------------------------------------------------------------------------

source flow/common.tcl

read_views {slow fast}
read_db $results/route.odb

# The SDC places the port budgets on the register nearest the mean clock
# arrival, which it can find only once wires reach the timer. The session's
# extraction is therefore written out and read back for each corner before
# the SDC is read on it.
set spef $results/eco_start.spef
read_timing_with_tree $::env(SDC_FILE) [list extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
write_spef $spef
read_timing_with_tree $::env(SDC_FILE) [list foreach corner {slow fast} "read_spef -corner \$corner $spef"]

# The last repairs may swap a cell's Vt, which the earlier steps keep as
# synthesis left it. A few stages of the combiner's scaling multiply missed
# by up to 8 ps after routing with sizing and buffering alone (run r43),
# and the SLVT share stays far under its limit.
set_opt_config -keep_sizing_vt 0

# ===========================================================================
# Clock leaves
# ===========================================================================

# Sign-off holds every clock pin to 60 ps of slew at the typical corner. A
# buffer that drives clock pins over CLOCK_SINK_SLEW at the slow corner
# takes the SLVT cell of the same size, which keeps its place and its
# wires, and the repair below then sees the earlier arrivals of its
# registers.
if {[info exists ::env(CLOCK_SINK_SLEW)]} {
  array set leaf_master {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $::env(CLOCK_SINK_SLEW)} {
      continue
    }
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[$iterm isOutputSignal] && [regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} flavour]} {
        set leaf_master([$driver getName]) $flavour
      }
    }
  }
  foreach name [lsort [array names leaf_master]] {
    replace_cell [get_cells $name] $leaf_master($name)
  }
  puts "eco: [array size leaf_master] clock buffers over $::env(CLOCK_SINK_SLEW) ps of sink slew take SLVT cells"
}

# ===========================================================================
# Repair on extracted wires
# ===========================================================================

# Each round repairs slew, setup and hold on extracted wires, routes the
# changed nets again and keeps the round only if it gained. Slew keeps a
# margin, because sign-off reads the limit on its own extraction. The
# router's own command for these rounds is called by a tool hook.
if {![llength [info procs hook_routed_repair]]} {
  error "eco: this router has no hook for repair on the routed database"
}
unset_dont_use $::env(HOLD_CELLS)
hook_routed_repair
set_dont_use $::env(HOLD_CELLS)

check_antennas -report_file $reports/eco_antenna.rpt
save_stage eco

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators
