# ---------------------------------------------------------------------------
# hold_ends.tcl
# Ends of the hold buffers, one mode and corner
# ---------------------------------------------------------------------------

source flow/common.tcl

read_views $::env(STUDY_CORNER)
read_db $results/$::env(STAGE).odb
read_timing_with_tree $::env(MODE_SDC) [list read_spef $::env(STUDY_SPEF)]

set buffers [get_cells hold*]
if {![llength $buffers]} {
  error "hold_ends: no hold buffers in $results/$::env(STAGE).odb"
}

# ===========================================================================
# Paths through each buffer
# ===========================================================================

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Delay of every hold buffer arc on the path, from input pin to output pin
proc buffer_arcs {path} {
  set arcs {}
  set previous ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[regexp {^(hold\d+)/Y$} $name -> buffer] && $previous ne ""} {
      lappend arcs $buffer [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  return $arcs
}

set buffer_delay [dict create]
set buffer_ends  [dict create]
set end_pins     [dict create]
set best         [dict create]

# Each end keeps the path whose slack, less its hold buffers, is least
proc consider {end path} {
  set arcs  [buffer_arcs $path]
  set sum   0.0
  foreach {buffer delay} $arcs {
    set sum [expr {$sum + $delay}]
  }
  set without [expr {[get_property $path slack] - $sum}]
  if {![dict exists $::best $end] || $without < [lindex [dict get $::best $end] 0]} {
    dict set ::best $end [list $without $sum $path [expr {[llength $arcs] / 2}]]
  }
  return $arcs
}

foreach cell $buffers {
  set name   [get_full_name $cell]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set ends   {}
  set starts {}
  foreach path [find_timing_paths -path_delay min -through $output -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set end [get_full_name $pin]
    dict set end_pins $end $pin
    lappend ends $end
    lappend starts [get_full_name [get_property $path startpoint]]
    foreach {buffer delay} [consider $end $path] {
      if {$buffer eq $name && ![dict exists $buffer_delay $name]} {
        dict set buffer_delay $name $delay
      }
    }
  }
  dict set buffer_ends $name [list $ends $starts]
}

# ===========================================================================
# Worst path of each end
# ===========================================================================

set worst [dict create]
dict for {end pin} $end_pins {
  set slack ""
  foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] {
    consider $end $path
    if {$slack eq "" || [get_property $path slack] < $slack} {
      set slack [get_property $path slack]
    }
  }
  if {$slack eq ""} {
    error "hold_ends: no hold path to $end"
  }
  dict set worst $end $slack
}

# Launch clock of a register start, early; ports and blocks have none here
proc launch_arrival {start} {
  if {[get_property $start is_port]} {
    return nan
  }
  foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
    if {[get_property $pin is_register_clock]} {
      return [get_property $pin arrival_min_rise]
    }
  }
  return nan
}

# ===========================================================================
# Tables
# ===========================================================================

set table [open $::env(STUDY_DIR)/buffers.tsv w]
puts $table "buffer\tmaster\tdelay_ps\tends\tstarts"
foreach cell $buffers {
  set name [get_full_name $cell]
  set delay nan
  if {[dict exists $buffer_delay $name]} {
    set delay [format %.3f [dict get $buffer_delay $name]]
  }
  lassign [dict get $buffer_ends $name] ends starts
  puts $table "$name\t[get_property $cell ref_name]\t$delay\t[join $ends { }]\t[join $starts { }]"
}
close $table

set table [open $::env(STUDY_DIR)/ends.tsv w]
puts $table [join {end start slack_ps without_ps hold_buffers_ps hold_buffers launch_ps arrival_ps capture_ps \
                   crpr_ps uncertainty_ps hold_time_ps} \t]
dict for {end entry} $best {
  lassign $entry without sum path count
  set start    [get_property $path startpoint]
  set capture  [ps [$path target_clk_delay]]
  set crpr     [ps [$path check_crpr]]
  set margin   [ps [$path margin]]
  set required [get_property $path required]
  set launch   [launch_arrival $start]
  if {$launch ne "nan"} {
    set launch [format %.3f $launch]
  }
  puts $table [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%d\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $end [get_full_name $start] \
    [dict get $worst $end] $without $sum $count $launch [get_property $path arrival] $capture \
    $crpr [expr {$required - $capture - $crpr - $margin}] $margin]
}
close $table

puts "hold_ends: [llength $buffers] buffers, [dict size $best] ends"
