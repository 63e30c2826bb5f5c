# ---------------------------------------------------------------------------
# scan.tcl
# Scan flop swap and stitching by location
# ---------------------------------------------------------------------------

# ===========================================================================
# Scan twins
# ===========================================================================

# DFFHQNx1 becomes SDFHx1 of the same Vt, and DFFLQN becomes SDFL. Both keep
# the inverted output, so every chain inverts at each stage.
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> edge drive tail]} {
    return "SDF${edge}x${drive}_$tail"
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The scan twin has more pins, which swapMaster refuses, so the flop is made
# anew under its own name with its nets.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name  [$inst getName]
  set nets  {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set scan [odb::dbInst_create $block $master "${name}__scan"]
  odb::dbInst_destroy $inst
  $scan rename $name
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  return $scan
}

proc swap_scan_flops {enable_port} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set enable [port_net $enable_port]
  set count  0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set scan [replace_master $inst [$db findMaster $twin]]
    [$scan findITerm SE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped to scan flops"
}

# ===========================================================================
# Clock roots
# ===========================================================================

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that feeds it.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst  [$driver getInst]
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        if {[[$candidate getMTerm] getName] in {CLK A}} {
          set input $candidate
          break
        }
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

# A flop whose data comes straight from a port or from a flop on another
# clock may be a synchronizer's first stage, so no chain ends on it. The
# synchronizer wrapper's first stage is also known by name, since a port
# buffer can hide the port.
proc may_end_chain {inst root roots} {
  upvar $roots clock_of
  if {[string match {*.first_stage*} [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[info exists clock_of($driver)] && $clock_of($driver) ne $root} {
      return 0
    }
  }
  return 1
}

# ===========================================================================
# Scan ports
# ===========================================================================

# The driver of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# True for a net held constant by a tie cell, through buffers
proc is_constant {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Scan ports that no block of the level uses yet, lowest bit first. An
# input is free when nothing reads it, an output when a constant drives it.
proc free_scan_ports {bus direction} {
  set block [ord::get_db_block]
  set free {}
  foreach bterm [$block getBTerms] {
    if {![regexp "^${bus}\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> index]} {
      continue
    }
    set net [$bterm getNet]
    if {$direction eq "in"} {
      set used [expr {$net ne "NULL" && [llength [$net getITerms]] > 0}]
    } else {
      set used [expr {$net ne "NULL" && ![is_constant $net]}]
    }
    if {!$used} {
      lappend free [list $index $bterm]
    }
  }
  set ports {}
  foreach item [lsort -integer -index 0 $free] {
    lappend ports [lindex $item 1]
  }
  return $ports
}

# A scan output keeps its port buffer, whose input moves to the chain
proc connect_scan_out {bterm net} {
  set port_net [$bterm getNet]
  if {$port_net ne "NULL"} {
    set driver [net_driver $port_net]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      [[$driver getInst] findITerm A] connect $net
      return
    }
  }
  $bterm connect $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# ===========================================================================
# Stitching
# ===========================================================================

# Chains of each region for one clock root, as a list of region and count.
# Without SCAN_REGION_CHAINS every chain of the root takes its flops from
# anywhere ("").
proc region_chains {root count} {
  if {![info exists ::env(SCAN_REGION_CHAINS)]} {
    return [list "" $count]
  }
  set groups {}
  set total 0
  foreach {region specs} $::env(SCAN_REGION_CHAINS) {
    foreach spec $specs {
      lassign [split $spec :] spec_root number
      if {$spec_root eq $root} {
        lappend groups $region $number
        incr total $number
      }
    }
  }
  if {$total != $count} {
    error "scan: SCAN_REGION_CHAINS gives $root $total chains, SCAN_CHAINS $count"
  }
  return $groups
}

# The x span of the west column or the east strip, from the lanes' outlines
proc region_span {region} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set lane_boxes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(BLOCK_MASTER)} continue
    $inst getBBox
  }]
  switch -- $region {
    west    { return [list [$core xMin] [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box xMin}]]] }
    east    { return [list [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box xMax}]] [$core xMax]] }
    default { error "scan: no span for region '$region'" }
  }
}

proc port_in_span {bterm span} {
  set box [$bterm getBBox]
  lassign $span low high
  return [expr {[$box xMin] >= $low && [$box xMax] <= $high}]
}

# Flops of one clock root and region are ordered along vertical stripes, up
# one stripe and down the next, and the path is cut into chains of equal
# length. Each region's chains take their free scan ports in bit order, and
# those ports must lie on the die edge beside that region.
proc stitch_scan_chains {chains stripe {side_of {}}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set width [expr {int($stripe * $dbu)}]

  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      set clock_of($inst) [clock_root [$inst findITerm CLK]]
    }
  }

  set scan_in  [free_scan_ports $::env(SCAN_IN) in]
  set scan_out [free_scan_ports $::env(SCAN_OUT) out]
  set port 0

  foreach spec $chains {
    lassign [split $spec :] root count
    set groups [region_chains $root $count]
    set placed 0

    foreach {region number} $groups {
      set points {}
      foreach inst [array names clock_of] {
        if {$clock_of($inst) ne $root} {
          continue
        }
        if {$region ne "" && (![dict exists $side_of $inst] || [dict get $side_of $inst] ne $region)} {
          continue
        }
        set box    [$inst getBBox]
        set column [expr {[$box xMin] / $width}]
        set y      [expr {[$box yMin]}]
        if {$column % 2} {
          set y [expr {-$y}]
        }
        lappend points [list $column $y $inst]
      }
      set path {}
      foreach point [lsort -integer -index 0 [lsort -integer -index 1 $points]] {
        lappend path [lindex $point 2]
      }
      if {[llength $path] < $number} {
        error "scan: $root has [llength $path] flops in region '$region' for $number chains"
      }
      incr placed [llength $path]

      set length [expr {double([llength $path]) / $number}]
      for {set chain 0} {$chain < $number} {incr chain} {
        set first [expr {int(round($chain * $length))}]
        set last  [expr {int(round(($chain + 1) * $length)) - 1}]
        set flops [lrange $path $first $last]

        # End on the latest flop that may end a chain
        for {set k [expr {[llength $flops] - 1}]} {$k >= 0} {incr k -1} {
          if {[may_end_chain [lindex $flops $k] $root clock_of]} {
            break
          }
        }
        if {$k < 0} {
          error "scan: chain $chain of $root in region '$region' has no flop that may end it"
        }
        set flops [concat [lreplace $flops $k $k] [list [lindex $flops $k]]]

        if {$port >= [llength $scan_in] || $port >= [llength $scan_out]} {
          error "scan: too few free scan ports for [join $chains]"
        }
        set in_bterm  [lindex $scan_in $port]
        set out_bterm [lindex $scan_out $port]
        incr port
        if {$region ne ""} {
          foreach bterm [list $in_bterm $out_bterm] {
            if {![port_in_span $bterm [region_span $region]]} {
              error "scan: [$bterm getName] lies outside region '$region' of its chain"
            }
          }
        }

        set net [port_net [$in_bterm getName]]
        foreach inst $flops {
          [$inst findITerm SI] connect $net
          set net [output_net $inst]
        }
        connect_scan_out $out_bterm $net
        puts [format "scan: %-8s %-5s chain %d  %5d flops  %s -> %s, last %s" $root \
          [expr {$region eq "" ? "-" : $region}] $chain [llength $flops] \
          [$in_bterm getName] [$out_bterm getName] [[lindex $flops end] getName]]
      }
    }

    # Every flop of the root must lie in one of its regions
    set total [llength [lsearch -all -exact [lmap inst [array names clock_of] {set clock_of($inst)}] $root]]
    if {$placed != $total} {
      error "scan: [expr {$total - $placed}] flops of $root lie outside the regions of its chains"
    }
  }

  remove_unloaded_ties
}

proc remove_unloaded_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
          set loaded 1
        }
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
    }
  }
}
