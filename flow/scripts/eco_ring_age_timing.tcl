# ============================================================================
# eco_ring_age_timing.tcl
# Setup and hold repair of the ring age ECO on the project's extraction
# ============================================================================

# Every flavour of the kit has the same footprint, so a flavour swap moves
# no cell and no wire. The endpoints under zero are first grouped by cause.
# Each endpoint's goal is the setup margin, or its slack in the signed-off
# 1.1 top where that was lower, so paths that the ECO did not slow are left
# as they were signed off. Only cells on paths under their goal are swapped,
# one flavour step at a time and the best estimated gain first; a recovery
# pass then returns every swapped cell whose paths keep their goals at the
# old flavour. Hold at the new registers is repaired with new delay cells,
# placed in free sites with every other cell locked.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
source $::env(BANK_BUDGETS_TCL)

set block  [ord::get_db_block]
set db     [ord::get_db]
set margin $::env(ECO_SETUP_MARGIN)

proc report_corners {stage} {
  foreach corner $::env(CORNERS) {
    puts [format "eco: %-12s %-5s setup_wns %8.1f setup_tns %10.1f hold_wns %8.1f" $stage $corner \
      [worst_slack -scene $corner -max] [total_negative_slack -scene $corner -max] \
      [worst_slack -scene $corner -min]]
  }
}

# Setup slacks of the 1.1 top at the slow corner
set slack_v11 [dict create]
set channel [open $::env(ECO_SLACKS_V11)]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 5 && [lindex $line 0] eq "max"} {
    dict set slack_v11 [lindex $line 2] [lindex $line 3]
  }
}
close $channel

proc goal {endpoint} {
  if {[dict exists $::slack_v11 $endpoint]} {
    return [expr {min($::margin, [dict get $::slack_v11 $endpoint])}]
  }
  return $::margin
}

# The bank's input budget ends read below zero on the 1.1 layout by this
# timing and pass at sign-off, which times the bank by its own views, so
# they are left out
proc failing_paths {limit} {
  set paths {}
  foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $limit] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[string match u_bank* $endpoint]} continue
    if {[get_property $path slack] >= [goal $endpoint]} continue
    lappend paths $path
  }
  return $paths
}

report_corners before

# ----------------------------------------------------------------------------
# Endpoints under zero by cause
# ----------------------------------------------------------------------------

# Mask gates sit on the masked source paths; the other new cells are the
# registers' logic and the taps; the new leaf buffers load the parents of
# existing leaves; every net that gained a sink carries the load of a tap,
# a mask gate or the new logic; the patch routed some nets again.
set mask_cells  [dict create]
set new_cells   [dict create]
set loaded_nets [dict create]
set clock_regs  [dict create]
set new_regs    [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ring_age_eco_* $name]} continue
  set master [[$inst getMaster] getName]
  if {[string match ring_age_eco_mask_* $name]} {
    dict set mask_cells $name 1
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
        dict set loaded_nets [[$term getNet] getName] 1
      }
    }
  } elseif {[string match ring_age_eco_clkbuf_* $name]} {
    set parent [[$inst findITerm A] getNet]
    foreach term [$parent getITerms] {
      set sibling [$term getInst]
      if {$sibling eq $inst || ![$term isInputSignal]} continue
      foreach out [$sibling getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach sink [[$out getNet] getITerms] {
          if {[$sink isInputSignal]} {
            dict set clock_regs [[$sink getInst] getName] 1
          }
        }
      }
    }
  } elseif {[string match ring_age_eco_* $name]} {
    dict set new_cells $name 1
    if {[string match SDFH* $master]} {
      dict set new_regs $name 1
    }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
        dict set loaded_nets [[$term getNet] getName] 1
      }
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]] && [regexp \
      {^u_ring_stop\.(wait_count_q|age_order_q|allow_q|rsp_hold_count_q|req_hold_count_q)} $name]} {
    dict set new_regs $name 1
  }
}

# Nets that the patch routed again
set rerouted_nets [dict create]
set channel [open $::env(RESULTS_DIR)/ring_age_nets.txt]
foreach name [split [read $channel] \n] {
  if {$name ne ""} {
    dict set rerouted_nets $name 1
  }
}
close $channel

proc path_cause {path} {
  set start [get_full_name [get_cells -quiet -of_objects [get_property $path startpoint]]]
  set end   [get_full_name [get_cells -quiet -of_objects [get_property $path endpoint]]]
  set cells {}
  set nets  {}
  foreach point [get_property $path points] {
    set pin  [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell]} {
      lappend cells [get_full_name $cell]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      lappend nets [get_full_name $net]
    }
  }
  foreach cell $cells {
    if {[dict exists $::mask_cells $cell]} {
      return mask
    }
  }
  if {[dict exists $::new_regs $start] || [dict exists $::new_regs $end]} {
    return new_logic
  }
  foreach cell $cells {
    if {[dict exists $::new_cells $cell]} {
      return new_logic
    }
  }
  if {[dict exists $::clock_regs $start] || [dict exists $::clock_regs $end]} {
    return clock_load
  }
  foreach net $nets {
    if {[dict exists $::loaded_nets $net]} {
      return new_load
    }
  }
  foreach net $nets {
    if {[dict exists $::rerouted_nets $net]} {
      return rerouted
    }
  }
  return other
}

proc report_causes {stage limit} {
  set counts [dict create]
  set worst  [dict create]
  set worst_end [dict create]
  set lost   [dict create]
  foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $limit] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[string match u_bank* $endpoint]} continue
    set slack [get_property $path slack]
    set cause [path_cause $path]
    dict incr counts $cause
    if {![dict exists $worst $cause] || $slack < [dict get $worst $cause]} {
      dict set worst $cause $slack
      dict set worst_end $cause $endpoint
    }
    if {[dict exists $::slack_v11 $endpoint]} {
      set before [dict get $::slack_v11 $endpoint]
      set loss [expr {$before - $slack}]
      if {![dict exists $lost $cause] || $loss > [dict get $lost $cause]} {
        dict set lost $cause $loss
      }
    }
  }
  foreach cause {mask new_logic clock_load new_load rerouted other} {
    if {![dict exists $counts $cause]} continue
    set loss [expr {[dict exists $lost $cause] ? [format %.1f [dict get $lost $cause]] : "n/a"}]
    puts [format "eco: %-10s causes %-10s endpoints %5d worst %8.1f most_lost %6s at %s" $stage $cause \
      [dict get $counts $cause] [dict get $worst $cause] $loss [dict get $worst_end $cause]]
  }
}

puts "eco: [dict size $mask_cells] mask gates, [dict size $new_cells] other new cells, [dict size $new_regs] new registers, [dict size $clock_regs] sinks beside the new leaf buffers, [dict size $loaded_nets] nets with new loads"
report_causes before 0
puts "eco: before [llength [failing_paths $margin]] endpoints under their goal"

# ----------------------------------------------------------------------------
# Setup: flavour swaps
# ----------------------------------------------------------------------------

set swapped [dict create]

# Next faster flavour of a cell that may change, or an empty string. The
# clock tree is frozen, so its buffers and clock gates keep their flavour.
proc faster_master {inst} {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master isBlock] || [$master getType] ne "CORE"} {
    return ""
  }
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavour]} {
    return ""
  }
  if {[string match ICG* [$master getName]] || [string match *DLL* [$master getName]] ||
      [string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    return ""
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set next [expr {$flavour eq "R" ? "L" : "SL"}]
  set faster [[ord::get_db] findMaster ${stem}${next}]
  if {$faster eq "NULL"} {
    return ""
  }
  return $faster
}

# Cells of a path by estimated gain: the cell's delay on the path times the
# speed-up of its next flavour at the slow corner (about a fifth from RVT to
# LVT and a sixth from LVT to SLVT in the kit's tables)
proc ranked_cells {path} {
  set ranked {}
  set previous ""
  foreach point [get_property $path points] {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ne "NULL" && $inst ne ""} {
        set faster [faster_master $inst]
        if {$faster ne ""} {
          set factor [expr {[string match *_R [[$inst getMaster] getName]] ? 0.20 : 0.17}]
          lappend ranked [list [expr {($arrival - $previous) * $factor}] $inst $faster]
        }
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 0 $ranked]
}

proc endpoint_slack {endpoint} {
  set path [lindex [find_timing_paths -path_delay max -scene slow -to [get_pins $endpoint] \
                      -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    return 1e30
  }
  return [get_property $path slack]
}

# Worst endpoint first; each step swaps the cell of best gain on the
# endpoint's present worst path and times it again
set steps 0
for {set round 1} {$round <= 4} {incr round} {
  set failing [failing_paths $margin]
  if {![llength $failing]} break
  set before $steps
  foreach path $failing {
    set endpoint [get_full_name [get_property $path endpoint]]
    set target [goal $endpoint]
    set slack [endpoint_slack $endpoint]
    while {$slack < $target} {
      set worst [lindex [find_timing_paths -path_delay max -scene slow -to [get_pins $endpoint] \
                           -group_path_count 1 -endpoint_path_count 1] 0]
      set best [lindex [ranked_cells $worst] 0]
      if {$best eq ""} break
      lassign $best gain inst faster
      if {![dict exists $swapped [$inst getName]]} {
        dict set swapped [$inst getName] [[$inst getMaster] getName]
      }
      $inst swapMaster $faster
      incr steps
      set slack [endpoint_slack $endpoint]
    }
  }
  report_corners swaps_$round
  puts "eco: round $round, [expr {$steps - $before}] flavour steps, [dict size $swapped] cells changed"
  if {$steps == $before} break
}

# A swap on a path that now misses hold at either corner is undone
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

# ----------------------------------------------------------------------------
# Recovery of the swaps
# ----------------------------------------------------------------------------

# Worst setup slack, against its goal, of the paths through a cell and
# through the drivers of its inputs, whose load the flavour can change
proc keeps_goals {inst} {
  set pins {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$term isOutputSignal]} {
      lappend pins [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
    } else {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend pins [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        }
      }
    }
  }
  foreach pin $pins {
    if {![llength $pin] || [get_property $pin slack_max] >= $::margin} continue
    foreach path [find_timing_paths -path_delay max -scene slow -through $pin -group_path_count 20 \
                    -endpoint_path_count 1 -slack_max $::margin] {
      set endpoint [get_full_name [get_property $path endpoint]]
      if {[string match u_bank* $endpoint]} continue
      if {[get_property $path slack] < [goal $endpoint]} {
        return 0
      }
    }
  }
  return 1
}

# Cells with most slack first, each back to its old flavour in one step
set candidates {}
foreach name [dict keys $swapped] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq [dict get $swapped $name]} continue
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  lappend candidates [list $worst $inst]
}
set returned 0
foreach entry [lsort -real -decreasing -index 0 $candidates] {
  set inst [lindex $entry 1]
  set faster [$inst getMaster]
  $inst swapMaster [$db findMaster [dict get $swapped [$inst getName]]]
  if {[keeps_goals $inst]} {
    incr returned
  } else {
    $inst swapMaster $faster
  }
}
report_corners recovery
puts "eco: recovery, $returned of [llength $candidates] changed cells back to their old flavour"

set count 0
set flavour_steps [dict create]
set channel [open $::env(RESULTS_DIR)/ring_age_swaps.txt w]
foreach name [lsort [dict keys $swapped]] {
  set master [[[$block findInst $name] getMaster] getName]
  if {$master ne [dict get $swapped $name]} {
    puts $channel "$name [dict get $swapped $name] $master"
    regexp {_ASAP7_75t_([A-Z]+)$} [dict get $swapped $name] -> from
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> to
    dict incr flavour_steps "$from>$to"
    incr count
  }
}
close $channel
puts "eco: $count cells changed flavour ($flavour_steps)"
report_causes after 0
puts "eco: after [llength [failing_paths $margin]] endpoints under their goal"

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
