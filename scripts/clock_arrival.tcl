# ---------------------------------------------------------------------------
# clock_arrival.tcl
# Clock arrival at sample registers on given parasitics
# ---------------------------------------------------------------------------

source flow/common.tcl

read_views {slow fast}
read_db $::env(STUDY_DB)

# STUDY_PARASITICS is a SPEF, "extract" for the repair's own call or
# "estimate" for wires estimated from the placement
set parasitics $::env(STUDY_PARASITICS)
if {$parasitics eq "extract"} {
  set estimate [list extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
} elseif {$parasitics eq "estimate"} {
  set estimate {estimate_parasitics -placement}
} else {
  set estimate [list foreach corner {slow fast} "read_spef -corner \$corner $parasitics"]
}
read_timing_with_tree $::env(SDC_FILE) $estimate

# Mean register arrival of clk and the reference pin of the port budgets,
# as the SDC's second reading found them
set reference [lindex [at_mean_arrival clk] end]
set summary [open $::env(STUDY_TSV).reference w]
foreach corner {slow fast} {
  puts $summary [format "mean_%s\t%.2f" $corner [mean_clock_arrival clk $corner]]
}
puts $summary "reference_pin\t[get_full_name $reference]"

# STUDY_LATE_SPEF is read only after the SDC, so that the port budgets keep
# the reference pin found on the wires above
if {[info exists ::env(STUDY_LATE_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(STUDY_LATE_SPEF)
  }
}

# Arrival of each pin that STUDY_PINS names, late at the slow corner and
# early at the fast one
if {[info exists ::env(STUDY_PINS)]} {
  foreach name $::env(STUDY_PINS) {
    set pin [get_pins $name]
    puts $summary [format "pin\t%s\t%.2f\t%.2f" [get_full_name $pin] [get_property $pin arrival_max_rise] \
      [get_property $pin arrival_min_rise]]
  }
}
close $summary

# ===========================================================================
# Samples
# ===========================================================================

# Every 80th eq_data input register, every 40th other register of the west
# column and every 40th of the east strip, by name
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set west_edge [expr {$::env(STUDY_WEST_WIDTH) * $dbu}]
set east_edge [expr {[[$block getDieArea] xMax] - $::env(STUDY_EAST_WIDTH) * $dbu}]
set input_regs {}
set west_regs  {}
set east_regs  {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
  set name [$inst getName]
  set x [lindex [$inst getLocation] 0]
  if {[string match {u_in_stage.west_data*} $name]} {
    lappend input_regs $name
  } elseif {$x < $west_edge} {
    lappend west_regs $name
  } elseif {$x > $east_edge} {
    lappend east_regs $name
  }
}

proc every {names step} {
  set picked {}
  set index 0
  foreach name [lsort -dictionary $names] {
    if {$index % $step == 0} {
      lappend picked $name
    }
    incr index
  }
  return $picked
}

# ===========================================================================
# Arrivals
# ===========================================================================

set table [open $::env(STUDY_TSV) w]
puts $table "group\tregister\tleaf_net\tleaf_driver\tdriver_arrival_ps\tclock_arrival_ps\twire_ps\tclock_slew_ps\twire_cap_ff"
foreach {group names} [list eq_data [every $input_regs 80] west [every $west_regs 40] east [every $east_regs 40]] {
  foreach name $names {
    set pin    [get_pins $name/CLK]
    set net    [get_nets -of_objects $pin]
    set driver ""
    foreach other [get_pins -of_objects $net] {
      if {[get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    set arrival [get_property $pin arrival_max_rise]
    set driver_arrival [expr {$driver eq "" ? "nan" : [get_property $driver arrival_max_rise]}]
    set wire_cap [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
    puts $table [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.3f" $group $name [get_full_name $net] \
      [expr {$driver eq "" ? "-" : [get_full_name $driver]}] $driver_arrival $arrival \
      [expr {$arrival - $driver_arrival}] [get_property $pin slew_max] $wire_cap]
  }
}
close $table
