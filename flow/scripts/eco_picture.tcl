# ============================================================================
# eco_picture.tcl
# Routed top after the ring age ECO, with the added cells marked
# ============================================================================

# Run in the viewer's window mode, which alone draws highlights; the script
# ends the session itself. DEF_FILE names the layout, CELL_LISTS the files
# that list the added cells, IMAGE_FILE the picture of the die and
# ZOOM_FILE that of ZOOM_AREA (x0 y0 x1 y1 in um).
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Supply and signal wiring would hide the cells
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Instances/*" visible true

# The ring stop in green (group 0), the added cells in red (group 4)
set count [select -type Inst -name u_ring_stop.* -highlight 0]
puts "picture: ring stop $count cells"
set added 0
foreach list $::env(CELL_LISTS) {
  set channel [open $list]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "picture: no cell $name of $list"
    }
    # A bus bit's escaped brackets match as any two characters
    incr added [select -type Inst -name [string map [list "\\\[" "??" "\\\]" "??"] $name] -highlight 4]
  }
  close $channel
}
puts "picture: $added added cells marked"

set die [$block getDieArea]
save_image -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
                        [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 1200 \
  $::env(IMAGE_FILE)
save_image -area $::env(ZOOM_AREA) -width 1000 $::env(ZOOM_FILE)
exit
