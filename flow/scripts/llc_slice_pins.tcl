# ============================================================================
# llc_slice_pins.tcl
# Slice pins by edge, in the order of their targets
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

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width   [ord::dbu_to_microns [$die dx]]
set die_height  [ord::dbu_to_microns [$die dy]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set bank        [[ord::get_db] findMaster llc_bank]
set bank_height [ord::dbu_to_microns [$bank getHeight]]

# Pins on an edge keep the cyclic order of what they connect to, so their
# nets can be routed without crossing, as in "Planar topological routing of
# pad nets" and "An Automatic Router for the Pin Grid Array Package".

# ----------------------------------------------------------------------------
# Ring, west and east at spine height, M4
# ----------------------------------------------------------------------------

# The spine band lies above the banks and their 2.16 um halo. Flit bits rise
# from bit 0 with the valid and credit wires on top, in the same order on
# both edges.
set spine_bottom [expr {$core_bottom + $bank_height + 2.16 + 2.0}]
set spine_top    [expr {$die_height - 4.0}]

set ring_in  [concat [bus ring_in_flit 0 287] ring_in_valid [bus ring_in_credit 0 1]]
set ring_out [concat [bus ring_out_flit 0 287] ring_out_valid [bus ring_out_credit 0 1]]
place_row $ring_in  M4 west $spine_bottom $spine_top
place_row $ring_out M4 east $spine_bottom $spine_top

# ----------------------------------------------------------------------------
# Express channel, west and east at bank height, M4
# ----------------------------------------------------------------------------

# Each bit enters and leaves the slice at the height of the bank pin that it
# joins, so the wires to bank 0 and from bank 3 run straight. The banks stand
# on the south core edge in R0, so a bank pin's height is the core bottom
# plus its offset in the bank.
proc pin_height {bank name core_bottom} {
  set mterm [$bank findMTerm $name]
  set box   [[lindex [$mterm getMPins] 0] getBBox]
  return [expr {$core_bottom + [ord::dbu_to_microns [$box yCenter]]}]
}

foreach {top_pin bank_pin edge} {
  exp_e_in  exp_e_in  west
  exp_w_out exp_w_out west
  exp_e_out exp_e_out east
  exp_w_in  exp_w_in  east
} {
  for {set bit 0} {$bit < 144} {incr bit} {
    set y [pin_height $bank "$bank_pin\[$bit\]" $core_bottom]
    set x [expr {$edge eq "west" ? 0.0 : $die_width}]
    place_pin -pin_name "$top_pin\[$bit\]" -layer M4 -location [list $x $y] -force_to_die_boundary
  }
}

# ----------------------------------------------------------------------------
# North edge, M3
# ----------------------------------------------------------------------------

# AXI4-Lite, clock and resets sit over the registers at the centre, with the
# node strap just west of them, since its register stands in the same strip.
# Scan goes to the east.
set axi_inputs  [concat s_axi_awvalid [bus s_axi_awaddr 0 11] s_axi_wvalid \
  [bus s_axi_wdata 0 31] [bus s_axi_wstrb 0 3] s_axi_bready s_axi_arvalid \
  [bus s_axi_araddr 0 11] s_axi_rready]
set axi_outputs [concat s_axi_awready s_axi_wready s_axi_bvalid [bus s_axi_bresp 0 1] \
  s_axi_arready s_axi_rvalid [bus s_axi_rdata 0 31] [bus s_axi_rresp 0 1]]
set centre [concat $axi_inputs clk rst_n axi_rst_n axi_phase $axi_outputs]

set middle [expr {$die_width / 2}]
set half   [expr {[llength $centre] * 0.5 / 2}]
place_row $centre M3 north [expr {$middle - $half}] [expr {$middle + $half}]

place_row [bus ring_node_id 0 8] M3 north [expr {$middle - $half - 8.0}] [expr {$middle - $half - 4.0}]
place_row [concat scan_en [bus scan_in 0 7] [bus scan_out 0 7]] M3 north \
  [expr {$die_width - 30.0}] [expr {$die_width - 22.0}]
