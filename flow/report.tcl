# ---------------------------------------------------------------------------
# report.tcl
# Timing, area and cell reports of a stage
# ---------------------------------------------------------------------------

source flow/common.tcl

set stage $::env(STAGE)
set mode  $::env(MODE)
set base  $reports/${stage}_${mode}

read_views {slow fast}
read_db $results/$stage.odb

# Wires as the stage knows them: placement, global routes or extraction
switch $stage {
  place   { set estimate {estimate_parasitics -placement} }
  cts     { set estimate {estimate_parasitics -placement} }
  grt     { set estimate {estimate_parasitics -global_routing} }
  default { set estimate {foreach corner {slow fast} { read_spef -corner $corner $results/$stage.spef }} }
}
if {$stage eq "place"} {
  read_timing $::env(MODE_SDC)
  eval $estimate
} else {
  read_timing_with_tree $::env(MODE_SDC) $estimate
}

# ===========================================================================
# Timing
# ===========================================================================

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 > $base.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $base.hold.rpt
report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -format end \
  -digits 1 > $base.ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.electrical.rpt
check_setup -verbose > $base.check_setup.rpt

# Worst paths with their logic depth, counted as the cells between the
# launching and the capturing register or port
set table [open $base.paths.tsv w]
puts $table "slack_ps\tdepth\tstart\tend"
foreach path [find_timing_paths -path_delay max -group_path_count $::env(REPORT_PATHS) \
                -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell ni $cells} {
      lappend cells $cell
    }
  }
  set depth [expr {max(0, [llength $cells] - 2)}]
  puts $table [format "%.1f\t%d\t%s\t%s" [get_property $path slack] $depth $start $end]
}
close $table

# ===========================================================================
# Area and cells
# ===========================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set counts [dict create LVT 0 RVT 0 SLVT 0]
set flops  0
set cells  0
set area   0.0
set fixed  0.0
set blocks 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set size   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    if {[string match fakeram* $name]} {
      set fixed [expr {$fixed + $size}]
    } else {
      set blocks [expr {$blocks + $size}]
    }
    continue
  }
  if {[string match DECAP* $name] || [string match FILLER* $name]} {
    continue
  }
  if {[string match TAPCELL* $name]} {
    set fixed [expr {$fixed + $size}]
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  foreach {suffix vt} {_SL SLVT _L LVT _R RVT} {
    if {[string match *$suffix $name]} {
      dict incr counts $vt
      break
    }
  }
}

# Utilization of the level's own core: cells, taps and SRAMs over the core
# less the hardened blocks placed in it
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu) - $blocks}]

set summary [open $base.summary.tsv w]
puts $summary "stage\t$stage"
puts $summary "mode\t$mode"
puts $summary "wns_ps\t[format %.1f [worst_slack -max]]"
puts $summary "tns_ps\t[format %.1f [total_negative_slack -max]]"
puts $summary "hold_ps\t[format %.1f [worst_slack -min]]"
puts $summary "failing_ends\t[llength [find_timing_paths -path_delay max -slack_max 0 \
  -group_path_count 1000000 -endpoint_path_count 1]]"
puts $summary "cells\t$cells"
puts $summary "flops\t$flops"
foreach vt {LVT RVT SLVT} {
  puts $summary "[string tolower $vt]_pct\t[format %.1f [expr {100.0 * [dict get $counts $vt] / max(1, $cells)}]]"
}
puts $summary "area_um2\t[format %.0f $area]"
puts $summary "utilization_pct\t[format %.1f [expr {100.0 * ($area + $fixed) / $core_area}]]"
close $summary

report_design_area
report_worst_slack -max
report_worst_slack -min
run_hook reports
