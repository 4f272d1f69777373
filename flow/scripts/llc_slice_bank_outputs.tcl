# ============================================================================
# llc_slice_bank_outputs.tcl
# Buffers beside long bank output nets
# ============================================================================

# A bank output reaches the top through the view's drive model, which the
# placement-stage repair reads as a strong driver. Routed, the long read
# data nets into the spine broke the slew limit and lost up to 75 ps of
# setup against the placement estimate. Every bank output net whose farthest
# load lies beyond the buffer distance gets a buffer just outside the bank
# edge at its pin, which then drives the whole net. Setup repair would take
# a sixth of them out again where a path is critical, so they are kept.

set block    [ord::get_db_block]
set master   [[ord::get_db] findMaster $::env(BANK_OUTPUT_BUFFER_CELL)]
set reach    [ord::microns_to_dbu $::env(BANK_OUTPUT_BUFFER_DISTANCE)]
set offset   [ord::microns_to_dbu 3.0]
set index    0
set examined 0

foreach bank [$block getInsts] {
  if {![[$bank getMaster] isBlock]} continue
  set outline [$bank getBBox]

  foreach term [$bank getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    incr examined

    set pin [$term getBBox]
    set pin_x [$pin xCenter]
    set pin_y [$pin yCenter]

    set farthest 0
    set loads {}
    foreach load [$net getITerms] {
      if {$load eq $term} continue
      set box [$load getBBox]
      set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
      set farthest [expr {max($farthest, $distance)}]
      lappend loads $load
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
      set farthest [expr {max($farthest, $distance)}]
    }
    if {$farthest <= $reach} continue

    # Buffer outside the bank edge nearest to the pin
    set edges [dict create \
      north [expr {[$outline yMax] - $pin_y}] south [expr {$pin_y - [$outline yMin]}] \
      east  [expr {[$outline xMax] - $pin_x}] west  [expr {$pin_x - [$outline xMin]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
    set x $pin_x
    set y $pin_y
    switch $edge {
      north { set y [expr {[$outline yMax] + $offset}] }
      south { set y [expr {[$outline yMin] - $offset - [$master getHeight]}] }
      east  { set x [expr {[$outline xMax] + $offset}] }
      west  { set x [expr {[$outline xMin] - $offset - [$master getWidth]}] }
    }

    set buffer [odb::dbInst_create $block $master "bank_output_buffer_$index"]
    set driven [odb::dbNet_create $block "bank_output_$index"]
    foreach load $loads {
      $load disconnect
      $load connect $driven
    }
    foreach port [$net getBTerms] {
      $port connect $driven
    }
    foreach buffer_term [$buffer getITerms] {
      if {[$buffer_term isInputSignal]} {
        $buffer_term connect $net
      } elseif {[$buffer_term isOutputSignal]} {
        $buffer_term connect $driven
      }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr index
  }
}

puts "bank outputs: $examined nets, $index buffered beyond $::env(BANK_OUTPUT_BUFFER_DISTANCE) um"
