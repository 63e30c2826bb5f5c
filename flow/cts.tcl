# ---------------------------------------------------------------------------
# cts.tcl
# Clock tree, then setup and hold repair
# ---------------------------------------------------------------------------

source flow/common.tcl
source flow/scan.tcl
source flow/spares.tcl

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
  lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}

# ===========================================================================
# Tree
# ===========================================================================

# The clock of each spare flip-flop, which the tree must keep
set spare_clocks [spare_flop_clocks]

set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

clock_tree_synthesis \
  -root_buf        $::env(CTS_ROOT_BUFFER) \
  -buf_list        $::env(CTS_BUFFERS) \
  -max_skew        $::env(CTS_MAX_SKEW) \
  -apply_ndr       root_only

# The net at the top of a leaf's tree, through buffers and inverters
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return [$net getName]
    }
    set net [lindex $inputs 0]
  }
  return [$net getName]
}

# Each SRAM clock pin joins the nearest leaf of its own clock's tree. With
# any leaf allowed, the history SRAMs took a leaf of ring_clk, which stood
# nearer (run r51, caught by equivalence).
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
    lappend leaves [list $net [tree_root $net] {*}[$driver getLocation]]
  }
}

foreach sram_clock $sram_clocks {
  lassign $sram_clock iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_root leaf_x leaf_y
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of $root for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts "cts: [[$iterm getInst] getName] clocked from [$best getName] of $root"
}

# Spare flip-flops are kept from the repair that follows, once on a leaf
keep_spare_flops $spare_clocks

detailed_placement

# ===========================================================================
# Repair after the tree
# ===========================================================================

read_timing_with_tree $::env(SDC_FILE) {estimate_parasitics -placement}
set_opt_config -keep_sizing_vt 1

repair_design -case_ports
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_vt_swap
# Delay cells serve hold repair alone
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_CTS) {*}[run_hook hold_options]
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement

save_stage cts

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
