# ============================================================================
# port_buffers.tcl
# Port buffers sized and placed beside their pins
# ============================================================================

# The flow buffers every port before global placement, which then places the
# buffers with the logic, so a pin may load a long wire inside the level.
# Each port buffer is moved back to its pin, given the level's input or
# output buffer cell, and marked dont_touch so that repair keeps it there;
# the nets behind it stay free for repair.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {[llength $cell] && [get_property $cell is_buffer]}]
}

proc place_beside {inst bterm core die} {
  set pin    [$bterm getBBox]
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set x [expr {[$pin xCenter] - $width / 2}]
  set y [expr {[$pin yCenter] - $height / 2}]
  if {[$pin yMax] >= [$die yMax]} {
    set y [expr {[$core yMax] - $height}]
  } elseif {[$pin yMin] <= [$die yMin]} {
    set y [$core yMin]
  } elseif {[$pin xMin] <= [$die xMin]} {
    set x [$core xMin]
  } elseif {[$pin xMax] >= [$die xMax]} {
    set x [expr {[$core xMax] - $width}]
  }
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Timing-driven placement may have taken the buffer off an input, so one is
# put back where the port net reaches other cells.
set placed   0
set inserted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue

  set buffer ""
  set terms  [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    set cell $::env(PORT_BUFFER_INPUT_CELL)
    if {[llength $terms] != 1 || ![is_buffer [[lindex $terms 0] getInst]]} {
      insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer -net_name port_buffer_net
      incr inserted
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    foreach term $terms {
      if {[$term isOutputSignal]} {
        set buffer [$term getInst]
      }
    }
    set cell $::env(PORT_BUFFER_OUTPUT_CELL)
  }
  if {$buffer eq "" || ![is_buffer $buffer]} continue

  if {[[$buffer getMaster] getName] ne $cell} {
    replace_cell [$buffer getName] $cell
  }
  place_beside $buffer $bterm $core $die
  $buffer setDoNotTouch 1
  incr placed
}

puts "Port buffers: $placed placed beside their pins, $inserted of them inserted again."
