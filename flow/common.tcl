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

proc read_views {{corner slow}} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
  }

  if {$corner eq "fast"} {
    set libs $::env(FAST_LIB_FILES)
  } else {
    set libs $::env(LIB_FILES)
  }
  foreach lib [concat $libs $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }

  set_dont_use $::env(DONT_USE_CELLS)
}

# ===========================================================================
# Timing
# ===========================================================================

proc read_timing {sdc} {
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# ===========================================================================
# Databases
# ===========================================================================

proc save_stage {name} {
  write_db  $::results/$name.odb
  write_def $::results/$name.def
}
