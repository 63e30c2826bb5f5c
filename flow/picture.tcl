# ---------------------------------------------------------------------------
# picture.tcl
# Small image of a placed or routed level
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The supply mesh would hide the cells and the signal routes, so its wires
# leave the database that is drawn. The detailed view draws standard cells
# even where they are under a pixel.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
save_image -width $::env(PICTURE_WIDTH) -display_option {{Misc/Detailed view} true} $::env(PICTURE)
