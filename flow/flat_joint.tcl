# ---------------------------------------------------------------------------
# flat_joint.tcl
# Joint-input delay of one lane path, flat or alone
# ---------------------------------------------------------------------------

# Generates $STUDY_DIR/$STUDY_SCOPE.stages.tsv, .sides.tsv and .cases.tsv,
# run by scripts/flat_joint_study.sh

set study_scope $::env(STUDY_SCOPE)
set study $::env(STUDY_DIR)

# ===========================================================================
# Session
# ===========================================================================

# The flat session is the flat check's own, reports included. The lane alone
# is built the same way, from Liberty, its routed netlist and its SPEF.
if {$study_scope eq "flat"} {
  source flow/flat_timing.tcl
  set prefix u_lane0/
} else {
  source flow/common.tcl
  foreach lib [corner_libs $::env(CORNER)] {
    read_liberty $lib
  }
  read_verilog $::env(BLOCK_NETLIST)
  link_design cpr_lane
  read_spef $::env(BLOCK_SPEF)
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  run_hook timing
  run_hook inputs_alone
  set prefix ""
}

set from  $::env(STUDY_FROM)
set to    $::env(STUDY_TO)
set first _069992_

proc lane_ends {prefix} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    if {[string match $prefix* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc worst {ends} {
  format %.1f [get_property [lindex [find_timing_paths -path_delay max -to $ends \
    -group_path_count 1 -sort_by_slack] 0] slack]
}

# ===========================================================================
# Path by stage
# ===========================================================================

# The joint reading picks the path; the reading of each input alone is held
# to the same pins.
proc path_pins {prefix} {
  set path [lindex [find_timing_paths -path_delay max -through [get_pins $prefix$::from] \
    -to [get_pins $prefix$::to] -group_path_count 1] 0]
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_property $point pin]
  }
  return $pins
}

proc arrivals {pins} {
  set through {}
  foreach pin [lrange $pins 1 end-1] {
    lappend through -through $pin
  }
  set path [lindex [find_timing_paths -path_delay max -through [lindex $pins 0] {*}$through \
    -to [lindex $pins end] -group_path_count 1] 0]
  set times [dict create]
  foreach point [get_property $path points] {
    dict set times [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  return [list [get_property $path slack] $times]
}

proc launch {pin} {
  set path [lindex [find_timing_paths -path_delay max -through $pin -group_path_count 1] 0]
  get_full_name [get_property $path startpoint]
}

proc write_stages {tag prefix} {
  run_hook inputs_joint
  set pins [path_pins $prefix]
  lassign [arrivals $pins] joint_slack joint
  run_hook inputs_alone
  lassign [arrivals $pins] alone_slack alone
  run_hook inputs_joint

  set cut [string length $prefix]
  set stages [open $::study/$tag.stages.tsv w]
  set sides  [open $::study/$tag.sides.tsv w]
  puts $stages "cell\ttype\tinput\tslew_ps\tjoint_ps\talone_ps\tjoint_term_ps"
  puts $sides  "cell\tinput\tearly_ps\tlate_ps\tslew_ps\tlaunch"
  foreach input [lrange $pins 0 end-1] output [lrange $pins 1 end] {
    if {[get_property $output direction] ne "output" || [get_property $output is_port]} {
      continue
    }
    set cell [get_cells -of_objects $output]
    set in   [get_full_name $input]
    set out  [get_full_name $output]
    if {[get_property $cell is_sequential]} {
      continue
    }
    set joint_delay [expr {[dict get $joint $out] - [dict get $joint $in]}]
    set alone_delay [expr {[dict get $alone $out] - [dict get $alone $in]}]
    puts $stages [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" \
      [string range [get_full_name $cell] $cut end] [get_property $cell ref_name] \
      [get_property [get_property $input liberty_port] name] [get_property $input slew_max] \
      $joint_delay $alone_delay [expr {$joint_delay - $alone_delay}]]

    # Side inputs, timed against the late arrival of the path's own input
    set reference [dict get $joint $in]
    foreach side [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_full_name $side] eq $in} {
        continue
      }
      puts $sides [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%s" \
        [string range [get_full_name $cell] $cut end] [get_property [get_property $side liberty_port] name] \
        [expr {[get_property $side arrival_min] - $reference}] \
        [expr {[get_property $side arrival_max] - $reference}] \
        [get_property $side slew_max] [string range [launch $side] $cut end]]
    }
  }
  close $stages
  close $sides
  return [list $joint_slack $alone_slack]
}

# ===========================================================================
# Cases
# ===========================================================================

set cases [open $study/$study_scope.cases.tsv w]
puts $cases "case\tpath_joint_ps\tpath_alone_ps\tfirst_stage_term_ps\tlane_joint_ps\tlane_alone_ps\tlane_joint_end"

# Joint term of the path's first gate, from the difference of its stage delay
proc first_term {prefix} {
  set pins [path_pins $prefix]
  run_hook inputs_joint
  lassign [arrivals $pins] - joint
  run_hook inputs_alone
  lassign [arrivals $pins] - alone
  run_hook inputs_joint
  set names [lmap pin $pins {get_full_name $pin}]
  set out [lindex [lsearch -inline -all $names $prefix$::first/*] end]
  set in  [lindex $names [expr {[lsearch $names $out] - 1}]]
  format %.1f [expr {[dict get $joint $out] - [dict get $joint $in] - [dict get $alone $out] + [dict get $alone $in]}]
}

proc path_slack {prefix} {
  get_property [lindex [find_timing_paths -path_delay max -through [get_pins $prefix$::from] \
    -to [get_pins $prefix$::to]] 0] slack
}

# The lane's worst end counts register to register paths only, since the
# lane alone times its ports from input delays
proc case_row {name prefix} {
  set ends   [lane_ends $prefix]
  set starts {}
  foreach pin [all_registers -clock_pins] {
    if {[string match $prefix* [get_full_name $pin]]} {
      lappend starts $pin
    }
  }
  run_hook inputs_joint
  set joint_path [path_slack $prefix]
  set path [lindex [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 1 -sort_by_slack] 0]
  set lane_joint [get_property $path slack]
  set lane_end   [string range [get_full_name [get_property $path endpoint]] [string length $prefix] end]
  run_hook inputs_alone
  set alone_path [path_slack $prefix]
  set lane_alone [get_property [lindex [find_timing_paths -path_delay max -from $starts -to $ends \
    -group_path_count 1 -sort_by_slack] 0] slack]
  run_hook inputs_joint
  puts $::cases [format "%s\t%.1f\t%.1f\t%s\t%.1f\t%.1f\t%s" $name $joint_path $alone_path \
    [first_term $prefix] $lane_joint $lane_alone $lane_end]
}

# Startpoints that reach the D pin of the path's launching register
proc sources {prefix} {
  set d [get_pins [get_full_name [get_cells -of_objects [get_pins $prefix$::from]]]/D]
  set names {}
  foreach path [find_timing_paths -path_delay max -to $d -group_path_count 100 -endpoint_path_count 100 \
                  -unique_paths_to_endpoint] {
    lappend names [string range [get_full_name [get_property $path startpoint]] [string length $prefix] end]
  }
  join [lsort -unique $names] " "
}

set root clkbuf_0_clk/A

if {$study_scope eq "flat"} {
  set pin [get_pins u_lane0/$root]
  puts $cases [format "clock window at the lane's root buffer\t%.2f\t%.2f" \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  write_stages flat u_lane0/
  foreach lane $lanes {
    case_row "$lane, lane_index tied at the top" $lane/
  }

  # Lane 0's lane_index taken off its tie cells, so that it carries no constant
  foreach bit {0 1} {
    set pin [get_pins u_lane0/lane_index\[$bit\]]
    disconnect_pin [get_nets -of_objects $pin] $pin
  }
  write_stages flat_cut u_lane0/
  case_row "u_lane0, lane_index cut from its tie cells" u_lane0/

  # Lane 1's st_gain taken off the top's broadcast registers, one bit at a
  # time on the lane's worst joint path, then all together
  set ring_from {u_lane1/u_ring.gain_square[3]$_DFF_P_/QN}
  set ring_to   {u_lane1/u_ring.inner_limit[18]$_DFF_P_/D}
  foreach pin [get_pins u_lane1/st_gain*] {
    set net [get_nets -of_objects $pin]
    disconnect_pin $net $pin
    set path [lindex [find_timing_paths -path_delay max -through [get_pins $ring_from] \
      -to [get_pins $ring_to]] 0]
    puts $cases [format "u_lane1, %s cut alone, gain_square\[3\] to inner_limit\[18\]\t%.1f" \
      [string range [get_full_name $pin] 8 end] [get_property $path slack]]
    connect_pin $net $pin
  }
  foreach pin [get_pins u_lane1/st_gain*] {
    disconnect_pin [get_nets -of_objects $pin] $pin
  }
  case_row "u_lane1, st_gain cut from the top" u_lane1/
} else {
  write_stages lane_free ""
  case_row "lane_index free, from its input delay" ""
  puts $cases "sources of the launching register's D, lane_index free\t[sources {}]"

  # The lane's clock given the early and late arrival that the flat top
  # gives its root buffer, which widens every arrival window inside the lane
  # as the top's derated tree does
  set pin   [get_pins $root]
  set early [expr {$::env(STUDY_ROOT_EARLY) - [get_property $pin arrival_min_rise]}]
  set late  [expr {$::env(STUDY_ROOT_LATE) - [get_property $pin arrival_max_rise]}]
  set_clock_latency -source -early $early [get_clocks clk]
  set_clock_latency -source -late  $late  [get_clocks clk]
  puts $cases [format "clock window at the lane's root buffer\t%.2f\t%.2f" \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  case_row "lane_index free, clock window of the flat top" ""
  unset_clock_latency -source [get_clocks clk]

  # Each lane's tie-off at the top, held by case analysis
  foreach value {00 01 10 11} {
    set_case_analysis [string index $value 0] [get_ports {lane_index[1]}]
    set_case_analysis [string index $value 1] [get_ports {lane_index[0]}]
    if {$value eq "00"} {
      write_stages lane_00 ""
    }
    case_row "lane_index held at $value" ""
  }
  unset_case_analysis [get_ports {lane_index[0] lane_index[1]}]

  # Lane 0's lane_select register outputs held by case analysis. The timer's
  # own constants stop at registers, so this shows what the launching
  # register then holds.
  set_case_analysis 0 [get_pins {u_phase.lane_select[0]$_DFF_P_/QN}]
  set_case_analysis 1 [get_pins {u_phase.lane_select[1]$_DFF_P_/QN u_phase.lane_select[2]$_DFF_P_/QN u_phase.lane_select[3]$_DFF_P_/QN}]
  case_row "lane_select outputs held at lane 0's values" ""
  puts $cases "sources of the launching register's D, lane_select held\t[sources {}]"
  unset_case_analysis [get_pins {u_phase.lane_select[*]$_DFF_P_/QN}]

  # Lane 0 again, with the side register's D moved to another bit of
  # st_step, so that it no longer holds the launching register's signal
  set_case_analysis 0 [get_ports {lane_index[0] lane_index[1]}]
  set side_d [get_pins {u_phase.base_step[0][2]$_DFF_P_/D}]
  disconnect_pin [get_nets -of_objects $side_d] $side_d
  connect_pin [get_nets -of_objects [get_pins input6276/Y]] $side_d
  write_stages lane_00_moved ""
  case_row "lane_index held at 00, side register fed from st_step\[0\]" ""
}
close $cases
