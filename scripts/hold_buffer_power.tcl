# ---------------------------------------------------------------------------
# hold_buffer_power.tcl
# Power of listed buffers at the typical corner
# ---------------------------------------------------------------------------

source flow/common.tcl

read_views typical
read_db $::env(STUDY_DB)
read_timing_with_tree $::env(SDC_FILE) [list read_spef $::env(STUDY_SPEF)]

# Default activity, since no workload is read here
set channel [open $::env(STUDY_LIST)]
set names [split [string trim [read $channel]] "\n"]
close $channel

set sums {0.0 0.0 0.0 0.0}
set found 0
foreach name $names {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    error "hold_buffer_power: $name is not in $::env(STUDY_DB)"
  }
  set power [sta::instance_power $cell [sta::cmd_scene]]
  set sums [lmap sum $sums part $power {expr {$sum + $part}}]
  incr found
}
puts [format "buffer_power %d cells: internal %.4f mW, switching %.4f mW, leakage %.6f mW, total %.4f mW" \
  $found {*}[lmap part $sums {expr {$part * 1e3}}]]

report_power
