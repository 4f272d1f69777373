# ============================================================================
# eco_ring_age.tcl
# Ring output age rule as a functional ECO
# ============================================================================

# The patch script from the resynthesized RTL adds the age rule's cells,
# moves the loads of the changed grant nets and removes the logic that no
# longer drives anything. This session makes those edits on the routed top,
# clocks and stitches the new registers, places only the new cells in free
# sites beside their pins, and routes only the nets that changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set touched [dict create]

# ----------------------------------------------------------------------------
# Clock branches with slack, read before the edits
# ----------------------------------------------------------------------------

# A new leaf buffer loads its parent and makes every register below that
# parent a little later, which costs setup on the paths that they launch
# and hold on the paths that they capture. Each ungated branch of clk that
# drives leaf buffers is rated by the least of those slacks, less the
# margins, on the signed-off top's extraction.
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF_V11)

set branch_slack [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_*_clk [$net getName]]} continue
  set setup 1e30
  set hold  1e30
  set leaves 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || ![string match BUF* [[[$term getInst] getMaster] getName]]} continue
    foreach out [[$term getInst] getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      incr leaves
      foreach sink [[$out getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        set cell [get_cells -quiet [[$sink getInst] getName]]
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          set slack [get_property $pin slack_max]
          if {$slack ne "" && $slack < $setup} {
            set setup $slack
          }
        }
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
          set slack [get_property $pin slack_min]
          if {$slack ne "" && $slack < $hold} {
            set hold $slack
          }
        }
      }
    }
  }
  if {$leaves} {
    dict set branch_slack [$net getName] \
      [expr {min($setup - $::env(ECO_SETUP_MARGIN), $hold - $::env(ECO_HOLD_MARGIN))}]
  }
}
puts "eco: [dict size $branch_slack] clock branches rated"

proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched [$net getName] $net
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# ----------------------------------------------------------------------------
# Edits of the patch
# ----------------------------------------------------------------------------

set specials {}
set ties 0

proc eco_special {inst pin what} {
  lappend ::specials [list $inst $pin $what]
}

proc eco_tie {inst pin value} {
  set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
  set tie [odb::dbInst_create $::block [$::db findMaster $master] "ring_age_eco_tie_$::ties"]
  set net [odb::dbNet_create $::block "ring_age_eco_tie_net_$::ties"]
  incr ::ties
  lappend ::eco_insts $tie
  foreach term [$tie getITerms] {
    if {[$term isOutputSignal]} {
      $term connect $net
    }
  }
  [$inst findITerm $pin] connect $net
}

proc eco_move_load {inst_name pin old_name new_name} {
  set inst [$::block findInst $inst_name]
  set term [$inst findITerm $pin]
  set old [$term getNet]
  if {$old eq "NULL" || [$old getName] ne $old_name} {
    error "eco: $inst_name/$pin is not on $old_name"
  }
  $term disconnect
  set new [$::block findNet $new_name]
  if {$new eq "NULL"} {
    error "eco: no net $new_name"
  }
  $term connect $new
  touch $old
  touch $new
}

set removed 0
proc eco_remove {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name to remove"
  }
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      dict unset ::touched [$net getName]
      odb::dbNet_destroy $net
    } else {
      touch $net
    }
  }
  incr ::removed
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

source $::env(ECO_PATCH_TCL)
puts "eco: [llength $eco_insts] cells added, $removed removed"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the placed cells that share its
# nets, a few rounds over, then only the new cells are legalised.
set places [dict create]
for {set round 0} {$round < 6} {incr round} {
  foreach inst $eco_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $places [$neighbour getName]]} {
          lassign [dict get $places [$neighbour getName]] x y
        } elseif {[$neighbour getPlacementStatus] in {PLACED LOCKED FIRM}} {
          lassign [centre $neighbour] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $eco_insts {
  if {[dict exists $places [$inst getName]]} {
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Clock, scan enable and scan chains
# ----------------------------------------------------------------------------

# Each new register takes the scan enable of the nearest scan flop.
set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $eco_insts $inst] >= 0} continue
  lappend scan_flops $inst
}

proc nearest {inst candidates} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e18
  foreach other $candidates {
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# New registers are clocked by new leaf buffers, as many registers to a
# buffer as ECO_CLOCK_GROUP, in order of x. Each buffer hangs on the branch
# within ECO_CLOCK_REACH of its registers that has most slack left, one
# buffer to a branch, and copies the master of a leaf buffer on it: the
# existing leaves keep their load, and the registers below that branch can
# lose the few picoseconds that the new load costs.
set clocked {}
foreach special $specials {
  lassign $special inst pin what
  if {$what eq "CLOCK"} {
    lappend clocked [list [lindex [centre $inst] 0] $inst]
  }
}
set clocked [lmap item [lsort -real -index 0 $clocked] {lindex $item 1}]
set clock_net [dict create]
set used_branches [dict create]
set group_index 0
for {set first 0} {$first < [llength $clocked]} {incr first $::env(ECO_CLOCK_GROUP)} {
  set group [lrange $clocked $first [expr {$first + $::env(ECO_CLOCK_GROUP) - 1}]]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $group {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {int($sum_x / [llength $group])}]
  set y [expr {int($sum_y / [llength $group])}]
  set parent ""
  set best_slack -1e30
  foreach name [dict keys $branch_slack] {
    if {[dict exists $used_branches $name]} continue
    set candidate [$block findNet $name]
    set sibling ""
    set distance 1e30
    foreach term [$candidate getITerms] {
      if {![$term isInputSignal] || ![string match BUF* [[[$term getInst] getMaster] getName]]} continue
      set box [[$term getInst] getBBox]
      set reach [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
      if {$reach < $distance} {
        set distance $reach
        set sibling [$term getInst]
      }
    }
    if {$distance > $::env(ECO_CLOCK_REACH) * 1000} continue
    if {[dict get $branch_slack $name] > $best_slack} {
      set best_slack [dict get $branch_slack $name]
      set parent $candidate
      set leaf_buffer $sibling
    }
  }
  if {$parent eq ""} {
    error "eco: no clock branch within $::env(ECO_CLOCK_REACH) um of the new registers"
  }
  dict set used_branches [$parent getName] 1
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "ring_age_eco_clkbuf_$group_index"]
  set net [odb::dbNet_create $block "ring_age_eco_clknet_$group_index"]
  $net setSigType CLOCK
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      $term connect $parent
    } elseif {[$term isOutputSignal]} {
      $term connect $net
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend eco_insts $buffer
  touch $parent
  foreach inst $group {
    dict set clock_net [$inst getName] $net
  }
  puts [format "eco: %d registers on ring_age_eco_clkbuf_%d (%s) on branch %s, %.1f ps left, beside %s" \
    [llength $group] $group_index [[$leaf_buffer getMaster] getName] [$parent getName] $best_slack [$leaf_buffer getName]]
  incr group_index
}

foreach special $specials {
  lassign $special inst pin what
  switch $what {
    CLOCK {
      set net [dict get $clock_net [$inst getName]]
    }
    SCAN_ENABLE {
      set net [[[nearest $inst $scan_flops] findITerm SE] getNet]
    }
    SCAN_IN {
      continue
    }
  }
  [$inst findITerm $pin] connect $net
  touch $net
}

# Names in the chain order file escape their brackets, as the database's
# names of bus bits already do
proc chain_name {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

# The new registers go into the chain of the nearest scan flop as one run
# ahead of it. The chain order file is renewed with them.
set new_flops {}
foreach inst $eco_insts {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
if {[llength $new_flops]} {
  set anchor [nearest [lindex $new_flops 0] $scan_flops]
  set anchor_term [$anchor findITerm SI]
  set previous [$anchor_term getNet]
  foreach inst $new_flops {
    [$inst findITerm SI] connect $previous
    touch $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $anchor_term disconnect
  $anchor_term connect $previous
  touch $previous
  set names [lmap inst $new_flops {$inst getName}]
  puts "eco: [llength $new_flops] registers stitched ahead of [$anchor getName]"

  set anchor_name [chain_name [$anchor getName]]
  set input [open $::env(ECO_CHAINS_IN)]
  set output [open $::env(RESULTS_DIR)/scan_chains_tree.txt w]
  set lines [split [string trimright [read $input] \n] \n]
  close $input
  set header_index -1
  set found 0
  set text {}
  foreach line $lines {
    if {[string match chain* $line]} {
      lappend text $line
      set header_index [expr {[llength $text] - 1}]
      continue
    }
    if {[string trim $line] eq $anchor_name} {
      foreach name $names {
        lappend text "  [chain_name $name]"
      }
      set header [lindex $text $header_index]
      lset text $header_index [lreplace $header 3 3 [expr {[lindex $header 3] + [llength $names]}]]
      set found 1
    }
    lappend text $line
  }
  if {!$found} {
    error "eco: [$anchor getName] is in no chain"
  }
  puts $output [join $text \n]
  close $output
}

# ----------------------------------------------------------------------------
# Legalisation and routing of the changed nets
# ----------------------------------------------------------------------------

set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
# The arbiter's neighbourhood is crowded, so each new cell keeps a free
# site on either side and the patch spreads over more rows
# sites on either side and the patch spreads over more rows; the mask
# gates stay tight beside the arbiter gates that they feed
set padded [lsearch -all -inline -not -glob [lmap inst $eco_insts {$inst getName}] ring_age_eco_mask_*]
set padded [lmap name $padded {$block findInst $name}]
set_placement_padding -instances $padded -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst $eco_insts {
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
      touch [$term getNet]
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set channel [open $::env(RESULTS_DIR)/ring_age_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
set channel [open $::env(RESULTS_DIR)/ring_age_cells.txt w]
puts $channel [join [lsort [lmap inst $eco_insts {$inst getName}]] \n]
close $channel
puts "eco: [dict size $touched] nets to route"

global_route -end_incremental
# A further call of the router goes on from the wires of the last one
set report $::env(REPORTS_DIR)/ring_age_route_drc.rpt
for {set call 1} {$call <= $::env(ECO_ROUTE_CALLS)} {incr call} {
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $report -verbose 1
  set channel [open $report]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
  puts "eco: route call $call leaves $violations violations"
  if {!$violations} break
}
if {$violations} {
  error "eco: the route of the changed nets leaves $violations violations"
}
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
