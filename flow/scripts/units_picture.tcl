# ============================================================================
# units_picture.tcl
# Routed slice top with macros and units in colour
# ============================================================================

# Run in the viewer's window mode, which alone draws highlights; the script
# ends the session itself.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The supply wiring would hide the cells, so this session's copy drops it
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# Signal wires go too, and the macros show in their own colours
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach layer {M3 M4 M5 M6} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true

# Units by highlight group: 0 green, 1 yellow, 2 cyan, 3 magenta, 4 red
set group 0
foreach pattern {u_ring_stop.* u_spine.* u_tag_pipe.u_mfq.* u_tag_pipe.* u_regs.*} {
  set count [select -type Inst -name $pattern -highlight $group]
  puts "picture: group $group $pattern $count cells"
  incr group
}

set die  [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 800 $::env(IMAGE_FILE)
exit
