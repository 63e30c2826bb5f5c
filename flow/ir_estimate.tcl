# ---------------------------------------------------------------------------
# ir_estimate.tcl
# Static drop of the floorplanned grid at estimated power
# ---------------------------------------------------------------------------

source flow/common.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $results/pdn.def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ===========================================================================
# Resistances
# ===========================================================================

# The kit states its resistances per micron of a minimum-width wire and per
# cut, in kilohms. The analysis wants ohms per square and per cut. M8 and M9
# have no figure in the kit and take M7's, as sign-off does.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set sheet {}
foreach {line kind name resistance} [regexp -all -inline -line \
    {^set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
  set layer [$tech findLayer $name]
  if {$kind eq "layer"} {
    set ohms [expr {$resistance * 1e3 * [$layer getWidth] / double($dbu)}]
  } else {
    set ohms [expr {$resistance * 1e3}]
  }
  $layer setResistance $ohms
  dict set sheet $name $ohms
}
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance [dict get $sheet M7]
}
[$tech findLayer V9] setResistance [dict get $sheet V8]
puts [format "ir: %.3f ohm per square on M1, %.3f on M7 to M9" [dict get $sheet M1] [dict get $sheet M7]]

# ===========================================================================
# Estimated power
# ===========================================================================

# The cells are not placed yet. Their power, the estimated density over the
# top's own rows less the SRAMs, is spread over the tap cells, which stand
# every 25 um in every row. Rows in the repeater channels hold almost no
# cells and draw nothing, nor do the end caps. SRAMs and lanes draw their
# own figures at their pins.
set bands [repeater_bands]
proc in_band {object bands} {
  set box [$object getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach band $bands {
    lassign $band bottom top
    if {$y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

set rows_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_band $row $bands]} {
    continue
  }
  set rows_area [expr {$rows_area + ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
}

set powers      {}
set taps        {}
set macro_power 0.0
set sram_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    if {![info exists ::env(BLOCK_MASTER)] || $name ne $::env(BLOCK_MASTER)} {
      set sram_area [expr {$sram_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    if {[dict exists $::env(MACRO_POWER) $name]} {
      set power [dict get $::env(MACRO_POWER) $name]
      lappend powers $inst $power
      set macro_power [expr {$macro_power + $power}]
    }
  } elseif {[string match $::env(TAP_CELL_NAME) $name] && ![string match PHY_EDGE* [$inst getName]]
            && ![in_band $inst $bands]} {
    lappend taps $inst
  } else {
    lappend powers $inst 0.0
  }
}

set cell_power [expr {$::env(POWER_DENSITY) * 1e-6 * ($rows_area - $sram_area)}]
foreach tap $taps {
  lappend powers $tap [expr {$cell_power / [llength $taps]}]
}
foreach {inst power} $powers {
  psm::set_inst_power $inst [sta::cmd_scene] $power
}
puts [format "ir: cells %.2f mW over %d taps, macros %.2f mW, total %.2f mW" \
  [expr {$cell_power * 1e3}] [llength $taps] [expr {$macro_power * 1e3}] \
  [expr {($cell_power + $macro_power) * 1e3}]]

# ===========================================================================
# Drop of each rail
# ===========================================================================

# Each feed point becomes a pin of its net on the feed layer, the size of
# the strap under it, and the net is fed at those pins alone.
if {[info exists ::env(BUMP_LAYER)]} {
  set feed_layer [$tech findLayer $::env(BUMP_LAYER)]
} else {
  set feed_layer [$tech findLayer $::env(PDN_PIN_LAYER)]
}
foreach net $::env(IR_NETS) {
  set supply [$block findNet $net]
  if {[$supply getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net $net -voltage $::env(SUPPLY_VOLTS)
  } else {
    set_pdnsim_net_voltage -net $net -voltage 0
  }
}

foreach net $::env(IR_NETS) {
  set supply [$block findNet $net]
  foreach port [$supply getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set port [odb::dbBTerm_create $supply ir_feed_$net]
  set pin  [odb::dbBPin_create $port]
  set feeds [open $results/feeds.$net.vsrc]
  set count 0
  while {[gets $feeds line] >= 0} {
    lassign [split [string map {" " ""} $line] ,] x y size
    set half [expr {$size / 2.0}]
    odb::dbBox_create $pin $feed_layer \
      [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
      [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]
    incr count
  }
  close $feeds
  if {!$count} {
    error "ir: no feed points for $net"
  }
  $pin setPlacementStatus FIRM
  analyze_power_grid -net $net -voltage_file $reports/ir_$net.csv \
    -enable_em -em_outfile $reports/ir_$net.current.csv
}
