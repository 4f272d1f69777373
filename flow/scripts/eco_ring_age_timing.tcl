# ============================================================================
# eco_ring_age_timing.tcl
# Setup and hold repair of the ring age ECO on the project's extraction
# ============================================================================

# The patch adds one gate to each masked source path and new logic behind
# the grants. Setup is won back by flavour swaps alone: every flavour of the
# kit has the same footprint, so a swap moves no cell and no wire. Each cell
# on a path under the margin takes the fastest flavour, in rounds; a swap
# that breaks hold at the fast corner is undone. Hold at the new registers
# is then repaired with new delay cells, placed in free sites with every
# other cell locked, and their nets are routed incrementally.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
source $::env(BANK_BUDGETS_TCL)

set block [ord::get_db_block]
set db    [ord::get_db]
set margin $::env(ECO_SETUP_MARGIN)

proc report_corners {stage} {
  foreach corner $::env(CORNERS) {
    puts [format "eco: %-12s %-5s setup_wns %8.1f setup_tns %10.1f hold_wns %8.1f" $stage $corner \
      [worst_slack -scene $corner -max] [total_negative_slack -scene $corner -max] \
      [worst_slack -scene $corner -min]]
  }
}

# Endpoints that the bank's input budgets hold read the same before and
# after the ECO (their paths start and end away from the ring stop), so
# they are left out of the repair's goal
proc repair_paths {slack_max} {
  set paths {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $slack_max] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[string match u_bank* $endpoint]} continue
    lappend paths $path
  }
  return $paths
}

set swapped [dict create]

proc fastest_flavour {cell} {
  if {![llength $cell]} {
    return 0
  }
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || $inst eq ""} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
    return 0
  }
  # The clock tree is frozen: its buffers and clock gates keep their flavour
  if {[string match ICG* $master] || [string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    return 0
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  set faster [[ord::get_db] findMaster ${stem}SL]
  if {$faster eq "NULL"} {
    return 0
  }
  if {![dict exists $::swapped [$inst getName]]} {
    dict set ::swapped [$inst getName] $master
  }
  $inst swapMaster $faster
  return 1
}

report_corners before

# ----------------------------------------------------------------------------
# Setup: flavour swaps
# ----------------------------------------------------------------------------

for {set round 1} {$round <= 6} {incr round} {
  set changed 0
  foreach path [repair_paths $margin] {
    foreach point [get_property $path points] {
      incr changed [fastest_flavour [get_cells -quiet -of_objects [get_property $point pin]]]
    }
  }
  report_corners swaps_$round
  puts "eco: round $round, $changed more cells to the fastest flavour"
  if {!$changed} break
}

# A swap on a path that now misses hold at any corner is undone
for {set round 1} {$round <= 4} {incr round} {
  set undone 0
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -scene $corner -group_path_count 500 \
                    -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {![llength $cell]} continue
        set name [get_full_name $cell]
        if {[dict exists $swapped $name]} {
          set inst [$block findInst $name]
          if {[[$inst getMaster] getName] ne [dict get $swapped $name]} {
            $inst swapMaster [$db findMaster [dict get $swapped $name]]
            incr undone
          }
        }
      }
    }
  }
  report_corners undo_$round
  puts "eco: round $round, $undone swaps undone for hold"
  if {!$undone} break
}

set count 0
set channel [open $::env(RESULTS_DIR)/ring_age_swaps.txt w]
foreach name [lsort [dict keys $swapped]] {
  set master [[[$block findInst $name] getMaster] getName]
  if {$master ne [dict get $swapped $name]} {
    puts $channel "$name [dict get $swapped $name] $master"
    incr count
  }
}
close $channel
puts "eco: $count cells swapped to the fastest flavour"

# ----------------------------------------------------------------------------
# Hold: new delay cells
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set hold_slack [expr {min([worst_slack -scene fast -min], [worst_slack -scene slow -min])}]
if {$hold_slack < $::env(ECO_HOLD_MARGIN)} {
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint -skip_cell_moves \
    -skip_size_down -skip_placing_again
  # The new delay cells take the ECO's prefix, so that none is taken for
  # one of the 1.1 layout's hold buffers
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  set index 0
  foreach inst $added {
    if {![$inst rename "ring_age_eco_hold_$index"]} {
      error "eco: cannot rename [$inst getName]"
    }
    incr index
  }
  set_placement_padding -instances $added -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
  detailed_placement
  set_placement_padding -instances $added -left 0 -right 0
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set touched [dict create]
  foreach inst $added {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $added] hold cells, [dict size $touched] nets to route"
  set channel [open $::env(RESULTS_DIR)/ring_age_hold_cells.txt w]
  puts $channel [join [lsort [lmap inst $added {$inst getName}]] \n]
  close $channel
  set channel [open $::env(RESULTS_DIR)/ring_age_hold_nets.txt w]
  puts $channel [join [lsort [dict keys $touched]] \n]
  close $channel
  global_route -end_incremental
  set report $::env(REPORTS_DIR)/ring_age_hold_route_drc.rpt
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
    error "eco: the route of the hold cells leaves $violations violations"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
} else {
  set channel [open $::env(RESULTS_DIR)/ring_age_hold_cells.txt w]
  close $channel
  set channel [open $::env(RESULTS_DIR)/ring_age_hold_nets.txt w]
  close $channel
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
