# ---------------------------------------------------------------------------
# pdn.tcl
# Power grid of a level, before placement
# ---------------------------------------------------------------------------

source flow/common.tcl

read_views
read_db $results/floorplan.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ===========================================================================
# Supply nets
# ===========================================================================

# Every lane is on VDD while the grid is built. The switched lanes move to
# VDD_SW at the end of this stage.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# ===========================================================================
# Standard-cell grid
# ===========================================================================

if {[info exists ::env(PDN_PIN_LAYER)]} {
  define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
} else {
  define_pdn_grid -name core -voltage_domains CORE
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -nets {VDD VSS} -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -nets {VDD VSS} -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
  -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ===========================================================================
# SRAM grids
# ===========================================================================

# The SRAM supply pins run along M4 across the whole macro, and the M5
# straps of the core grid pass over them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MASTERS) \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid sram -layers {M4 M5}

# ===========================================================================
# Upper grid of the top
# ===========================================================================

# M7 straps land on the lanes' M6 pins and on the top's own M6 straps, and
# M8 and M9 carry the mesh under the bumps. Each lane gets its M7 from a
# grid of its own, which joins them to its pins.
if {[info exists ::env(SWITCHED_BLOCKS)]} {
  foreach layer {M7 M8 M9} {
    add_pdn_stripe -grid core -layer $layer -nets {VDD VSS} \
      -width $::env(PDN_${layer}_WIDTH) -spacing $::env(PDN_${layer}_SPACING) \
      -pitch $::env(PDN_${layer}_PITCH) -offset $::env(PDN_${layer}_OFFSET)
  }
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_M6_M7_CUT_PITCH)
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_M8_M9_CUT_PITCH)

  define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $::env(BLOCK_MASTER) \
    -halo $::env(PDN_LANE_HALO) -grid_over_boundary
  add_pdn_stripe -grid lanes -layer M7 -nets {VDD VSS} \
    -width $::env(PDN_M7_WIDTH) -spacing $::env(PDN_M7_SPACING) \
    -pitch $::env(PDN_LANE_M7_PITCH) -offset $::env(PDN_LANE_M7_OFFSET)
  add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $::env(PDN_M6_M7_CUT_PITCH)
  add_pdn_connect -grid lanes -layers {M7 M8}
}

# ===========================================================================
# Build
# ===========================================================================

# The signal pins on the lane's M6 edge would touch the M6 straps, so an
# obstruction keeps the straps clear of that edge while the grid is built.
set keepouts {}
if {[info exists ::env(PDN_EDGE_KEEPOUT)]} {
  set layer  [$tech findLayer $::env(PDN_PIN_LAYER)]
  set die    [$block getDieArea]
  set margin [expr {round($::env(PDN_EDGE_KEEPOUT) * $dbu)}]
  lappend keepouts [odb::dbObstruction_create $block $layer \
    [expr {[$die xMax] - $margin}] [$die yMin] [$die xMax] [$die yMax]]
}

# The top's grid has no pins of its own, since the bumps feed it. Pins on
# the die edge would also stay on VDD where the switched metal meets it.
if {[info exists ::env(PDN_PIN_LAYER)]} {
  pdngen
} else {
  pdngen -dont_add_pins
}

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# ===========================================================================
# Repeater channels
# ===========================================================================

# A channel of repeater rows lies under an M8 strap of one rail only. The
# grid there ends the other rail's M7 on a sliver of M8 that is cut to the
# rows and joins nothing. The slivers go, and that rail's M7 runs on north
# over the always-on lane to its next M8 strap, with a via of the size
# used between the full straps.
proc strap_box {sbox} {
  list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
}

# Where no M8 strap of a rail reaches into a channel at all, pdngen leaves
# that rail's channel straps without M7. New M7 straps then run from the
# rail's M6 strap in the channel north to its next M8 strap, on the core
# grid's M7 places, and skip any place within a pitch of other M7 metal.
proc bridge_channel {block name swire band_top straps rail_m6 lower_template upper_template} {
  set dbu   [$block getDbUnitsPerMicron]
  set tech  [[$block getDataBase] getTech]
  set layer [$tech findLayer M7]
  set width [expr {round($::env(PDN_M7_WIDTH) * $dbu)}]
  set clear [expr {round(($::env(PDN_M7_WIDTH) + $::env(PDN_M7_SPACING)) * $dbu)}]
  set pitch [expr {round($::env(PDN_M7_PITCH) * $dbu)}]
  set first [expr {round($::env(PDN_M7_OFFSET) * $dbu)}]
  if {$name eq "VSS"} {
    set first [expr {$first + $clear}]
  }

  set target ""
  foreach box $straps {
    if {[lindex $box 1] >= $band_top && ($target eq "" || [lindex $box 1] < [lindex $target 1])} {
      set target $box
    }
  }
  if {$target eq "" || ![llength $rail_m6] || $lower_template eq "" || $upper_template eq ""} {
    error "pdn: $name has no M6 strap, M8 strap or via to bridge the channel below [expr {$band_top / double($dbu)}] um"
  }
  lassign $target strap_left strap_bottom strap_right strap_top

  set others {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
      foreach sbox [$wire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M7"} {
          lappend others [strap_box $sbox]
        }
      }
    }
  }

  set bridged 0
  foreach m6 $rail_m6 {
    lassign $m6 left bottom right top
    set via_y [expr {($bottom + $top) / 2}]
    for {set x [expr {$first + $pitch * int(ceil(($left - $first) / double($pitch)))}]} \
        {$x + $width / 2 <= $right} {incr x $pitch} {
      set free 1
      foreach box $others {
        lassign $box other_left other_bottom other_right other_top
        set center [expr {($other_left + $other_right) / 2}]
        if {abs($center - $x) < $clear && $other_bottom < $strap_top && $other_top > $bottom} {
          set free 0
          break
        }
      }
      if {!$free} continue
      odb::dbSBox_create $swire $layer [expr {$x - $width / 2}] $bottom [expr {$x + $width / 2}] $strap_top STRIPE
      odb::dbSBox_create $swire $lower_template $x $via_y STRIPE
      odb::dbSBox_create $swire $upper_template $x [expr {($strap_bottom + $strap_top) / 2}] STRIPE
      incr bridged
    }
  }
  puts "pdn: $name in the channel below [expr {$band_top / double($dbu)}] um reaches M8 by $bridged new M7 straps"
}

foreach band [repeater_bands] {
  set m8_width [expr {round($::env(PDN_M8_WIDTH) * $dbu)}]
  lassign $band band_bottom band_top
  foreach name {VDD VSS} {
    set net    [$block findNet $name]
    set swires [$net getSWires]
    set swire  [lindex $swires 0]
    set sboxes [concat {*}[lmap wire $swires {$wire getWires}]]
    set straps   {}
    set slivers  {}
    set stubs    {}
    set template ""
    set lower_template ""
    set upper_vias {}
    set rail_m6 {}
    foreach sbox $sboxes {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M6"} {
          set lower_template $via
        }
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M7"} {
          lappend upper_vias [strap_box $sbox]
          set height [expr {[$sbox yMax] - [$sbox yMin]}]
          if {$template eq "" || $height > $template_height} {
            set template $via
            set template_height $height
          }
        }
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer eq "M8"} {
        if {[$sbox yMax] - [$sbox yMin] >= $m8_width} {
          lappend straps [strap_box $sbox]
        } elseif {[$sbox yMin] >= $band_bottom && [$sbox yMax] <= $band_top} {
          lappend slivers $sbox
        }
      } elseif {$layer eq "M7" && [$sbox yMin] >= $band_bottom - $m8_width && [$sbox yMax] <= $band_top} {
        lappend stubs $sbox
      } elseif {$layer eq "M6" && [$sbox yMin] >= $band_bottom && [$sbox yMax] <= $band_top} {
        lappend rail_m6 [strap_box $sbox]
      }
    }
    if {![llength $slivers]} {
      set crossing 0
      foreach box $straps {
        if {[lindex $box 1] < $band_top && [lindex $box 3] > $band_bottom} {
          set crossing 1
        }
      }
      if {!$crossing} {
        bridge_channel $block $name $swire $band_top $straps $rail_m6 $lower_template $template
      }
      continue
    }

    # Vias onto a sliver go with it
    set sliver_boxes [lmap sbox $slivers {strap_box $sbox}]
    foreach sbox $sboxes {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {"M8" ni [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} continue
      foreach box $sliver_boxes {
        lassign $box left bottom right top
        if {[$sbox xCenter] >= $left && [$sbox xCenter] <= $right &&
            [$sbox yCenter] >= $bottom && [$sbox yCenter] <= $top} {
          odb::dbSBox_destroy $sbox
          break
        }
      }
    }
    foreach sbox $slivers {
      odb::dbSBox_destroy $sbox
    }

    # The next full strap of the rail north of the channel
    set target ""
    foreach box $straps {
      lassign $box left bottom right top
      if {$bottom >= $band_top && ($target eq "" || $bottom < [lindex $target 1])} {
        set target $box
      }
    }
    if {$target eq "" || $template eq ""} {
      error "pdn: no $name strap north of the channel at [expr {$band_top / double($dbu)}] um"
    }
    lassign $target strap_left strap_bottom strap_right strap_top
    # A stub that runs into an M7 strap of the lane grid meets the strap's
    # own via there, and a second via would break the V7 spacing.
    set reached 0
    foreach sbox $stubs {
      lassign [strap_box $sbox] left bottom right top
      set tech_layer [$sbox getTechLayer]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $tech_layer $left $bottom $right $strap_top STRIPE
      set via_x [expr {($left + $right) / 2}]
      set via_y [expr {($strap_bottom + $strap_top) / 2}]
      set joined 0
      foreach box $upper_vias {
        lassign $box via_left via_bottom via_right via_top
        if {$via_x >= $via_left && $via_x <= $via_right && $via_y >= $via_bottom && $via_y <= $via_top} {
          set joined 1
        }
      }
      if {!$joined} {
        odb::dbSBox_create $swire $template $via_x $via_y STRIPE
      }
      incr reached
    }
    puts "pdn: $name in the channel at [expr {$band_bottom / double($dbu)}] um reaches M8 by $reached M7 straps"
  }
}

# ===========================================================================
# Switched rail
# ===========================================================================

# The grid is built with every lane on VDD, so that pdngen joins the
# switched lanes' pins too. The M7 to M9 metal over the switched lanes then
# moves to VDD_SW, with a gap to the VDD metal around them.
if {[info exists ::env(SWITCHED_BLOCKS)]} {
  set always_net [$block findNet VDD]
  set switched_net [odb::dbNet_create $block VDD_SW]
  $switched_net setSpecial
  $switched_net setSigType POWER

  set halo_x [expr {round([lindex $::env(PDN_LANE_HALO) 0] * $dbu)}]
  set halo_y [expr {round([lindex $::env(PDN_LANE_HALO) 1] * $dbu)}]
  set half   [expr {round($::env(PDN_RAIL_GAP) * $dbu / 2)}]
  set lanes  {}
  foreach name $::env(SWITCHED_BLOCKS) {
    set inst [$block findInst $name]
    [$inst findITerm VDD] connect $switched_net
    set box [$inst getBBox]
    lappend lanes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  set x0 [tcl::mathfunc::min {*}[lmap lane $lanes {lindex $lane 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap lane $lanes {lindex $lane 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap lane $lanes {lindex $lane 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap lane $lanes {lindex $lane 3}]]

  proc inside {x y box} {
    lassign $box left bottom right top
    expr {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top}
  }
  proc overlaps {box other} {
    lassign $box left bottom right top
    lassign $other other_left other_bottom other_right other_top
    expr {$right > $other_left && $left < $other_right && $top > $other_bottom && $bottom < $other_top}
  }
  proc contains {box other} {
    lassign $box left bottom right top
    lassign $other other_left other_bottom other_right other_top
    expr {$other_left >= $left && $other_right <= $right && $other_bottom >= $bottom && $other_top <= $top}
  }

  # The gap runs along the sides of the area that face VDD metal. A side
  # on the die edge has none.
  set die    [$block getDieArea]
  set outer  [list [expr {$x0 - $half}] [expr {$y0 - $half}] [expr {$x1 + $half}] [expr {$y1 + $half}]]
  set core   [list [expr {$x0 + $half}] [expr {$y0 + $half}] [expr {$x1 - $half}] [expr {$y1 - $half}]]
  foreach index {0 1} edge [list [$die xMin] [$die yMin]] {
    if {[lindex $outer $index] <= $edge} {
      lset outer $index $edge
      lset core $index $edge
    }
  }
  foreach index {2 3} edge [list [$die xMax] [$die yMax]] {
    if {[lindex $outer $index] >= $edge} {
      lset outer $index $edge
      lset core $index $edge
    }
  }

  set always_wire   [odb::dbSWire_create $always_net ROUTED]
  set switched_wire [odb::dbSWire_create $switched_net ROUTED]
  set moved 0
  set removed 0

  foreach swire [$always_net getSWires] {
    if {$swire eq $always_wire} {
      continue
    }
    foreach sbox [$swire getWires] {
      set x [$sbox xCenter]
      set y [$sbox yCenter]
      if {[$sbox isVia]} {
        set via   [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$sbox getTechLayer] getName]
      }
      if {$layer ni {M7 M8 M9}} {
        continue
      }
      set on_lane 0
      foreach lane $lanes {
        if {[inside $x $y $lane]} {
          set on_lane 1
        }
      }
      set in_area [inside $x $y [list $x0 $y0 $x1 $y1]]

      # Vias go with the metal they join. An M8 or M9 via whose pads reach
      # into the gap goes, since its strap is cut there, and so does a via
      # onto M8 off the lanes, whose M7 stays on VDD.
      if {[$sbox isVia]} {
        set via_box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if {$layer eq "M7"} {
          if {!$in_area || !$on_lane} {
            continue
          }
          set target [expr {[inside $x $y $core] ? $switched_wire : ""}]
        } else {
          if {![overlaps $via_box $outer]} {
            continue
          }
          set inner [contains $core $via_box]
          if {$layer eq "M8"} {
            set inner [expr {$inner && $on_lane}]
          }
          set target [expr {$inner ? $switched_wire : ""}]
        }
        if {$target ne ""} {
          lassign [$sbox getViaXY] via_x via_y
          odb::dbSBox_create $target $via $via_x $via_y STRIPE
          incr moved
        } else {
          incr removed
        }
        odb::dbSBox_destroy $sbox
        continue
      }

      # Straps are cut at the gap, the inner part on VDD_SW and the outer
      # parts on VDD. A strap that reaches into the gap keeps only its outer
      # parts, so that no metal of either rail stands in the gap.
      set tech_layer [$sbox getTechLayer]
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      lassign $box left bottom right top
      lassign $outer outer_left outer_bottom outer_right outer_top
      lassign $core core_left core_bottom core_right core_top
      if {$layer eq "M7"} {
        if {!$on_lane} {
          continue
        }
        odb::dbSBox_create $switched_wire $tech_layer $left $bottom $right $top STRIPE
      } elseif {$layer eq "M9"} {
        if {![overlaps $box $outer]} {
          continue
        }
        if {$left >= $core_left && $right <= $core_right} {
          odb::dbSBox_create $switched_wire $tech_layer $left [expr {max($bottom, $core_bottom)}] \
            $right [expr {min($top, $core_top)}] STRIPE
        }
        if {$bottom < $outer_bottom} {
          odb::dbSBox_create $always_wire $tech_layer $left $bottom $right $outer_bottom STRIPE
        }
        if {$top > $outer_top} {
          odb::dbSBox_create $always_wire $tech_layer $left $outer_top $right $top STRIPE
        }
      } else {
        if {![overlaps $box $outer]} {
          continue
        }
        if {$bottom >= $core_bottom && $top <= $core_top} {
          odb::dbSBox_create $switched_wire $tech_layer [expr {max($left, $core_left)}] $bottom \
            [expr {min($right, $core_right)}] $top STRIPE
        }
        if {$left < $outer_left} {
          odb::dbSBox_create $always_wire $tech_layer $left $bottom $outer_left $top STRIPE
        }
        if {$right > $outer_right} {
          odb::dbSBox_create $always_wire $tech_layer $outer_right $bottom $right $top STRIPE
        }
      }
      odb::dbSBox_destroy $sbox
      incr moved
    }
  }
  puts "pdn: $moved shapes moved to VDD_SW, $removed vias removed"
}

# ===========================================================================
# Checks
# ===========================================================================

foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    if {[info exists ::env(PDN_PIN_LAYER)]} {
      check_power_grid -net [$net getName]
    } else {
      check_power_grid -net [$net getName] -dont_require_terminals
    }
  }
}

save_stage pdn

# ===========================================================================
# Feed points
# ===========================================================================

# Bump sites of the top, or the points where the top's M7 straps will meet
# the lane's pins, for the drop estimate and for sign-off's sources
if {[info exists ::env(SWITCHED_BLOCKS)]} {
  exec python3 flow/bumps.py --def $results/pdn.def --level top \
    --lef {*}$::env(MACRO_LEF_FILES) --block $::env(BLOCK_MASTER) --switched {*}$::env(SWITCHED_BLOCKS) \
    --top-layer $::env(BUMP_LAYER) --pitch $::env(BUMP_PITCH) --pad $::env(BUMP_PAD) --volts $::env(SUPPLY_VOLTS) \
    --out $results/feeds >@ stdout 2>@ stderr
} else {
  exec python3 flow/bumps.py --def $results/pdn.def --level lane \
    --top-layer $::env(PDN_PIN_LAYER) --pitch $::env(FEED_PITCH) --feed-offset $::env(FEED_OFFSET) \
    --feed-shift $::env(FEED_SHIFT) --volts $::env(SUPPLY_VOLTS) --out $results/feeds >@ stdout 2>@ stderr
}
