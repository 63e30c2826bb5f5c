# ---------------------------------------------------------------------------
# flat_timing.tcl
# Routed top timed with its lanes flattened
# ---------------------------------------------------------------------------

source flow/common.tcl

set started [clock milliseconds]
set corner  $::env(CORNER)
set mode    $::env(MODE)
set lanes   $::env(FLAT_INSTANCES)
set base    $::env(FLAT_DIR)/${mode}_$corner
file mkdir $::env(FLAT_DIR)

# ===========================================================================
# Netlists
# ===========================================================================

# No LEF is read, so the design is linked from Liberty alone. The lane's own
# timing view is left out, and every lane is built from its routed netlist.
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(BLOCK_NETLIST)
link_design $::env(DESIGN_NAME)

foreach lane $lanes {
  if {[get_cells -quiet $lane] eq ""} {
    error "flat_timing: $::env(TOP_NETLIST) has no instance $lane"
  }
}

# ===========================================================================
# Parasitics
# ===========================================================================

# The flow extracts one SPEF a level, so both corners read the same file
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(BLOCK_SPEF)
}

# Drivers without parasitics, by the level that holds them. Outputs that
# drive nothing (the spare CON and SN pins of adders) have no net in the
# SPEF and are not counted.
set scopes [concat top $lanes]
set missing [dict create]
foreach scope $scopes {
  dict set missing $scope 0
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [open $base.unannotated.txt w]
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net]] == 0} {
    continue
  }
  set scope [lindex [split $name /] 0]
  if {$scope ni $lanes} {
    set scope top
  }
  dict incr missing $scope
  puts $unannotated $name
}
close $unannotated

# ===========================================================================
# Constraints
# ===========================================================================

# The port budgets count from the mean clock arrival at the top's own
# registers, as in the top's sign-off, where each lane is a timing view.
# The lanes' registers are hidden while the SDC is read, or the reference
# moves by the difference of the two means.
rename all_registers all_registers_of_design
proc all_registers {args} {
  set pins {}
  foreach pin [all_registers_of_design {*}$args] {
    if {[lindex [split [get_full_name $pin] /] 0] ni $::lanes} {
      lappend pins $pin
    }
  }
  return $pins
}

# Read twice, as in the flow's reports, since the mean arrival exists only
# once clocks propagate
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

rename all_registers {}
rename all_registers_of_design all_registers

# Timing settings as in every other session, and each input of a gate timed
# alone, as sign-off's static timing times it. The router's timer otherwise
# gives inputs that switch together a delay of their own, which on the flat
# top of run r55 added 58 ps to a path of lane 0 and 0.9 ps to the same path
# in the lane alone (runs/flat_timing_r55.rst).
run_hook timing
run_hook inputs_alone

# The lane's delay-line SRAM has a typical view only. Its derate is in the
# lane's constraints, which the top's do not include. An empty list would
# derate every cell, so it is checked first.
set lane_srams [get_lib_cells -quiet */fakeram7_64x*]
if {$lane_srams eq ""} {
  error "flat_timing: no delay-line SRAM among the libraries read"
}
set_timing_derate -early -cell_delay 0.90 $lane_srams
set_timing_derate -late  -cell_delay 1.10 $lane_srams

# ===========================================================================
# Reports
# ===========================================================================

# Worst paths, the corner's own concern first
set sides {max min}
if {$corner eq "fast"} {
  set sides {min max}
}

set report [open $base.rpt w]
puts $report "flat timing of $::env(DESIGN_NAME), mode $mode, corner $corner"
puts $report "lanes [join $lanes {, }] from $::env(BLOCK_NETLIST) and $::env(BLOCK_SPEF)"
close $report
foreach side $sides {
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
    -digits 1 >> $base.rpt
}

proc worst_path {side} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return {- -}
  }
  list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

proc failing_ends {side} {
  llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
}

lassign [worst_path max] setup_start setup_end
lassign [worst_path min] hold_start hold_end

# Worst slack at the registers and SRAMs inside the lanes
set lane_ends {}
foreach pin [all_registers -data_pins] {
  if {[lindex [split [get_full_name $pin] /] 0] in $lanes} {
    lappend lane_ends $pin
  }
}
foreach side {max min} {
  set path [lindex [find_timing_paths -path_delay $side -to $lane_ends -group_path_count 1 -sort_by_slack] 0]
  set lane_slack($side) [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]
}

# The joint reading beside the verdict, where the timer has one
set joint [dict create setup_wns_joint_ps - setup_failing_ends_joint - hold_wns_joint_ps - lane_setup_wns_joint_ps -]
if {[llength [info procs hook_inputs_joint]]} {
  run_hook inputs_joint
  set path [lindex [find_timing_paths -path_delay max -to $lane_ends -group_path_count 1 -sort_by_slack] 0]
  set joint [dict create \
    setup_wns_joint_ps       [format %.1f [worst_slack -max]] \
    setup_failing_ends_joint [failing_ends max] \
    hold_wns_joint_ps        [format %.1f [worst_slack -min]] \
    lane_setup_wns_joint_ps  [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]]
  run_hook inputs_alone
}

set summary [open $base.tsv w]
puts $summary "mode\t$mode"
puts $summary "corner\t$corner"
puts $summary "setup_wns_ps\t[format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps\t[format %.1f [total_negative_slack -max]]"
puts $summary "setup_failing_ends\t[failing_ends max]"
puts $summary "setup_start\t$setup_start"
puts $summary "setup_end\t$setup_end"
puts $summary "hold_wns_ps\t[format %.1f [worst_slack -min]]"
puts $summary "hold_tns_ps\t[format %.1f [total_negative_slack -min]]"
puts $summary "hold_failing_ends\t[failing_ends min]"
puts $summary "hold_start\t$hold_start"
puts $summary "hold_end\t$hold_end"
puts $summary "lane_setup_wns_ps\t$lane_slack(max)"
puts $summary "lane_hold_wns_ps\t$lane_slack(min)"
dict for {key value} $joint {
  puts $summary "$key\t$value"
}
foreach scope $scopes {
  puts $summary "unannotated_$scope\t[dict get $missing $scope]"
}
puts $summary "spef\t$::env(TOP_SPEF) $::env(BLOCK_SPEF)"
puts $summary "seconds\t[expr {([clock milliseconds] - $started) / 1000}]"
close $summary

# A lane or the top with unannotated loads would be timed on wires of no
# length, so the run fails after its reports are written.
set short [dict filter $missing script {scope count} {expr {$count > 0}}]
if {[dict size $short]} {
  error "flat_timing: driven nets without parasitics ($short), listed in $base.unannotated.txt"
}
