# ---------------------------------------------------------------------------
# hold_need.tcl
# Endpoints under the hold margin on given parasitics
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

# STUDY_LATE_SPEF is read only after the SDC, so that the port budgets keep
# the reference pin found on the wires above
if {[info exists ::env(STUDY_LATE_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(STUDY_LATE_SPEF)
  }
}

# ===========================================================================
# Endpoints under the margin
# ===========================================================================

# Every endpoint under STUDY_HOLD_LIMIT of hold at the fast corner, with its
# setup slack at the slow corner, and the count under STUDY_HOLD_MARGIN
set margin $::env(STUDY_HOLD_MARGIN)
set table [open $::env(STUDY_TSV) w]
puts $table "endpoint\tstart\thold_ps\tsetup_ps"
set count 0
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $::env(STUDY_HOLD_LIMIT) \
                -group_path_count 1000000 -endpoint_path_count 1] {
  set end   [get_property $path endpoint]
  set late  [lindex [find_timing_paths -path_delay max -corner slow -to $end] 0]
  set setup [expr {$late eq "" ? "nan" : [get_property $late slack]}]
  puts $table [format "%s\t%s\t%.2f\t%s" [get_full_name $end] [get_full_name [get_property $path startpoint]] \
    [get_property $path slack] $setup]
  if {[get_property $path slack] < $margin} {
    incr count
  }
}
close $table

# ===========================================================================
# Worst paths
# ===========================================================================

# Worst setup at the slow corner and hold at the fast one, of the whole
# level and of the paths from STUDY_INPUTS
set worst [list \
  setup [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] \
  hold  [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0]]
set inputs [get_ports -quiet $::env(STUDY_INPUTS)]
if {[llength $inputs]} {
  lappend worst \
    input_setup [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -from $inputs] 0] \
    input_hold  [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack -from $inputs] 0]
}

set summary [open $::env(STUDY_TSV).summary w]
puts $summary "under_margin\t$count\t$margin"
foreach {label path} $worst {
  puts $summary [format "%s\t%.2f\t%s" $label [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $summary
