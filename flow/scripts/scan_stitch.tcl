# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after a first placement
# ============================================================================

# Chain k runs from scan_in[k] through SI and QN of its flops to scan_out[k].
# The flops are taken in a serpentine over horizontal stripes and cut into
# as many equal runs as there are scan inputs, so the chains differ by one
# flop at most. The order goes to scan_chains.txt in the results folder.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

# The flow skips this placement when every pin is placed, so it is run here
# to give the flops their places.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  global_placement -density [place_density_with_lb_addon]
}

# ----------------------------------------------------------------------------
# Flops and ports
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {!$chain_count || ![llength $flops]} {
  error "Scan stitch: $chain_count scan inputs and [llength $flops] scan flops."
}
set enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

set stripe 10.0
set ordered {}
foreach entry $flops {
  lassign $entry inst x y
  set row [expr {int($y / $stripe)}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend ordered [list $row $along $inst]
}
set ordered [lsort -real -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]
set ordered [lmap entry $ordered {lindex $entry 2}]

# A flop loaded straight from an input port never ends a chain, since the
# first stage of a synchronizer may not feed a scan output.
proc fed_by_port {inst} {
  set net [[$inst findITerm D] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc distance {inst point} {
  set box [$inst getBBox]
  return [expr {abs([$box xCenter] - [lindex $point 0]) + abs([$box yCenter] - [lindex $point 1])}]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_OUTPUT_CELL)]
foreach term [$buffer_master getMTerms] {
  switch [$term getIoType] {
    INPUT  { set buffer_in  [$term getName] }
    OUTPUT { set buffer_out [$term getName] }
  }
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set total  [llength $ordered]
set first  0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size  [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set links [lrange $ordered $first [expr {$first + $size - 1}]]
  incr first $size

  # The run starts at the end nearer its scan input
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set origin   [pin_centre $scan_in]
  if {[distance [lindex $links end] $origin] < [distance [lindex $links 0] $origin]} {
    set links [lreverse $links]
  }
  for {set index [expr {[llength $links] - 1}]} {$index > 0 && [fed_by_port [lindex $links end]]} {incr index -1} {
    if {![fed_by_port [lindex $links $index]]} {
      set last  [lindex $links $index]
      set links [lreplace $links $index $index]
      lappend links $last
      break
    }
  }

  set previous [$scan_in getNet]
  foreach inst $links {
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
  }

  # The constant that held the scan output goes, and a buffer takes its place
  set out_net [$scan_out getNet]
  foreach term [$out_net getITerms] {
    if {[$term isOutputSignal]} {
      set tie [$term getInst]
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm $buffer_in] connect $previous
  [$buffer findITerm $buffer_out] connect $out_net
  set box [[lindex $links end] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED

  puts $report "chain $chain length [llength $links]"
  foreach inst $links {
    puts $report "  [$inst getName]"
  }
  puts "Scan chain $chain: [llength $links] flops."
}
close $report
