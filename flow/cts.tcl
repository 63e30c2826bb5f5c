# ---------------------------------------------------------------------------
# cts.tcl
# Clock tree, then setup and hold repair
# ---------------------------------------------------------------------------

source flow/common.tcl

read_views {slow fast}
read_db $results/place.odb
read_timing $::env(SDC_FILE)

set block [ord::get_db_block]

# ===========================================================================
# SRAM clock pins
# ===========================================================================

# The tree builder puts SRAMs on a tree of their own, which clocks them well
# ahead of their registers. Their clock pins are taken off the clock net
# here and hung on the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match $::env(SRAM_MASTERS) [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  lappend sram_clocks $iterm
  $iterm disconnect
}

# ===========================================================================
# Tree
# ===========================================================================

set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

clock_tree_synthesis \
  -root_buf        $::env(CTS_ROOT_BUFFER) \
  -buf_list        $::env(CTS_BUFFERS) \
  -max_skew        $::env(CTS_MAX_SKEW) \
  -apply_ndr       root_only

# Each SRAM clock pin joins the leaf net whose driver stands nearest to it
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set flops 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] getType] eq "CORE" && [$iterm isClocked]} {
      incr flops
    }
  }
  if {$flops > 0 && $driver ne ""} {
    lappend leaves [list $net {*}[$driver getLocation]]
  }
}

foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "cts: [[$iterm getInst] getName] clocked from [$best getName]"
}

detailed_placement

# ===========================================================================
# Repair after the tree
# ===========================================================================

read_timing_with_tree $::env(SDC_FILE) {estimate_parasitics -placement}
set_opt_config -keep_sizing_vt 1

repair_design -case_ports
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_vt_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

save_stage cts

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
