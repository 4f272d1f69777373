# ============================================================================
# llc_slice_stitch.tcl
# Slice scan chains through the bank chains
# ============================================================================

# Top chain k runs from scan_in[k] through the first half of its run of top
# flops, a lockup latch, two chains of one bank, a second lockup latch and
# the second half of its run to scan_out[k]. Chains 2b and 2b+1 take bank
# chains 0 and 1 and chains 2 and 3 of bank b, so every top chain holds two
# of the sixteen bank chains. The top flops are taken in a serpentine over
# vertical stripes and cut into equal runs from west to east, so each run
# lies over the bank that it passes.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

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
# Flops, banks and ports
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

set banks {}
for {set index 0} {[$block findInst u_bank$index] ne "NULL"} {incr index} {
  lappend banks [$block findInst u_bank$index]
}
set bank_chain_count 0
set bank_master [[lindex $banks 0] getMaster]
while {[$bank_master findMTerm "scan_in\[$bank_chain_count\]"] ne "NULL"} {
  incr bank_chain_count
}

set chains_per_bank [expr {$chain_count / [llength $banks]}]
set links_per_chain [expr {$bank_chain_count / $chains_per_bank}]
if {!$chain_count || $chain_count % [llength $banks] || $bank_chain_count % $chains_per_bank} {
  error "Scan stitch: $chain_count top chains do not share [llength $banks] banks of $bank_chain_count chains."
}

set enable    [[$block findBTerm scan_en] getNet]
set clock_net [[$block findBTerm clk] getNet]

# A flop loaded straight from an input port never ends a chain
proc fed_by_port {inst} {
  set net [[$inst findITerm D] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# ----------------------------------------------------------------------------
# Chain ends at the scan ports
# ----------------------------------------------------------------------------

# The scan ports sit together on the north edge, far from most runs. Each
# chain starts and ends on the free flop nearest its own scan input and
# output, so the long wires lie between two flops, where a whole period
# covers them, and not on port paths with their budgets.
proc nearest_flop {flops point taken} {
  set best ""
  set best_distance 0
  foreach entry $flops {
    lassign $entry inst x y
    if {[dict exists $taken [$inst getName]] || [fed_by_port $inst]} continue
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc port_point {bterm} {
  set box [$bterm getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

set taken  [dict create]
set starts {}
set ends   {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [nearest_flop $flops [port_point [$block findBTerm "scan_in\[$chain\]"]] $taken]
  dict set taken [$start getName] 1
  lappend starts $start
  set end [nearest_flop $flops [port_point [$block findBTerm "scan_out\[$chain\]"]] $taken]
  dict set taken [$end getName] 1
  lappend ends $end
}
set flops [lmap entry $flops {
  if {[dict exists $taken [[lindex $entry 0] getName]]} continue
  set entry
}]

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

set stripe 10.0
set ordered {}
foreach entry $flops {
  lassign $entry inst x y
  set column [expr {int($x / $stripe)}]
  set along [expr {$column % 2 ? -$y : $y}]
  lappend ordered [list $column $along $inst]
}
set ordered [lsort -real -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]
set ordered [lmap entry $ordered {lindex $entry 2}]

proc distance {inst point} {
  set box [$inst getBBox]
  return [expr {abs([$box xCenter] - [lindex $point 0]) + abs([$box yCenter] - [lindex $point 1])}]
}

# SI and SE of each flop in turn, from the net given; returns the last QN net
proc stitch_run {links previous enable} {
  set block [ord::get_db_block]
  foreach inst $links {
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
  }
  return $previous
}

# A latch open while the clock is low holds the data of a rising edge for
# half a period, so a chain may cross from one clock tree to another.
set latch_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
proc lockup {name data clock_net location} {
  upvar latch_master latch_master
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $latch_master $name]
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $output
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  return $output
}

proc pin_place {term} {
  set box [$term getBBox]
  return [list [$box xCenter] [expr {[$box yMax] + 2 * [ord::microns_to_dbu 2.16]}]]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set buffer_master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER_CELL)]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set total  [llength $ordered]
set first  0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size  [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set links [lrange $ordered $first [expr {$first + $size - 1}]]
  incr first $size

  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set box      [$scan_in getBBox]
  set origin   [list [$box xCenter] [$box yCenter]]
  if {[distance [lindex $links end] $origin] < [distance [lindex $links 0] $origin]} {
    set links [lreverse $links]
  }
  set half   [expr {[llength $links] / 2}]
  set before [concat [lindex $starts $chain] [lrange $links 0 [expr {$half - 1}]]]
  set after  [concat [lrange $links $half end] [lindex $ends $chain]]
  set links  [concat $before $after]

  # Top flops up to the bank
  set previous [stitch_run $before [$scan_in getNet] $enable]

  # Bank chains, entered and left through lockup latches on the top's tree
  set bank       [lindex $banks [expr {$chain / $chains_per_bank}]]
  set bank_first [expr {($chain % $chains_per_bank) * $links_per_chain}]
  set bank_links {}
  set entry [$bank findITerm "scan_in\[$bank_first\]"]
  set previous [lockup scan_lockup_to_bank_$chain $previous $clock_net [pin_place $entry]]
  for {set link 0} {$link < $links_per_chain} {incr link} {
    set bank_chain [expr {$bank_first + $link}]
    set bank_in  [$bank findITerm "scan_in\[$bank_chain\]"]
    set bank_out [$bank findITerm "scan_out\[$bank_chain\]"]
    $bank_in disconnect
    $bank_in connect $previous
    if {[$bank_out getNet] eq "NULL"} {
      $bank_out connect [odb::dbNet_create $block "[$bank getName]_scan_out_$bank_chain"]
    }
    set previous [$bank_out getNet]
    lappend bank_links $bank_chain
  }
  set previous [lockup scan_lockup_from_bank_$chain $previous $clock_net [pin_place $entry]]

  # Top flops from the bank to the scan output
  set previous [stitch_run $after $previous $enable]

  # The constant that held the scan output goes, and a buffer takes its place
  set out_net [$scan_out getNet]
  foreach term [$out_net getITerms] {
    if {[$term isOutputSignal]} {
      odb::dbInst_destroy [$term getInst]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      $term connect $previous
    } elseif {[$term isOutputSignal]} {
      $term connect $out_net
    }
  }
  set box [[lindex $links end] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED

  puts $report "chain $chain top [llength $links] bank [$bank getName] $bank_links"
  foreach inst $before {
    puts $report "  [$inst getName]"
  }
  foreach bank_chain $bank_links {
    puts $report "  [$bank getName]/scan_in\[$bank_chain\]"
  }
  foreach inst $after {
    puts $report "  [$inst getName]"
  }
  puts "Scan chain $chain: [llength $links] top flops and [$bank getName] chains $bank_links."
}
close $report

# ----------------------------------------------------------------------------
# Constants left without loads
# ----------------------------------------------------------------------------

# Ties of the clock gate test enables and the bank scan inputs
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      break
    }
  }
}
puts "Scan stitch: $removed tie cells without loads removed."
