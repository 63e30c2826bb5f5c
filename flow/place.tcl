# ---------------------------------------------------------------------------
# place.tcl
# Timing-driven placement with scan stitched by location
# ---------------------------------------------------------------------------

source flow/common.tcl
source flow/scan.tcl

read_views
read_db $results/pdn.odb
read_timing $::env(SDC_FILE)

# Sizing keeps each cell's Vt from the first timed step on, so that the
# SLVT share stays as synthesis left it. The fanout limit gives the reset
# nets a buffer tree.
set_opt_config -keep_sizing_vt 1 -default_max_fanout $::env(MAX_FANOUT)

# ===========================================================================
# Regions
# ===========================================================================

# At the top, the output stage and the data clamps belong to the east
# strip and the rest of the top's logic to the west column. Left free, the
# placer pulled registers that feed both sides across the lanes, and each
# such path then paid for the crossing twice. Registers go by name, and a
# gate goes where most of its loads are. The regions steer the timed global
# placement only, and go before repair adds its buffers.

# Ports and the lanes' pins count by the side of the die that they lie on
proc port_side {bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  if {[$box xMin] > ([$core xMin] + [$core xMax]) / 2} {
    return PORT_EAST
  }
  return PORT_WEST
}

proc pin_side {iterm} {
  lassign [$iterm getAvgXY] found x y
  set core [[ord::get_db_block] getCoreArea]
  if {$found && $x > ([$core xMin] + [$core xMax]) / 2} {
    return PORT_EAST
  }
  return PORT_WEST
}

proc load_insts {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach bterm [$net getBTerms] {
      lappend loads [port_side $bterm]
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {[[[$load getInst] getMaster] isBlock]} {
        lappend loads [pin_side $load]
      } else {
        lappend loads [$load getInst]
      }
    }
  }
  return $loads
}

proc driver_insts {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend drivers [$driver getInst]
      }
    }
  }
  return $drivers
}

set regions {}
set side_of [dict create]
if {[info exists ::env(PLACE_REGIONS)]} {
  set block [ord::get_db_block]
  set lane_boxes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(BLOCK_MASTER)} continue
    $inst getBBox
  }]
  set core  [$block getCoreArea]
  set left  [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box xMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box xMax}]]
  set areas [dict create \
    west [list [$core xMin] [$core yMin] $left [$core yMax]] \
    east [list $right [$core yMin] [$core xMax] [$core yMax]]]

  set rules {}
  foreach {side patterns} $::env(PLACE_REGIONS) {
    foreach pattern $patterns {
      lappend rules $pattern $side
    }
  }
  set free {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set side ""
    set name [$inst getName]
    foreach {pattern rule_side} $rules {
      if {[string match $pattern $name]} {
        set side $rule_side
        break
      }
    }
    if {$side ne ""} {
      dict set side_of $inst $side
    } else {
      lappend free $inst
    }
  }

  # A gate goes to the side that holds most of its loads, once all of them
  # have a side, so that shared logic crosses the lanes at most once
  set pending $free
  for {set sweep 0} {$sweep < 64 && [llength $pending]} {incr sweep} {
    set waiting {}
    foreach inst $pending {
      set east 0
      set west 0
      set known 1
      foreach load [load_insts $inst] {
        if {$load eq "PORT_EAST"} {
          incr east
        } elseif {$load eq "PORT_WEST"} {
          incr west
        } elseif {[dict exists $side_of $load]} {
          if {[dict get $side_of $load] eq "east"} {
            incr east
          } else {
            incr west
          }
        } elseif {[$load isFixed] || [[$load getMaster] isBlock]} {
          incr west
        } else {
          set known 0
          break
        }
      }
      if {!$known} {
        lappend waiting $inst
      } elseif {$east > $west} {
        dict set side_of $inst east
      } else {
        dict set side_of $inst west
      }
    }
    set pending $waiting
  }
  foreach inst $pending {
    dict set side_of $inst west
  }

  set groups [dict create]
  foreach side {west east} {
    set region [odb::dbRegion_create $block $side]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[dict get $areas $side]
    dict set groups $side [odb::dbGroup_create $region $side]
    lappend regions $region
  }
  set counts [dict create west 0 east 0]
  dict for {inst side} $side_of {
    [dict get $groups $side] addInst $inst
    dict incr counts $side
  }
  puts "place: cells by region $counts"
}

# ===========================================================================
# Repeater channels
# ===========================================================================

# The repeater rows in the channels stay empty through global placement,
# for the repeaters and clock buffers of the nets that cross the lanes.
set channel_blockages {}
set block [ord::get_db_block]
foreach band [repeater_bands] {
  lassign $band band_bottom band_top
  set lane_boxes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(BLOCK_MASTER)} continue
    $inst getBBox
  }]
  set left  [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box xMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box xMax}]]
  lappend channel_blockages [odb::dbBlockage_create $block $left $band_bottom $right $band_top]
}

# ===========================================================================
# First placement and scan chains
# ===========================================================================

# A quick placement gives the flops their places, the chains follow them,
# and the timed placement below starts afresh with the chains in. At the
# top each chain takes the flops of one region, as the regions above
# assign them.
global_placement -density $::env(PLACE_DENSITY) -skip_io
stitch_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_STRIPE) $side_of
save_stage place_stitched

# Spare clusters where the first placement put the registers, fixed before
# the timed placement places the function's cells around them
if {[info exists ::env(SPARE_REGIONS)]} {
  source flow/spares.tcl
  create_spares
}

# ===========================================================================
# Timed placement
# ===========================================================================

# With regions the timed placement must leave the netlist alone, since a
# cell that it adds would belong to no region and find no free row.
set keep_netlist {}
if {[llength $regions]} {
  set keep_netlist {-keep_resize_below_overflow 0}
}

global_placement -timing_driven -density $::env(PLACE_DENSITY) {*}$keep_netlist

set side_by_name [dict create]
dict for {inst side} $side_of {
  dict set side_by_name [$inst getName] $side
}

foreach region $regions {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

# Nets that cross the lanes run in the channels between them. They keep to
# the upper horizontal layers, so that the estimates, the repairs and the
# router agree on their wires.
if {[info exists ::env(LONG_NET_SPAN)]} {
  set span [expr {round($::env(LONG_NET_SPAN) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set long_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set xs {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
      }
    }
    foreach bterm [$net getBTerms] {
      lappend xs [[$bterm getBBox] xMin]
    }
    if {[llength $xs] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $span} {
      lappend long_nets [$net getName]
    }
  }
  if {[llength $long_nets]} {
    set_net_routing -layers $::env(LONG_NET_LAYERS) [get_nets $long_nets]
  }
  puts "place: [llength $long_nets] nets across the lanes on $::env(LONG_NET_LAYERS)"

  # A driver with loads on both sides gives the far ones a buffer of their
  # own beside it, so that the near loads do not wait for the crossing.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set split 0
  foreach name $long_nets {
    set net [[ord::get_db_block] findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found driver_x driver_y
        set driver $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
    set near 0
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) > $span / 2} {
        lappend far [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      } else {
        incr near
      }
    }
    if {$near == 0 || [llength $far] == 0} continue
    insert_buffer -buffer_cell $::env(LONG_NET_BUFFER) -load_pins $far \
      -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
      -buffer_name cross_$split -net_name cross_$split
    incr split
  }
  puts "place: $split crossings split from their near loads"
}

# Every switching port gets its own buffer, as sign-off asks
buffer_ports -inputs -outputs

# The nets between the ports and their buffers stay as made here. Repair on
# the routed lane of run r49 put logic straight onto rst_n beside its
# buffer. Clock ports are left to the tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  $net setDoNotTouch 1
}

# ===========================================================================
# Repeaters across the lanes
# ===========================================================================

# A net whose loads all lie across the lanes from its driver gets a chain of
# repeaters along the nearest repeater channel, REPEATER_SPACING apart. The
# nets between repeaters are kept from further repair, which else buffered
# them every 10 to 35 um. The nets from the driver and into the loads stay
# free, so that repair can size and buffer their ends.
if {[info exists ::env(REPEATER_SPACING)]} {
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set span    [expr {round($::env(LONG_NET_SPAN) * $dbu)}]
  set spacing [expr {round($::env(REPEATER_SPACING) * $dbu)}]
  set bands   [repeater_bands]
  set chains  0
  set repeaters 0
  set mixed   0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    set near 0
    set load_x 0.0
    set load_y 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) > $span / 2} {
        lappend far $iterm
        set load_x [expr {$load_x + $x}]
        set load_y [expr {$load_y + $y}]
      } else {
        incr near
      }
    }
    if {![llength $far]} continue
    set load_x [expr {$load_x / [llength $far]}]
    set load_y [expr {$load_y / [llength $far]}]
    if {abs($load_x - $driver_x) <= $span} continue
    if {$near} {
      incr mixed
      continue
    }

    # The channel nearest to the middle of the net
    set middle [expr {($driver_y + $load_y) / 2.0}]
    set channel_y ""
    foreach band $bands {
      set centre [expr {([lindex $band 0] + [lindex $band 1]) / 2.0}]
      if {$channel_y eq "" || abs($centre - $middle) < abs($channel_y - $middle)} {
        set channel_y $centre
      }
    }

    set distance [expr {$load_x - $driver_x}]
    set count    [expr {max(1, round(abs($distance) / $spacing) - 1)}]
    set pins     [lmap iterm $far {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set kept     {}
    for {set step 1} {$step <= $count} {incr step} {
      set x    [expr {($driver_x + $distance * $step / ($count + 1.0)) / $dbu}]
      set name repeat_${chains}_${step}_
      insert_buffer -buffer_cell $::env(LONG_NET_BUFFER) -load_pins $pins \
        -location [list $x [expr {$channel_y / $dbu}]] -buffer_name $name -net_name $name
      if {$step < $count} {
        lappend kept [[lindex $far 0] getNet]
      }
      incr repeaters
    }
    foreach kept_net $kept {
      $kept_net setDoNotTouch 1
    }
    incr chains
  }
  puts "place: $repeaters repeaters on $chains nets across the lanes, $mixed nets with near loads left to repair"
}

# Clamps and the nets from the switched lanes into them stay as built from
# here on. Repair had merged clamps into the gates behind them and put
# always-on buffers on nets that are unknown while their rail is off. The
# port buffers come first, since a kept clamp that drives a port would
# keep it from its buffer.
if {[info exists ::env(KEEP_CELLS)]} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $::env(KEEP_CELLS) {
      if {[string match $pattern [$inst getName]]} {
        $inst setDoNotTouch 1
        set iterm [$inst findITerm $::env(KEEP_CELL_INPUT)]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
        }
        incr kept
        break
      }
    }
  }
  puts "place: $kept clamps and their inputs kept"
}

# Ports held by case analysis get their trees repaired too, because sign-off
# judges their slew in every mode
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_vt_swap
detailed_placement

# Registers of a side that legalization left over a channel, whose rows run
# the width of the die, go back into their side beside the channel. The
# placer puts the output stage's registers that the west column feeds at
# the channels' mouths, and repair buffers there pushed two of them 10 to
# 16 um along a channel row, where their scan chain left its region.
if {[llength $regions]} {
  set block [ord::get_db_block]
  set lane_boxes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(BLOCK_MASTER)} continue
    $inst getBBox
  }]
  set left  [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box xMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box xMax}]]
  set margin [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  set returned 0
  foreach inst [$block getInsts] {
    if {![dict exists $side_by_name [$inst getName]]} continue
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set side [dict get $side_by_name [$inst getName]]
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {$x + $width <= $left || $x >= $right} continue
    if {$side eq "east"} {
      set x [expr {$right + $margin}]
    } else {
      set x [expr {$left - $width - $margin}]
    }
    $inst setLocation $x $y
    incr returned
  }
  if {$returned} {
    detailed_placement
  }
  puts "place: $returned registers returned from the channels to their side"
}
check_placement

save_stage place

report_worst_slack -max
report_tns
report_design_area
