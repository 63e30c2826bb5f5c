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
    -pitch $::env(PDN_M7_PITCH) -offset $::env(PDN_M7_OFFSET)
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
    set upper_vias {}
    foreach sbox $sboxes {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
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
      }
    }
    if {![llength $slivers]} {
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

      # Vias go with the metal they join, and those in the gap go
      if {[$sbox isVia]} {
        if {!$in_area} {
          continue
        }
        set core [inside $x $y [list [expr {$x0 + $half}] [expr {$y0 + $half}] \
                                     [expr {$x1 - $half}] [expr {$y1 - $half}]]]
        if {$layer eq "M9" && $core} {
          set target $switched_wire
        } elseif {$on_lane && $core} {
          set target $switched_wire
        } elseif {$layer eq "M7" && !$on_lane} {
          continue
        } else {
          set target ""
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

      # Straps are cut at the area's edges, the inner part on VDD_SW. A strap
  # whose middle lies in the gap stays on VDD.
      set tech_layer [$sbox getTechLayer]
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      lassign $box left bottom right top
      if {$layer eq "M7"} {
        if {!$on_lane} {
          continue
        }
        odb::dbSBox_create $switched_wire $tech_layer $left $bottom $right $top STRIPE
      } elseif {$layer eq "M9"} {
        if {$x < $x0 + $half || $x > $x1 - $half || $top < $y0 || $bottom > $y1} {
          continue
        }
        odb::dbSBox_create $switched_wire $tech_layer $left [expr {max($bottom, $y0 + $half)}] \
          $right [expr {min($top, $y1 - $half)}] STRIPE
        if {$bottom < $y0 - $half} {
          odb::dbSBox_create $always_wire $tech_layer $left $bottom $right [expr {$y0 - $half}] STRIPE
        }
        if {$top > $y1 + $half} {
          odb::dbSBox_create $always_wire $tech_layer $left [expr {$y1 + $half}] $right $top STRIPE
        }
      } else {
        if {$y < $y0 + $half || $y > $y1 - $half || $right < $x0 || $left > $x1} {
          continue
        }
        odb::dbSBox_create $switched_wire $tech_layer [expr {max($left, $x0 + $half)}] $bottom \
          [expr {min($right, $x1 - $half)}] $top STRIPE
        if {$left < $x0 - $half} {
          odb::dbSBox_create $always_wire $tech_layer $left $bottom [expr {$x0 - $half}] $top STRIPE
        }
        if {$right > $x1 + $half} {
          odb::dbSBox_create $always_wire $tech_layer [expr {$x1 + $half}] $bottom $right $top STRIPE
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
    --top-layer M9 --pitch $::env(BUMP_PITCH) --pad $::env(BUMP_PAD) --volts $::env(SUPPLY_VOLTS) \
    --out $results/feeds >@ stdout 2>@ stderr
} else {
  exec python3 flow/bumps.py --def $results/pdn.def --level lane \
    --top-layer $::env(PDN_PIN_LAYER) --pitch $::env(FEED_PITCH) --feed-offset $::env(FEED_OFFSET) \
    --feed-shift $::env(FEED_SHIFT) --volts $::env(SUPPLY_VOLTS) --out $results/feeds >@ stdout 2>@ stderr
}
