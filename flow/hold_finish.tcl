# ---------------------------------------------------------------------------
# hold_finish.tcl
# Vt recovery and hold repair on the final parasitics
# ---------------------------------------------------------------------------

source flow/common.tcl

read_views {slow fast}
read_db $results/eco.odb

# The router's own extraction spreads the resistance of some long clock
# nets differently from the final extractor, which sign-off's timing
# follows to within 0.2 ps. On the top's east strip it read a trunk's
# Elmore delay 10.7 ps short, so the routed repair of run r74 left lane
# outputs into skid_data at -0.8 ps of hold. Ends under HOLD_MARGIN_FINAL
# on the final extractor's parasitics are repaired here, and only their
# nets are routed again.
set finish_def  $results/hold_finish.def
set finish_spef $results/hold_finish.spef
write_def $finish_def
exec env EXTRACT_DEF=$finish_def EXTRACT_SPEF=$finish_spef {*}$::env(EXTRACT_COMMAND) flow/extract.tcl \
  > $results/logs/hold_finish_extract.log 2>@1
read_timing_with_tree $::env(SDC_FILE) [list foreach corner {slow fast} "read_spef -corner \$corner $finish_spef"]

report_worst_slack -min

# ===========================================================================
# Repair
# ===========================================================================

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Cells in place stay where they are, so that only new and resized cells
# move
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental

# SLVT cells with over RECOVER_SETUP_MARGIN of setup slack at every pin
# take their RVT twins, which share the footprint and the pins. The hold
# buffers that went were RVT cells, so the level's SLVT share would rise at
# the same SLVT count. A twin on a path that falls under HOLD_SETUP_GUARD
# goes back.
set twins {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_R} twin]} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst isDoNotTouch]} {
    continue
  }
  set least 1e30
  if {[on_clock_net $inst]} {
    set least -1
  }
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $least} {
      set least $slack
    }
  }
  if {$least > $::env(RECOVER_SETUP_MARGIN)} {
    dict set twins [get_full_name $cell] [list $cell $master $twin]
  }
}
dict for {name entry} $twins {
  replace_cell [lindex $entry 0] [lindex $entry 2]
}
for {set pass 1} {$pass <= 20} {incr pass} {
  set back {}
  foreach path [find_timing_paths -path_delay max -slack_max $::env(HOLD_SETUP_GUARD) \
                  -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set name [get_full_name [get_property [get_property $point pin] instance]]
      if {[dict exists $twins $name]} {
        dict set back $name 1
      }
    }
  }
  if {![dict size $back]} {
    break
  }
  foreach name [dict keys $back] {
    set entry [dict get $twins $name]
    replace_cell [lindex $entry 0] [lindex $entry 1]
    dict unset twins $name
  }
}
puts "hold_finish: [dict size $twins] SLVT cells on their RVT twins"

# The data cells of the paths under a setup margin take their SLVT twins,
# which keep the footprint and the wires, until none is left to take.
proc faster_paths {margin args} {
  set faster 0
  for {set pass 1} {$pass <= 10} {incr pass} {
    set cells {}
    foreach path [find_timing_paths {*}$args -path_delay max -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set cell [get_property [get_property $point pin] instance]
        if {$cell ne ""} {
          dict set cells [get_full_name $cell] $cell
        }
      }
    }
    set count 0
    dict for {name cell} $cells {
      if {![regsub {_ASAP7_75t_[RL]$} [get_property $cell ref_name] {_ASAP7_75t_SL} twin]} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst isDoNotTouch] || [on_clock_net $inst]} {
        continue
      }
      replace_cell $cell $twin
      incr count
    }
    incr faster $count
    if {!$count} {
      break
    }
  }
  return $faster
}

# The routed repair times the router's own extraction. In run r86 it ended
# at +1.8 ps, while the final extractor and sign-off read -3.3 ps from
# post_gain across the die into the east strip's queue, and the resizer
# gained nothing there even at 365 buffers. A level that sets
# FINISH_SETUP_MARGIN speeds up every path under it.
if {[info exists ::env(FINISH_SETUP_MARGIN)]} {
  puts "hold_finish: [faster_paths $::env(FINISH_SETUP_MARGIN)] cells on their SLVT twins for setup"
  report_worst_slack -max
}

# Paths from the registers that RESET_SETUP_FROM names are held at
# RESET_SETUP_MARGIN, so that they never stand among the worst ends.
if {[info exists ::env(RESET_SETUP_FROM)]} {
  set from [get_cells $::env(RESET_SETUP_FROM)]
  puts "hold_finish: [faster_paths $::env(RESET_SETUP_MARGIN) -from $from] cells on their SLVT twins for the reset"
  report_worst_slack -max
}

# Paths into the inputs of the blocks that LANE_INPUT_SETUP_TO names are
# held at LANE_INPUT_SETUP_MARGIN, since flat timing reads some of them
# later than the blocks' timing views do.
if {[info exists ::env(LANE_INPUT_SETUP_TO)]} {
  set inputs [get_pins -of_objects [get_cells $::env(LANE_INPUT_SETUP_TO)] -filter "direction==input"]
  puts "hold_finish: [faster_paths $::env(LANE_INPUT_SETUP_MARGIN) -to $inputs] cells on their SLVT twins for the lane inputs"
  report_worst_slack -max
}

unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_FINAL) -setup_margin $::env(HOLD_SETUP_GUARD) \
  {*}[run_hook hold_options]
set_dont_use $::env(HOLD_CELLS)
report_worst_slack -max
report_worst_slack -min
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of new or resized cells are routed again. A twin of another Vt
# keeps the footprint and its wires.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $masters $name] && [regsub {_ASAP7_75t_\w+$} [dict get $masters $name] {}] eq [regsub {_ASAP7_75t_\w+$} $master {}]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold_finish: [dict size $changed] nets routed again"

global_route -end_incremental
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $reports/hold_finish_drc.rpt \
  -droute_end_iter      $::env(DROUTE_ITERATIONS)
filler_placement -prefix FINISH_FILL_ $::env(FILL_CELLS)
global_connect

check_antennas -report_file $reports/hold_finish_antenna.rpt
save_stage eco
