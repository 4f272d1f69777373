# ============================================================================
# eco_threshold_recovery.tcl
# Slower flavours on paths with slack
# ============================================================================

# Every flavour of a kit cell has the same footprint, so a swap moves no
# cell and no wire. Timing comes from the routed SPEF with its vias. Cells
# go from SLVT to LVT, then from LVT to RVT, those with most slack first,
# and a swap stands only if the worst setup path through the cell keeps
# ECO_RECOVERY_MARGIN. A cell that drives a pin over its slew limit at the
# end takes its first flavour back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
if {[info exists ::env(BANK_BUDGETS_TCL)]} {
  source $::env(BANK_BUDGETS_TCL)
}

set block  [ord::get_db_block]
set margin $::env(ECO_RECOVERY_MARGIN)
set first  [dict create]

proc report_corners {stage} {
  foreach corner $::env(CORNERS) {
    puts [format "%s %-5s setup_wns %8.1f setup_tns %10.1f hold_wns %8.1f" $stage $corner \
      [worst_slack -scene $corner -max] [total_negative_slack -scene $corner -max] \
      [worst_slack -scene $corner -min]]
  }
}

proc flavour_counts {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

# Worst setup slack through any output of the cell
proc output_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

report_corners recovery_before
puts "recovery: flavours before [flavour_counts]"

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# Clock tree cells keep their flavour, since the tree was balanced with them.
# A cell that no timed path passes, such as those of the scan enable tree
# under the functional mode's case analysis, keeps its flavour too: this
# session gives its nets no slew, and sign-off found 43 scan enable pins over
# the slew limit once they had been swapped.
set swapped 0
foreach {from to} {SL L L R} {
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp "^(.*_ASAP7_75t_)${from}\$" $master -> stem]} continue
    if {[$inst isFixed] || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} continue
    if {[string match ICG* $master] || [string match *DLL* $master]} continue
    set slack [output_slack $inst]
    if {$slack < $margin || $slack > 1e20} continue
    lappend candidates [list $slack $inst [[ord::get_db] findMaster ${stem}${to}] [$inst getMaster]]
  }
  set kept 0
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    lassign $entry before inst slower faster
    if {$slower eq "NULL"} continue
    if {![dict exists $first [$inst getName]]} {
      dict set first [$inst getName] $faster
    }
    $inst swapMaster $slower
    if {[output_slack $inst] < $margin} {
      $inst swapMaster $faster
    } else {
      incr kept
    }
  }
  incr swapped $kept
  puts [format "recovery: %d of %d %s cells to %s" $kept [llength $candidates] $from $to]
  report_corners recovery_${from}_to_${to}
}

# A swap that passed its own check can still have slowed a path through a
# neighbour's input. Any path under the margin then takes the faster
# flavour back on its cells, in a few rounds.
for {set round 1} {$round <= 3} {incr round} {
  set restored 0
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -slack_max $margin] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {![llength $cell]} continue
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || $inst eq "" || [$inst isDoNotTouch]} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
        $inst swapMaster [[ord::get_db] findMaster ${stem}L]
        incr restored
      } elseif {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} {
        $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
        incr restored
      }
    }
  }
  puts "recovery: round $round, $restored cells back to a faster flavour"
  if {!$restored} break
}

# Slew limits
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set restored 0
foreach line [split $text \n] {
  if {[llength $line] < 4 || ![string is double -strict [lindex $line 1]]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {![llength $pin]} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {$inst eq "NULL" || $inst eq "" || ![dict exists $first [$inst getName]]} continue
    if {[$inst isDoNotTouch]} continue
    $inst swapMaster [dict get $first [$inst getName]]
    incr restored
  }
}
puts "recovery: $restored drivers of pins over their slew limit back to their first flavour"

report_corners recovery_final
if {[info exists ::env(BANK_BUDGETS_TCL)]} {
  report_bank_budgets recovery_final
}
puts "recovery: $swapped swaps, flavours after [flavour_counts]"
foreach corner $::env(CORNERS) {
  if {[worst_slack -scene $corner -min] < 0} {
    puts "Error: recovery: hold fails at $corner"
    exit 1
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
