# ---------------------------------------------------------------------------
# floorplan.tcl
# Die, macros, pins, taps and scan flops of a level
# ---------------------------------------------------------------------------

source flow/common.tcl
source flow/scan.tcl

# ===========================================================================
# Design
# ===========================================================================

read_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

# ===========================================================================
# Design summary
# ===========================================================================

# Macros, ports and the cell area after the scan swap, for the floorplan script
set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set summary $results/floorplan_summary.tsv
set channel [open $summary w]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    puts $channel "site\t[expr {[$site getWidth] / double($dbu)}]\t[expr {[$site getHeight] / double($dbu)}]"
    break
  }
}

# Cells of each side that PLACE_REGIONS names, first match wins
set region_rules {}
if {[info exists ::env(PLACE_REGIONS)]} {
  foreach {side patterns} $::env(PLACE_REGIONS) {
    foreach pattern $patterns {
      lappend region_rules $pattern $side
    }
  }
}
set region_area [dict create]

set cell_area 0.0
set flops     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    puts $channel "macro\t[$inst getName]\t[$master getName]\t$width\t$height"
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    incr flops
    set master [$db findMaster $twin]
    set width  [expr {[$master getWidth] / double($dbu)}]
  }
  set cell_area [expr {$cell_area + $width * $height}]
  foreach {pattern side} $region_rules {
    if {[string match $pattern [$inst getName]]} {
      if {![dict exists $region_area $side]} {
        dict set region_area $side 0.0
      }
      dict set region_area $side [expr {[dict get $region_area $side] + $width * $height}]
      break
    }
  }
}
puts $channel "cells\t$cell_area\t$flops"
dict for {side side_area} $region_area {
  puts $channel "region\t$side\t$side_area"
}

foreach bterm [$block getBTerms] {
  puts $channel "port\t[$bterm getName]\t[$bterm getIoType]"
}
close $channel

# ===========================================================================
# Die, macros and pins
# ===========================================================================

exec python3 flow/floorplan.py --summary $summary \
  --die $results/floorplan_die.tcl --place $results/floorplan_place.tcl \
  --report $reports/floorplan.rst >@ stdout 2>@ stderr

source $results/floorplan_die.tcl
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
read_timing $::env(SDC_FILE)
source $results/floorplan_place.tcl

# ===========================================================================
# Taps
# ===========================================================================

# The rows above the lane's SRAMs carry no cells. Their M2 to M4 tracks
# take the output data east beside the M6 over the macros, and with cells
# in them the strip over the east SRAM overflowed (run r41).
if {[info exists ::env(SRAM_FREE_ROWS)] && $::env(SRAM_FREE_ROWS)} {
  set halo  [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend spans [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    }
  }
  set spans [lsort -integer -index 0 $spans]

  set cut 0
  foreach row [$block getRows] {
    set box    [$row getBBox]
    set site   [$row getSite]
    set width  [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    set x      [$box xMin]
    set y      [$box yMin]
    set end    [$box xMax]
    set pieces {}
    set start  $x
    foreach span $spans {
      lassign $span low high
      if {$high <= $start || $low >= $end} {
        continue
      }
      lappend pieces [list $start $low]
      set start [expr {$x + (($high - $x + $width - 1) / $width) * $width}]
    }
    if {![llength $pieces]} {
      continue
    }
    lappend pieces [list $start $end]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece low high
      set sites [expr {($high - $low) / $width}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_$index $site $low $y $orient HORIZONTAL $sites $width
        incr index
      }
    }
    incr cut
  }
  puts "floorplan: $cut rows cut over the SRAMs"
}


# Rows over the lanes are cut at the lanes' edges, so that only their parts
# in the west column and the east strip remain. The channels named in
# REPEATER_CHANNELS keep their rows whole for the repeaters of the nets and
# the clock that cross the lanes, clear of each lane's halo and, beside a
# switched lane, of the gap around its VDD_SW metal. The channel between
# the switched lanes gets none, since its grid is VDD_SW.
if {[info exists ::env(BLOCK_MASTER)]} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(BLOCK_MASTER)} {
      lappend boxes [$inst getBBox]
    }
  }
  set left   [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set right  [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set top    [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]

  set repeater_bands [repeater_bands]

  set cut 0
  set kept 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $bottom || [$box yMax] > $top} {
      continue
    }
    set in_band 0
    foreach band $repeater_bands {
      lassign $band band_bottom band_top
      if {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top} {
        set in_band 1
      }
    }
    if {$in_band} {
      incr kept
      continue
    }
    set site   [$row getSite]
    set width  [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    set x      [$box xMin]
    set y      [$box yMin]
    set end    [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $x) / $width}]
    set east_x     [expr {$x + (($right - $x + $width - 1) / $width) * $width}]
    set east_sites [expr {($end - $east_x) / $width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $width
    }
    incr cut
  }
  puts "floorplan: $cut rows cut at the lanes, $kept kept whole for repeaters"
}

tapcell \
  -distance       $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)

# ===========================================================================
# Scan flops
# ===========================================================================

swap_scan_flops $::env(SCAN_ENABLE)

save_stage floorplan
report_design_area
