# ============================================================================
# units_picture.tcl
# Slice top with its macros and units in colour, placed or routed
# ============================================================================

# Run in the viewer's window mode, which alone draws highlights; the script
# ends the session itself. DEF_FILE and IMAGE_FILE name the layout and the
# picture; IMAGE_WIDTH its width in pixels (1200). With SIGNAL_WIRES = 0 the
# signal wiring is left out, and with PIN_GROUPS = 1 a labelled bar along the
# die edge marks the span of each port group.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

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

if {![env_or SIGNAL_WIRES 1]} {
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
}

# Units by highlight group: 0 green, 1 yellow, 2 cyan, 3 magenta, 4 red
set group 0
foreach pattern {u_ring_stop.* u_spine.* u_tag_pipe.u_mfq.* u_tag_pipe.* u_regs.*} {
  set count [select -type Inst -name $pattern -highlight $group]
  puts "picture: group $group $pattern $count cells"
  incr group
}

set die  [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

set margin 0.0
if {[env_or PIN_GROUPS 0]} {
  # Each group's span along its edge, from the placed ports, as a ruler
  # outside the edge, labelled with the group's name and span in um; groups
  # on one edge stand at staggered distances so that their labels stay apart
  set margin 40.0
  array set on_edge {west 0 east 0 north 0 south 0}
  foreach {label patterns} {
    ring_in      {ring_in_*}
    ring_out     {ring_out_*}
    exp_e_in     {exp_e_in*}
    exp_w_out    {exp_w_out*}
    exp_e_out    {exp_e_out*}
    exp_w_in     {exp_w_in*}
    s_axi        {s_axi_* axi_* clk rst_n ring_node_id*}
    scan         {scan_*}
  } {
    set xs {}
    set ys {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set hit 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set hit 1
        }
      }
      if {!$hit} continue
      set box [$bterm getBBox]
      lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {![llength $xs]} {
      error "picture: no port matches $patterns"
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    if {$x0 == $x1} {
      set edge [expr {$x0 < ($die_x0 + $die_x1) / 2 ? "west" : "east"}]
    } else {
      set edge [expr {$y0 < ($die_y0 + $die_y1) / 2 ? "south" : "north"}]
    }
    set offset [expr {6.0 + 16.0 * ($on_edge($edge) % 2)}]
    incr on_edge($edge)
    switch $edge {
      west  { set x [expr {$die_x0 - $offset}]; gui::add_ruler $x $y0 $x $y1 $label }
      east  { set x [expr {$die_x1 + $offset}]; gui::add_ruler $x $y0 $x $y1 $label }
      south { set y [expr {$die_y0 - $offset}]; gui::add_ruler $x0 $y $x1 $y $label }
      north { set y [expr {$die_y1 + $offset}]; gui::add_ruler $x0 $y $x1 $y $label }
    }
    puts [format "picture: pins %-10s %-5s x %.1f-%.1f y %.1f-%.1f" $label $edge $x0 $x1 $y0 $y1]
  }
}

save_image -area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - $margin}] \
                        [expr {$die_x1 + $margin}] [expr {$die_y1 + $margin}]] -width [env_or IMAGE_WIDTH 1200] \
  $::env(IMAGE_FILE)
exit
