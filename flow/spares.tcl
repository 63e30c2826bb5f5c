# ---------------------------------------------------------------------------
# spares.tcl
# Spare cell clusters for later metal-only changes
# ---------------------------------------------------------------------------

# Sourced by place.tcl after the first placement and the scan chains, so
# that the registers stand where their logic is and the spare flip-flops,
# which have no scan pins, join no chain. Each cluster holds SPARE_CELLS
# in one row, every input on a tie cell of the cluster and every output
# open. Clusters stand where the registers of their region are, found by
# k-means over the registers' places, and are set fixed, so that the timed
# placement places the function's cells around them.
#
# Names: spare_REGION_NN_KIND_I for a cell and spare_REGION_NN_low_I for the
# net of a tie cell, with REGION lane in a lane and west or east at the top.
# A query by the spare_ prefix finds them, and each figure of the flow and
# of the floorplan check counts them apart from the function's cells.
#
# Gates and tie cells are kept from repair here. The flip-flops are kept
# only once the clock tree stands (cts.tcl), since the tree builder moves
# each sink's clock pin to a new leaf and stops on a sink that it may not
# touch.

# ===========================================================================
# Regions and keep-outs
# ===========================================================================

# Boxes {xmin ymin xmax ymax} in database units
proc spare_regions {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  if {![info exists ::env(BLOCK_MASTER)]} {
    return [dict create lane [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
  }
  set lane_boxes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(BLOCK_MASTER)} continue
    $inst getBBox
  }]
  set halo  [expr {round($::env(SPARE_MACRO_HALO) * $dbu)}]
  set band  [expr {round($::env(SPARE_WEST_KEEPOUT) * $dbu)}]
  set left  [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box xMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box xMax}]]
  return [dict create \
    west [list [expr {[$core xMin] + $band}] [$core yMin] [expr {$left - $halo}] [$core yMax]] \
    east [list [expr {$right + $halo}] [$core yMin] [$core xMax] [$core yMax]]]
}

# Every macro with SPARE_MACRO_HALO around it, over the whole height of the
# core in a lane, whose rows over its SRAMs carry no cells
proc spare_keepouts {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set halo  [expr {round($::env(SPARE_MACRO_HALO) * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[info exists ::env(BLOCK_MASTER)] && [[$inst getMaster] getName] eq $::env(BLOCK_MASTER)} {
      continue
    }
    if {[info exists ::env(BLOCK_MASTER)]} {
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } else {
      lappend boxes [list [expr {[$box xMin] - $halo}] [$core yMin] [expr {[$box xMax] + $halo}] [$core yMax]]
    }
  }
  # In the narrow east strip the rows beside each channel's mouth take the
  # registers of the nets that cross the lanes. A cluster there pushed an
  # output stage register 16 um into a channel.
  if {[info exists ::env(SPARE_CHANNEL_MARGIN)]} {
    set margin [expr {round($::env(SPARE_CHANNEL_MARGIN) * $dbu)}]
    set lanes [lsort -integer -index 1 [lmap inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $::env(BLOCK_MASTER)} continue
      set box [$inst getBBox]
      list [$box yMin] [$box yMax] [$box xMax]
    }]]
    foreach south [lrange $lanes 0 end-1] north [lrange $lanes 1 end] {
      lappend boxes [list [lindex $south 2] [expr {[lindex $south 1] - $margin}] \
                          [$core xMax] [expr {[lindex $north 0] + $margin}]]
    }
  }
  return $boxes
}

proc spare_in_box {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# ===========================================================================
# Cluster places
# ===========================================================================

proc spare_is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(SDF|DFF)} [$master getName]]}]
}

# K places over the points {x y clock}: the farthest-first points, then
# Lloyd's steps, so that the places cover every register and crowd where
# the registers crowd. Returns {x y clock} for each place, the clock being
# the one that most of its registers take.
proc spare_places {points count steps} {
  set n [llength $points]
  if {$n == 0} {
    return {}
  }
  set count [expr {min($count, $n)}]

  # The register nearest the middle of the region first
  set mx 0.0
  set my 0.0
  foreach point $points {
    set mx [expr {$mx + [lindex $point 0]}]
    set my [expr {$my + [lindex $point 1]}]
  }
  set mx [expr {$mx / $n}]
  set my [expr {$my / $n}]
  set first 0
  set best ""
  set index 0
  foreach point $points {
    set d [expr {abs([lindex $point 0] - $mx) + abs([lindex $point 1] - $my)}]
    if {$best eq "" || $d < $best} {
      set best $d
      set first $index
    }
    incr index
  }
  set centres [list [lrange [lindex $points $first] 0 1]]
  set nearest [lmap point $points {
    expr {abs([lindex $point 0] - [lindex $centres 0 0]) + abs([lindex $point 1] - [lindex $centres 0 1])}
  }]
  while {[llength $centres] < $count} {
    set far 0
    set far_d -1
    set index 0
    foreach d $nearest {
      if {$d > $far_d} {
        set far_d $d
        set far $index
      }
      incr index
    }
    set centre [lrange [lindex $points $far] 0 1]
    lappend centres $centre
    set index 0
    foreach point $points d $nearest {
      set e [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
      if {$e < $d} {
        lset nearest $index $e
      }
      incr index
    }
  }

  for {set step 0} {$step <= $steps} {incr step} {
    set sums [lrepeat [llength $centres] {0.0 0.0 0}]
    set clocks [dict create]
    foreach point $points {
      lassign $point x y clock
      set best ""
      set k 0
      set best_k 0
      foreach centre $centres {
        set d [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$best eq "" || $d < $best} {
          set best $d
          set best_k $k
        }
        incr k
      }
      lassign [lindex $sums $best_k] sx sy sn
      lset sums $best_k [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$sn + 1}]]
      dict incr clocks "$best_k $clock"
    }
    if {$step == $steps} {
      break
    }
    set k 0
    foreach sum $sums {
      lassign $sum sx sy sn
      if {$sn > 0} {
        lset centres $k [list [expr {$sx / $sn}] [expr {$sy / $sn}]]
      }
      incr k
    }
  }

  # A cluster takes the clock of which it holds the largest share, so that
  # the few ring_clk registers of the ring node get spares of their own
  # beside the many clk registers around them.
  set totals [dict create]
  foreach point $points {
    dict incr totals [lindex $point 2]
  }
  set places {}
  set k 0
  foreach centre $centres {
    set clock ""
    set share 0.0
    dict for {key number} $clocks {
      lassign $key key_k key_clock
      if {$key_k != $k} continue
      set key_share [expr {double($number) / [dict get $totals $key_clock]}]
      if {$key_share > $share || ($key_share == $share && $key_clock < $clock)} {
        set clock $key_clock
        set share $key_share
      }
    }
    lappend places [list [expr {round([lindex $centre 0])}] [expr {round([lindex $centre 1])}] $clock]
    incr k
  }
  return $places
}

# ===========================================================================
# Legal sites
# ===========================================================================

# Spans {x0 x1} of a row taken by fixed cells, macros, hard blockages and
# keep-outs
proc spare_row_taken {row keepouts} {
  set block [ord::get_db_block]
  set box   [$row getBBox]
  set y0    [$box yMin]
  set y1    [$box yMax]
  set taken {}
  foreach inst $::spare_fixed {
    set ibox [$inst getBBox]
    if {[$ibox yMax] <= $y0 || [$ibox yMin] >= $y1} continue
    lappend taken [list [$ibox xMin] [$ibox xMax]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set bbox [$blockage getBBox]
    if {[$bbox yMax] <= $y0 || [$bbox yMin] >= $y1} continue
    lappend taken [list [$bbox xMin] [$bbox xMax]]
  }
  foreach keepout $keepouts {
    lassign $keepout x0 ky0 x1 ky1
    if {$ky1 <= $y0 || $ky0 >= $y1} continue
    lappend taken [list $x0 $x1]
  }
  return [lsort -integer -index 0 $taken]
}

# The free x nearest to want for a run of width in the row, inside the
# region's x range, or "" where none is
proc spare_row_fit {row width want x_min x_max keepouts} {
  set box   [$row getBBox]
  set site  [[$row getSite] getWidth]
  set start [expr {max([$box xMin], $x_min)}]
  set end   [expr {min([$box xMax], $x_max)}]
  set free  {}
  set cursor $start
  foreach span [spare_row_taken $row $keepouts] {
    lassign $span s0 s1
    if {$s1 <= $cursor} continue
    if {$s0 > $cursor} {
      lappend free [list $cursor [expr {min($s0, $end)}]]
    }
    set cursor [expr {max($cursor, $s1)}]
    if {$cursor >= $end} break
  }
  if {$cursor < $end} {
    lappend free [list $cursor $end]
  }
  set origin [$box xMin]
  set best ""
  foreach span $free {
    lassign $span f0 f1
    # onto the row's sites
    set f0 [expr {$origin + (($f0 - $origin + $site - 1) / $site) * $site}]
    set f1 [expr {$origin + (($f1 - $origin) / $site) * $site}]
    if {$f1 - $f0 < $width} continue
    set x [expr {$want - $width / 2}]
    set x [expr {max($f0, min($x, $f1 - $width))}]
    set x [expr {$origin + (($x - $origin) / $site) * $site}]
    if {$x < $f0} {
      set x [expr {$x + $site}]
    }
    if {$best eq "" || abs($x + $width / 2 - $want) < abs($best + $width / 2 - $want)} {
      set best $x
    }
  }
  return $best
}

# ===========================================================================
# Clusters
# ===========================================================================

proc spare_kind {master} {
  if {[regexp {^([A-Z0-9]+?)x(p?[0-9]+)} $master -> kind]} {
    return [string tolower $kind]
  }
  return [string tolower $master]
}

proc create_spares {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set db    [ord::get_db]

  set cells {}
  set width 0
  set inputs 0
  foreach {name count} $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no cell $name"
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list $master [spare_kind $name] $i]
      set width [expr {$width + [$master getWidth]}]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "CLK"} {
          incr inputs
        }
      }
    }
  }
  set tie_master [$db findMaster $::env(SPARE_TIE)]
  set ties [expr {($inputs + $::env(SPARE_TIE_FANOUT) - 1) / $::env(SPARE_TIE_FANOUT)}]
  for {set i 0} {$i < $ties} {incr i} {
    lappend cells [list $tie_master tie $i]
    set width [expr {$width + [$tie_master getWidth]}]
  }

  set ::spare_fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      lappend ::spare_fixed $inst
    }
  }

  set regions  [spare_regions]
  set keepouts [spare_keepouts]
  set rows     [$block getRows]
  set total    0
  set area     0

  foreach {region count} $::env(SPARE_REGIONS) {
    if {![dict exists $regions $region]} {
      error "spares: no region $region in this level"
    }
    set box [dict get $regions $region]
    lassign $box x_min y_min x_max y_max

    # The registers of the region where the first placement put them
    set points {}
    foreach inst [$block getInsts] {
      if {![spare_is_register $inst]} continue
      lassign [$inst getLocation] x y
      if {![spare_in_box $x $y $box]} continue
      set inside 0
      foreach keepout $keepouts {
        if {[spare_in_box $x $y $keepout]} {
          set inside 1
        }
      }
      if {$inside} continue
      set clock [clock_root [$inst findITerm CLK]]
      lappend points [list $x $y $clock]
    }
    if {[llength $points] < $count} {
      error "spares: [llength $points] registers in region $region for $count clusters"
    }

    set places [spare_places $points $count $::env(SPARE_STEPS)]
    set places [lsort -integer -index 0 [lsort -integer -index 1 $places]]

    set number 0
    foreach place $places {
      lassign $place want_x want_y clock
      if {$clock ni $::env(SPARE_CLOCKS)} {
        error "spares: cluster at ($want_x $want_y) of $region takes clock '$clock'"
      }

      # The nearest row with room for the whole cluster
      set best ""
      foreach row $rows {
        set rbox [$row getBBox]
        if {[$rbox yMin] < $y_min || [$rbox yMax] > $y_max} continue
        set x [spare_row_fit $row $width $want_x $x_min $x_max $keepouts]
        if {$x eq ""} continue
        set cost [expr {abs($x + $width / 2 - $want_x) + abs(([$rbox yMin] + [$rbox yMax]) / 2 - $want_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $x]
        }
      }
      if {$best eq ""} {
        error "spares: no room for a cluster near ($want_x $want_y) in $region"
      }
      lassign $best cost row x
      set y      [[$row getBBox] yMin]
      set orient [$row getOrient]
      set prefix [format "spare_%s_%02d" $region $number]

      # Tie nets, each taking SPARE_TIE_FANOUT inputs
      set tie_nets {}
      set placed {}
      foreach cell $cells {
        lassign $cell master kind i
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$i]
        $inst setOrient $orient
        $inst setLocation $x $y
        set x [expr {$x + [$master getWidth]}]
        lappend placed $inst
        lappend ::spare_fixed $inst
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        if {$kind eq "tie"} {
          set net [odb::dbNet_create $block ${prefix}_low_$i]
          [$inst findITerm [spare_output $master]] connect $net
          lappend tie_nets $net
        }
      }
      set clock_net [[$block findBTerm $clock] getNet]
      set input 0
      foreach inst $placed {
        if {[string match *_tie_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getName] eq "CLK"} {
            $iterm connect $clock_net
            continue
          }
          if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
          $iterm connect [lindex $tie_nets [expr {$input / $::env(SPARE_TIE_FANOUT)}]]
          incr input
        }
      }

      # Kept from repair: the gates and ties now, the flip-flops after the
      # tree. Fixed in place for the rest of the flow.
      foreach inst $placed {
        $inst setPlacementStatus FIRM
        if {![string match *_dffhqn_* [$inst getName]]} {
          $inst setDoNotTouch 1
        }
      }
      foreach net $tie_nets {
        $net setDoNotTouch 1
      }
      incr number
      incr total
    }
    puts "spares: $number clusters in $region"
  }

  global_connect
  set cluster_area [expr {double($area) / $dbu / $dbu}]
  puts [format "spares: %d clusters, %d cells each, %.2f um2 in all" $total [llength $cells] $cluster_area]
}

proc spare_output {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      return [$mterm getName]
    }
  }
  error "spares: [$master getName] has no output"
}

# ===========================================================================
# After the tree
# ===========================================================================

# The clock port of each spare flip-flop, read before the tree is built
proc spare_flop_clocks {} {
  set clocks [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_dffhqn_* [$inst getName]]} {
      dict set clocks [$inst getName] [clock_root [$inst findITerm CLK]]
    }
  }
  return $clocks
}

# Once the tree stands, every spare flip-flop must hang on a leaf of the
# tree of the clock that it took before, and is only then kept from repair
proc keep_spare_flops {clocks} {
  set block [ord::get_db_block]
  set wrong {}
  dict for {name port} $clocks {
    set inst   [$block findInst $name]
    set net    [[$inst findITerm CLK] getNet]
    set root   [tree_root $net]
    set driver [net_driver $net]
    set port_net [[[$block findBTerm $port] getNet] getName]
    if {$driver eq "NULL" || $root ne $port_net || [$net getName] eq $port_net} {
      lappend wrong "$name on [$net getName] under $root, not a leaf of $port"
    }
    $inst setDoNotTouch 1
  }
  if {[llength $wrong]} {
    error "spares: [llength $wrong] flip-flops off the leaves of their clocks: [join $wrong {; }]"
  }
  puts "spares: [dict size $clocks] flip-flops on leaves of their clocks, kept from repair"
}
