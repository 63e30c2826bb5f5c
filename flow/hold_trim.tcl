# ---------------------------------------------------------------------------
# hold_trim.tcl
# Surplus hold buffers taken off setup-critical paths, or made faster
# ---------------------------------------------------------------------------

source flow/common.tcl

read_views {slow fast}
read_db $results/eco.odb

# The eq_data input registers need about 75 ps of added delay for hold at
# the fast corner, inside a setup window that holds the top's worst paths,
# so their hold buffers sit on setup-critical paths. Run r76, without this
# stage, met setup by 8.1 ps at eq_data[648], under the 10.2 ps that the
# top keeps. Where a path under HOLD_TRIM_SETUP of setup slack keeps
# HOLD_MARGIN_ROUTED plus HOLD_TRIM_GUARD of hold without one of its hold
# buffers, on the final extractor's parasitics, that buffer is removed and
# its nets are routed again. Where none can go, the buffers take their
# SLVT twins one at a time while hold stays at that bar, which gives back
# about 17 ps of setup for 4 ps of hold. Each step is listed in
# reports/hold_trim.tsv.
set table [open $reports/hold_trim.tsv w]
puts $table "pass\tendpoint\tsetup_ps\thold_ps\tbuffer\tfast_delay_ps\tslow_delay_ps\taction"
set swapped {}
for {set pass 1} {$pass <= $::env(HOLD_TRIM_PASSES)} {incr pass} {
  set trim_def  $results/hold_trim.def
  set trim_spef $results/hold_trim.spef
  write_def $trim_def
  exec env EXTRACT_DEF=$trim_def EXTRACT_SPEF=$trim_spef {*}$::env(EXTRACT_COMMAND) flow/extract.tcl \
    > $results/logs/hold_trim_extract.log 2>@1
  read_timing_with_tree $::env(SDC_FILE) [list foreach corner {slow fast} "read_spef -corner \$corner $trim_spef"]

  set block   [ord::get_db_block]
  set keep    [expr {$::env(HOLD_MARGIN_ROUTED) + $::env(HOLD_TRIM_GUARD)}]
  set removed {}
  set trimmed {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $::env(HOLD_TRIM_SETUP) \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set end   [get_property $path endpoint]
    set setup [get_property $path slack]
    set early [lindex [find_timing_paths -path_delay min -corner fast -to $end] 0]
    if {$early eq ""} continue
    set hold  [get_property $early slack]
    if {$setup eq "" || $hold eq ""} continue

    # Delay of each hold buffer on the early path, and on the late one
    set fast_delay [dict create]
    set last ""
    foreach point [get_property $early points] {
      set pin [get_property $point pin]
      set inst [get_full_name [get_cells -of_objects $pin]]
      set arrival [get_property $point arrival]
      if {$arrival eq ""} continue
      if {$last ne "" && [string match hold* $inst] && [get_property $pin direction] eq "output"} {
        dict set fast_delay $inst [expr {$arrival - $last}]
      }
      set last $arrival
    }
    set slow_delay [dict create]
    set last ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [get_full_name [get_cells -of_objects $pin]]
      set arrival [get_property $point arrival]
      if {$arrival eq ""} continue
      if {$last ne "" && [dict exists $fast_delay $inst] && [get_property $pin direction] eq "output"} {
        dict set slow_delay $inst [expr {$arrival - $last}]
      }
      set last $arrival
    }

    # Largest buffers first, each only where it drives one pin alone, and
    # that pin is the endpoint or another hold buffer of this path, so that
    # no other endpoint loses hold with it
    set end_pin [get_full_name $end]
    foreach {name delay} [lsort -real -decreasing -stride 2 -index 1 $fast_delay] {
      if {$name in $removed || ![dict exists $slow_delay $name]} continue
      if {$hold - $delay < $keep} continue
      set db_inst [$block findInst $name]
      set out_net [[$db_inst findITerm Y] getNet]
      if {[$db_inst isDoNotTouch] || [llength [$out_net getITerms]] != 2 || [llength [$out_net getBTerms]]} continue
      set load_pin ""
      set load_inst ""
      foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]]] {
        if {[get_property $pin direction] eq "input"} {
          set load_pin  [get_full_name $pin]
          set load_inst [get_full_name [get_cells -of_objects $pin]]
        }
      }
      if {$load_pin ne $end_pin && ![dict exists $fast_delay $load_inst]} continue
      set hold [expr {$hold - $delay}]
      lappend removed $name
      lappend trimmed $end
      puts $table [format "%d\t%s\t%.1f\t%.1f\t%s\t%.1f\t%.1f\tremoved" $pass [get_full_name $end] $setup \
        [expr {$hold + $delay}] $name $delay [dict get $slow_delay $name]]
    }
    if {$end in $trimmed} continue

    # A path that keeps all its buffers takes the SLVT twin of each, the
    # slowest first, while its hold stays at the bar, until its setup slack
    # reaches HOLD_TRIM_SETUP. The twins share the footprint and the pins,
    # so nothing is routed again. On an eq_data input path a twin gave
    # about 17 ps of setup for 4 ps of hold.
    foreach {name delay} [lsort -real -decreasing -stride 2 -index 1 $slow_delay] {
      if {$setup >= $::env(HOLD_TRIM_SETUP)} break
      set db_inst [$block findInst $name]
      if {[$db_inst isDoNotTouch]} continue
      set master [[$db_inst getMaster] getName]
      if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin]} continue
      if {![llength [get_lib_cells -quiet */$twin]]} continue
      replace_cell $name $twin
      set new_hold  [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $end] 0] slack]
      set new_setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $end] 0] slack]
      if {$new_hold < $keep} {
        replace_cell $name $master
        continue
      }
      puts $table [format "%d\t%s\t%.1f\t%.1f\t%s\t%.1f\t%.1f\tto %s" $pass [get_full_name $end] $setup $hold \
        $name [dict get $fast_delay $name] $delay $twin]
      lappend swapped $name
      set setup $new_setup
      set hold  $new_hold
    }
  }
  if {![llength $removed]} break

  global_route -start_incremental
  set rerouted {}
  foreach name $removed {
    set db_inst [$block findInst $name]
    set in_net  [[$db_inst findITerm A] getNet]
    set out_net [[$db_inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $db_inst} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    odb::dbInst_destroy $db_inst
    odb::dbNet_destroy $out_net
    dict set rerouted [$in_net getName] $in_net
  }
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  filler_placement -prefix TRIM${pass}_FILL_ $::env(FILL_CELLS)
  global_connect
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -output_drc           $reports/hold_trim_drc.rpt \
    -droute_end_iter      $::env(DROUTE_ITERATIONS)
  puts "hold_trim: pass $pass, [llength $removed] surplus hold buffers removed, [dict size $rerouted] nets routed again"
}
close $table
puts "hold_trim: [llength $swapped] hold buffers on their SLVT twins"

check_antennas -report_file $reports/hold_trim_antenna.rpt
save_stage eco
