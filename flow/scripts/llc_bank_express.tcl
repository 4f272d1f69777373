# ============================================================================
# llc_bank_express.tcl
# Bank express registers placed in the channels
# ============================================================================

set block [ord::get_db_block]
set halo  [ord::microns_to_dbu $::env(LANE_HALO)]

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[regexp {^u_lane([0-3])_data0} [$inst getName] -> lane]} {
    dict set column $lane [$inst getBBox]
  }
}

# Channel A lies between lanes 0 and 1, channel B between lanes 2 and 3
set channel_a_left  [expr {[[dict get $column 0] xMax] + $halo}]
set channel_b_right [expr {[[dict get $column 3] xMin] - $halo}]

# ----------------------------------------------------------------------------
# Express registers
# ----------------------------------------------------------------------------

# Each express register sits at the height of its bit, in the channel next
# to the edge that it drives: eastbound in channel B, westbound in channel A.
# The cells between it and its output pin go with it. Once legalized, the
# registers are fixed, so that timing-driven placement builds their paths
# around them.
proc input_count {inst} {
  set inputs 0
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      incr inputs
    }
  }
  return $inputs
}

set moved   0
set express {}
foreach inst [$block getInsts] {
  if {![regexp {^exp_([ew])_q\\?\[([0-9]+)\\?\]} [$inst getName] -> way bit]} continue
  set pin    [$block findBTerm "exp_${way}_out\[$bit\]"]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set y [expr {[[$pin getBBox] yCenter] - $height / 2}]
  set x [expr {$way eq "e" ? $channel_b_right - $width : $channel_a_left}]
  $inst setLocation $x $y

  foreach term [[[$inst findITerm QN] getNet] getITerms] {
    set next [$term getInst]
    if {$next eq $inst || [$next isDoNotTouch] || ![$term isInputSignal]} continue
    if {[input_count $next] != 1} continue
    set offset [expr {$way eq "e" ? -[[$next getMaster] getWidth] : $width}]
    $next setLocation [expr {$x + $offset}] $y
  }
  lappend express $inst
  incr moved
}

detailed_placement
foreach inst $express {
  $inst setPlacementStatus FIRM
}

puts "Express registers: $moved placed in the channels and fixed."
