# ---------------------------------------------------------------------------
# via_units.tcl
# Layer and via resistance before and after a Liberty
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

proc show {when} {
  foreach name {M2 M5 V1 V4} {
    set layer [[ord::get_db_tech] findLayer $name]
    puts [format "via_units %-15s %-3s R %-12.5g C %.5g" $when $name [$layer getResistance] [$layer getCapacitance]]
  }
}

# The kit's values are in the units of its libraries, so a session that
# sources them with no Liberty read must stop or be shown wrong here
if {[catch {source $::env(PLATFORM_DIR)/setRC.tcl} message]} {
  puts "via_units before_liberty refused: $message"
} else {
  show before_liberty
}

read_liberty [lindex $::env(LIB_FILES) 0]
source $::env(PLATFORM_DIR)/setRC.tcl
show after_liberty
