# ============================================================================
# llc_bank_pins.tcl
# Bank pins by edge, in the order of their targets
# ============================================================================

# Place a list of pins evenly from start to end along one edge
proc place_row {names layer edge start end} {
  set die        [[ord::get_db_block] getDieArea]
  set die_width  [ord::dbu_to_microns [$die dx]]
  set die_height [ord::dbu_to_microns [$die dy]]
  set count [llength $names]
  set step  [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $step}]
    switch $edge {
      north { set location [list $along $die_height] }
      west  { set location [list 0.0 $along] }
      east  { set location [list $die_width $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# Pins on an edge keep the cyclic order of what they connect to, so their
# nets can be routed without crossing, as in "Planar topological routing of
# pad nets" and "An Automatic Router for the Pin Grid Array Package". The
# north pins follow the spine's bus: word 0 of write and read data on the
# west half, command, clock and flags at the centre, word 1 on the east half,
# each write bit beside its read bit. The express bits keep one height on
# both side edges, so the wires between neighbouring banks run straight.

set word0 {}
set word1 {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend word0 "wdata\[$bit\]" "rdata\[$bit\]"
  lappend word1 "wdata\[[expr {$bit + 128}]\]" "rdata\[[expr {$bit + 128}]\]"
}

set centre [concat \
  cmd_valid cmd_write [bus cmd_row 0 7] cmd_half [bus cmd_inject 0 1] rst_n \
  clk scan_en [bus scan_in 0 3] [bus scan_out 0 3] \
  rdata_valid [bus rdata_corrected 0 1] [bus rdata_uncorrectable 0 1]]

# ----------------------------------------------------------------------------
# North edge, M3
# ----------------------------------------------------------------------------

set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set corner    4.0
place_row [concat $word0 $centre $word1] M3 north $corner [expr {$die_width - $corner}]

# ----------------------------------------------------------------------------
# West and east edges, M4
# ----------------------------------------------------------------------------

# Two bands of 144 bits, 0.24 um apart, around the middle of the lane columns
set band_pitch  0.24
set band_length [expr {143 * $band_pitch}]
set band_gap    2.0
set middle      105.0

set eastbound_start [expr {$middle + $band_gap / 2}]
set westbound_start [expr {$middle - $band_gap / 2 - $band_length}]

place_row [bus exp_e_in  0 143] M4 west $eastbound_start [expr {$eastbound_start + $band_length}]
place_row [bus exp_e_out 0 143] M4 east $eastbound_start [expr {$eastbound_start + $band_length}]
place_row [bus exp_w_out 0 143] M4 west $westbound_start [expr {$westbound_start + $band_length}]
place_row [bus exp_w_in  0 143] M4 east $westbound_start [expr {$westbound_start + $band_length}]
