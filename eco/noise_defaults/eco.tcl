# ---------------------------------------------------------------------------
# eco.tcl
# New reset values of the noise settings on the routed top
# ---------------------------------------------------------------------------

source flow/common.tcl
load_settings $::env(ECO_SETTINGS)

read_views {slow fast}
read_db $::env(ECO_START_DB)
read_timing_with_tree $::env(SDC_FILE) \
  [list extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

set block [ord::get_db_block]
set log   [open $reports/eco_changes.tsv w]
puts $log "kind\tname\tmaster\tdetail"

# ===========================================================================
# Changed registers
# ===========================================================================

# Reset values of release 1.2. Each setting has a ring register and a core
# copy, and synthesis named every flop after its reset value (PP0 or PP1).
# The database keeps the netlist's escapes before the bit's brackets.
set reset_values {q_phase 0x38D0 q_drift 0x0001 q_gain 0x0004 r_floor 0x0010 p_init 0x2000}
set reset_sources {
  register u_ring_reset_sync.u_bypass
  copy     u_core_reset_sync.u_bypass
}

array set touched {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_ring\.([a-z_]+?)(_register)?\\?\[(\d+)\\?\]\$_SDFFE_PP([01])P_$} $name -> setting register bit old]} {
    continue
  }
  if {![dict exists $reset_values $setting]} {
    continue
  }
  set new [expr {([dict get $reset_values $setting] >> $bit) & 1}]
  if {$new != $old} {
    set copy [expr {$register eq "" ? "copy" : "register"}]
    lappend changed [list $inst $setting $copy $bit $new]
  }
}
puts "eco: [llength $changed] registers change their reset value"
if {[llength $changed] != $::env(ECO_REGISTERS)} {
  error "eco: expected $::env(ECO_REGISTERS) changed registers, found [llength $changed]"
}

# ===========================================================================
# Free sites
# ===========================================================================

# Every site of the routed top holds a filler, a decap, a tap or a cell.
# A new gate takes the fillers and decaps of the nearest run that fits it,
# on a row of the always-on rail, and the rest of that run is refilled.
set dbu        [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array set free {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DECAP* $master] && ![string match FILLER* $master]} {
    continue
  }
  set supply [[$inst findITerm VDD] getNet]
  if {$supply eq "NULL" || [$supply getName] ne "VDD"} {
    continue
  }
  set box [$inst getBBox]
  lappend free([$box yMin]) [list [$box xMin] [$box xMax] $inst]
}
foreach row [array names free] {
  set free($row) [lsort -integer -index 0 $free($row)]
}

proc free_place {x y width} {
  global free row_height site_width
  set best {}
  foreach row [array names free] {
    set row_cost [expr {abs($row + $row_height / 2 - $y)}]
    if {$row_cost > 12 * $row_height} {
      continue
    }
    set pieces $free($row)
    set count  [llength $pieces]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $pieces $first 0]
      set end   [lindex $pieces $first 1]
      for {set last $first} {$last + 1 < $count && [lindex $pieces [expr {$last + 1}] 0] == $end} {incr last} {
        set end [lindex $pieces [expr {$last + 1}] 1]
      }
      if {$end - $start >= $width} {
        set left [expr {$x - $width / 2}]
        set left [expr {max($start, min($end - $width, $left))}]
        set left [expr {$start + (($left - $start) / $site_width) * $site_width}]
        set cost [expr {$row_cost + abs($left + $width / 2 - $x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $left]
        }
      }
      set first $last
    }
  }
  if {$best eq ""} {
    error "eco: no free run of [expr {$width / $site_width}] sites near $x $y"
  }
  return [lrange $best 1 2]
}

# Takes the sites from left to left + width, and returns the fillers and
# decaps that must go. What is left of their run stays free.
proc take_sites {row left width} {
  global free
  set right  [expr {$left + $width}]
  set kept   {}
  set taken  {}
  foreach piece $free($row) {
    lassign $piece start end inst
    if {$end <= $left || $start >= $right} {
      lappend kept $piece
      continue
    }
    if {$inst ne ""} {
      lappend taken $inst
    }
    if {$start < $left} {
      lappend kept [list $start $left {}]
    }
    if {$end > $right} {
      lappend kept [list $right $end {}]
    }
  }
  set free($row) [lsort -integer -index 0 $kept]
  return $taken
}

proc place_new {name master x y} {
  global block dbu log
  set width [[[$block getDataBase] findMaster $master] getWidth]
  lassign [free_place $x $y $width] row left
  foreach filler [take_sites $row $left $width] {
    puts $log "removed\t[$filler getName]\t[[$filler getMaster] getName]\tsite of $name"
    odb::dbInst_destroy $filler
  }
  place_inst -name $name -cell $master -status PLACED -orientation [row_orientation $row] \
    -location [list [expr {double($left) / $dbu}] [expr {double($row) / $dbu}]]
  puts $log "added\t$name\t$master\tat [expr {double($left) / $dbu}] [expr {double($row) / $dbu}]"
}

proc row_orientation {y} {
  global block
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  error "eco: no row at $y"
}

# Nets whose pins change lose their wires, so the router lays them anew
proc rewire {net} {
  global touched
  set touched([$net getName]) $net
}

# ===========================================================================
# Reset nets
# ===========================================================================

# The synchronous reset of each copy reaches its flops through a tree of
# buffers from the reset synchronizer's bypass select. A new gate takes the
# tree's net whose driver lies nearest.
proc reset_tree {source} {
  global block
  set nets {}
  set queue [list [[[$block findInst $source] findITerm Y] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc nearest_net {nets x y} {
  set best {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] dx dy
      set cost [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net]
      }
    }
  }
  return [lindex $best 1]
}

# ===========================================================================
# Edits
# ===========================================================================

global_route -start_incremental

# A bit that now resets to 1 takes an OR of its D input and the active-high
# reset, and one that now resets to 0 an AND with the active-low reset. The
# flop and its next-state logic stay as they are.
foreach copy {register copy} {
  set tree [reset_tree [dict get $reset_sources $copy]]
  set set_gates {}
  foreach entry $changed {
    lassign $entry flop setting kind bit new
    if {$kind ne $copy} {
      continue
    }
    set flop_name [$flop getName]
    set gate      eco_reset_${setting}_${copy}_$bit
    lassign [$flop getLocation] x y
    set master [expr {$new ? $::env(ECO_SET_GATE) : $::env(ECO_CLEAR_GATE)}]
    place_new $gate $master $x $y
    puts $log "replaced\t$flop_name\t[[$flop getMaster] getName]\tD input through $gate, reset value $new"

    set gate_inst [$block findInst $gate]
    set data_pin  [$flop findITerm D]
    set data_net  [$data_pin getNet]
    set gated_net [odb::dbNet_create $block ${gate}_d]
    $data_pin disconnect
    $data_pin connect $gated_net
    [$gate_inst findITerm Y] connect $gated_net
    [$gate_inst findITerm A] connect $data_net
    rewire $data_net
    rewire $gated_net
    if {$new} {
      lappend set_gates $gate_inst
    } else {
      set reset_net [nearest_net $tree $x $y]
      [$gate_inst findITerm B] connect $reset_net
      rewire $reset_net
    }
  }

  # One inverter gives the active-high reset to the OR gates of a copy
  if {[llength $set_gates]} {
    set sum_x 0
    set sum_y 0
    foreach gate_inst $set_gates {
      lassign [$gate_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $set_gates]}]
    set y [expr {$sum_y / [llength $set_gates]}]
    set inverter eco_reset_${copy}_invert
    place_new $inverter $::env(ECO_INVERTER) $x $y
    set inverter_inst [$block findInst $inverter]
    set reset_net     [nearest_net $tree $x $y]
    set active_net    [odb::dbNet_create $block ${inverter}_y]
    [$inverter_inst findITerm A] connect $reset_net
    [$inverter_inst findITerm Y] connect $active_net
    foreach gate_inst $set_gates {
      [$gate_inst findITerm B] connect $active_net
    }
    rewire $reset_net
    rewire $active_net
  }
}

# ===========================================================================
# Fill and route
# ===========================================================================

filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $reports/eco_placement.rpt

foreach inst [$block getInsts] {
  if {[string match ECO_FILL_* [$inst getName]]} {
    puts $log "added\t[$inst getName]\t[[$inst getMaster] getName]\trefill"
  }
}

foreach name [lsort [array names touched]] {
  set wire [$touched($name) getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $log "rerouted\t$name\t\tpins changed"
}
close $log

global_route -end_incremental -guide_file $results/eco_grt.guide
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $reports/eco_drc.rpt \
  -droute_end_iter      $::env(DROUTE_ITERATIONS)
check_antennas -report_file $reports/eco_antenna.rpt

# ===========================================================================
# Timing of the new cells
# ===========================================================================

# Each new gate lies on a reset path of ten nanoseconds or on the core
# copies' load path, so a miss through one stops the ECO for a look rather
# than a repair.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/eco.spef
read_spef $results/eco.spef
report_worst_slack -max
report_worst_slack -min
set misses 0
foreach inst [$block getInsts] {
  if {![string match eco_reset_* [$inst getName]]} {
    continue
  }
  set output [get_pins [$inst getName]/Y]
  foreach delay {max min} {
    set path [lindex [find_timing_paths -through $output -path_delay $delay -sort_by_slack] 0]
    if {$path eq ""} {
      error "eco: no timed path through [$inst getName]"
    }
    set slack [get_property $path slack]
    puts [format "eco: %-34s %s slack %8.2f" [$inst getName] $delay $slack]
    if {$slack < 0} {
      incr misses
    }
  }
}
if {$misses} {
  error "eco: $misses paths through new cells miss timing"
}

save_stage eco
