# ---------------------------------------------------------------------------
# pdn.tcl
# Supply connections of a level
# ---------------------------------------------------------------------------

# The grid itself is not built yet. Until it is, this stage joins the supply
# pins of every cell to their nets and adds no metal.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
