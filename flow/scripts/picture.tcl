# ============================================================================
# picture.tcl
# Layout picture of a placed or routed level from its DEF
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The batch viewer has no display controls, so the supply wiring, which would
# hide the cells, is dropped from this session's copy before drawing.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

save_image -width 500 $::env(IMAGE_FILE)
