# ---------------------------------------------------------------------------
# ir_estimate.tcl
# Static drop of the floorplanned grid at estimated power
# ---------------------------------------------------------------------------

source flow/common.tcl

read_views typical
read_db $results/pdn.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The kit gives M8 and M9 no resistance, which stops the analysis
if {[info exists ::env(PDN_UPPER_RESISTANCE)]} {
  foreach layer {M8 M9} resistance $::env(PDN_UPPER_RESISTANCE) {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

# ===========================================================================
# Estimated power
# ===========================================================================

# The cells are not placed yet. Their power, the estimated density over the
# core less the macros, is spread over the tap cells, which stand every
# 25 um in every row. The end caps draw nothing, since all of them stand at
# the rails' ends. SRAMs and lanes draw their own figures at their pins.
set core       [$block getCoreArea]
set core_area  [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set macro_area 0.0
set taps       {}
set macro_power 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[dict exists $::env(MACRO_POWER) $name]} {
      set power [dict get $::env(MACRO_POWER) $name]
      set_pdnsim_inst_power -inst [$inst getName] -power $power
      set macro_power [expr {$macro_power + $power}]
    }
  } elseif {[string match $::env(TAP_CELL_NAME) $name] && ![string match PHY_EDGE* [$inst getName]]} {
    lappend taps $inst
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power 0
  }
}

set cell_power [expr {$::env(POWER_DENSITY) * 1e-6 * ($core_area - $macro_area)}]
foreach tap $taps {
  set_pdnsim_inst_power -inst [$tap getName] -power [expr {$cell_power / [llength $taps]}]
}
puts [format "ir: cells %.2f mW over %d taps, macros %.2f mW, total %.2f mW" \
  [expr {$cell_power * 1e3}] [llength $taps] [expr {$macro_power * 1e3}] \
  [expr {($cell_power + $macro_power) * 1e3}]]

# ===========================================================================
# Drop of each rail
# ===========================================================================

foreach net $::env(IR_NETS) {
  if {[[$block findNet $net] getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net $net -voltage $::env(SUPPLY_VOLTS)
  }
  analyze_power_grid -net $net -vsrc $results/feeds.$net.vsrc \
    -voltage_file $reports/ir_$net.csv
}
