# ---------------------------------------------------------------------------
# handoff_sdc.tcl
# Port budgets resolved on the routed level
# ---------------------------------------------------------------------------

source flow/common.tcl

set corner $::env(CORNER)

read_views $corner
read_db $results/final.odb
read_spef $results/final.spef

# ===========================================================================
# Constraints
# ===========================================================================

# The mode's SDC finds the mean clock arrival only with the tree declared.
# A resolved SDC stands alone and is read as it is.
set ::clock_tree_built 1
read_sdc $::env(READ_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(WRITE_SDC)]} {
  write_sdc -no_timestamp -digits 4 $::env(WRITE_SDC)
}

# ===========================================================================
# Port slack
# ===========================================================================

# Worst setup and hold slack through each group of ports, where the budgets
# of the SDC act
proc port_groups {} {
  set groups {}
  foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} {
      continue
    }
    set name [regsub {\[\d+\]$} [get_full_name $port] {}]
    dict lappend groups "$name [get_property $port direction]" $port
  }
  return $groups
}

set table [open $::env(PORT_SLACK) w]
puts $table "port\tdirection\tsetup_ps\thold_ps\tsetup_path"
dict for {key ports} [port_groups] {
  lassign $key name direction
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set row [list $name $direction]
  set start {}
  foreach check {max min} {
    set paths [find_timing_paths $side $ports -path_delay $check -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend row none
      continue
    }
    set path [lindex $paths 0]
    lappend row [format %.3f [get_property $path slack]]
    if {$check eq "max"} {
      set start "[get_full_name [get_property $path startpoint]] > [get_full_name [get_property $path endpoint]]"
    }
  }
  lappend row $start
  puts $table [join $row \t]
}
close $table
