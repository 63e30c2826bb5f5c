# ---------------------------------------------------------------------------
# hold_stage.tcl
# Hold slack by endpoint as a stage reads it
# ---------------------------------------------------------------------------

source flow/common.tcl

set corners $::env(STUDY_CORNERS)
read_views $corners
read_db $::env(STUDY_DB)

set out    $::env(STUDY_OUT)
set limit  $::env(STUDY_SLACK_LIMIT)
set sdc    $::env(MODE_SDC)
set reader $::env(STUDY_READING)

# Worst hold path of every endpoint under the limit, in picoseconds, for
# each corner of the session
proc write_ends {state} {
  global corners out limit
  set table [open $out.$state.tsv w]
  puts $table "corner\tendpoint\tstartpoint\thold_ps"
  foreach corner $corners {
    set options [list -path_delay min -slack_max $limit -group_path_count 10000000 -endpoint_path_count 1]
    if {[llength $corners] > 1} {
      lappend options -corner $corner
    }
    set count 0
    foreach path [find_timing_paths {*}$options] {
      puts $table [format "%s\t%s\t%s\t%.3f" $corner [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]] [get_property $path slack]]
      incr count
    }
    puts "hold_stage: $state $corner $count ends under $limit ps"
  }
  close $table
}

# The SDC read once more on the parasitics in the timer, as the second read
# of read_timing_with_tree does
proc read_sdc_again {} {
  global sdc
  read_sdc $sdc
  if {[info exists ::env(FLOW_FREE_PORTS)]} {
    unset_case_analysis [get_ports $::env(FLOW_FREE_PORTS)]
  }
  run_hook timing
  set_propagated_clock [all_clocks]
}

set rc_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef     $out.repair.spef

switch $reader {
  placement {
    read_timing_with_tree $sdc {estimate_parasitics -placement}
    write_ends placement
  }

  global {
    # As flow/global_route.tcl: the SDC on the placement estimate, then the
    # global routes. The saved database keeps no routes, so they are made
    # again here on its netlist, with no guide or report written.
    read_timing_with_tree $sdc {estimate_parasitics -placement}
    if {[catch {estimate_parasitics -global_routing} message]} {
      puts "hold_stage: no global routes in the database ($message), routing again"
      foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
      }
      global_route -allow_congestion
      estimate_parasitics -global_routing
    } else {
      puts "hold_stage: global routes read from the database"
    }
    write_ends global
  }

  routed {
    # The repair's session as it stands: extraction, the SDC with no wires in
    # the timer, then the extraction read back
    read_timing_with_tree $sdc [list extract_parasitics -ext_model_file $rc_rules]
    write_spef $spef
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
    write_ends repair_now

    # The same extraction with the SDC read on it
    read_sdc_again
    write_ends repair_sdc_on_wires
  }

  final {
    read_timing_with_tree $sdc [list read_spef $::env(STUDY_SPEF)]
    write_ends final_[join $corners _]
  }

  default {
    error "hold_stage: unknown reading $reader"
  }
}

puts "hold_stage: done"
