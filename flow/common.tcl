# ---------------------------------------------------------------------------
# common.tcl
# Settings, views and constraints shared by the stages
# ---------------------------------------------------------------------------

# ===========================================================================
# Settings
# ===========================================================================

# Lines of the level's .cfg read as "export NAME = value". A variable that is
# already in the environment wins, so one run can try another value.
proc load_settings {path} {
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*=\s*(.*?)\s*$} $line -> name value]} {
      continue
    }
    if {![info exists ::env($name)]} {
      set ::env($name) $value
    }
  }
  close $channel
}

load_settings $::env(FLOW_CONFIG)

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# ===========================================================================
# Tool hooks
# ===========================================================================

if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

proc run_hook {name} {
  if {[llength [info procs hook_$name]]} {
    hook_$name
  }
}

# ===========================================================================
# Views
# ===========================================================================

# One corner alone, or several as named corners of one session
proc read_views {{corners slow}} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
  }

  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }

  set_dont_use $::env(DONT_USE_CELLS)
}

proc corner_libs {corner} {
  switch $corner {
    slow    { return [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] }
    fast    { return [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIB_FILES)] }
    typical { return [concat $::env(TYPICAL_LIB_FILES) $::env(TYPICAL_MACRO_LIB_FILES)] }
  }
  error "no libraries for corner $corner"
}

# ===========================================================================
# Timing
# ===========================================================================

proc read_timing {sdc} {
  read_sdc $sdc
  # The mission constraints hold scan_en by case analysis, which leaves its
  # tree with no slew to repair, while sign-off judges that slew in every mode.
  if {[info exists ::env(FLOW_FREE_PORTS)]} {
    unset_case_analysis [get_ports $::env(FLOW_FREE_PORTS)]
  }
  run_hook timing
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# The port budgets count from the mean clock arrival at the registers, which
# the SDC finds only once the tree stands and its wires are estimated. The
# SDC is therefore read twice, the second time with the tree declared.
proc read_timing_with_tree {sdc estimate} {
  read_timing $sdc
  set_propagated_clock [all_clocks]
  uplevel #0 $estimate
  set ::clock_tree_built 1
  read_sdc $sdc
  if {[info exists ::env(FLOW_FREE_PORTS)]} {
    unset_case_analysis [get_ports $::env(FLOW_FREE_PORTS)]
  }
  run_hook timing
  set_propagated_clock [all_clocks]
  uplevel #0 $estimate
}

# ===========================================================================
# Repeater channels
# ===========================================================================

# The rows kept for repeaters in each channel of REPEATER_CHANNELS, as
# {bottom top} in database units: clear of each lane's halo and, beside a
# switched lane, of the gap around its VDD_SW metal
proc repeater_bands {} {
  set bands {}
  if {![info exists ::env(REPEATER_CHANNELS)]} {
    return $bands
  }
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
  set gap_y  [expr {round(([lindex $::env(PDN_LANE_HALO) 1] + $::env(PDN_RAIL_GAP) / 2.0) * $dbu)}]
  foreach {north south} $::env(REPEATER_CHANNELS) {
    set north_box [[$block findInst $north] getBBox]
    set south_box [[$block findInst $south] getBBox]
    set top    [expr {[$north_box yMin] - $halo_y}]
    set bottom [expr {[$south_box yMax] + $halo_y}]
    if {$north in $::env(SWITCHED_BLOCKS)} {
      set top [expr {[$north_box yMin] - $gap_y}]
    }
    if {$south in $::env(SWITCHED_BLOCKS)} {
      set bottom [expr {[$south_box yMax] + $gap_y}]
    }
    lappend bands [list $bottom $top]
  }
  return $bands
}

# ===========================================================================
# Databases
# ===========================================================================

proc save_stage {name} {
  write_db  $::results/$name.odb
  write_def $::results/$name.def
}
