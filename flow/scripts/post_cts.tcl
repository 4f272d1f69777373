# ============================================================================
# post_cts.tcl
# Macro clock pins, constraints and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------------

# Leaf nets are those that reach register clock pins, each with the place
# of its driver.
set leaves [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set box [[$term getInst] getBBox]
      dict set leaves [$net getName] [list $net [$box xCenter] [$box yCenter]]
    }
  }
}

# Each macro clock pin gets a buffer of its own, fed from the net that
# feeds the leaf buffer nearest to it, so the macro is clocked with the
# registers around it. A macro pin loads 25 fF, which hung on a leaf net
# would slow that leaf's registers too, hence the strong buffer.
set macro_buffer [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER_CELL)]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  set term [[$block findInst $inst_name] findITerm $pin_name]
  set box  [$term getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  set leaf_buffer ""
  foreach leaf_term [$best getITerms] {
    if {[$leaf_term isOutputSignal]} {
      set leaf_buffer [$leaf_term getInst]
    }
  }
  set feed ""
  foreach leaf_term [$leaf_buffer getITerms] {
    if {[$leaf_term isInputSignal] && [$leaf_term getNet] ne "NULL"} {
      set feed [$leaf_term getNet]
    }
  }

  set buffer [odb::dbInst_create $block $macro_buffer "macro_clock_buffer_$index"]
  set net    [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  foreach buffer_term [$buffer getITerms] {
    if {[$buffer_term isInputSignal]} {
      $buffer_term connect $feed
    } elseif {[$buffer_term isOutputSignal]} {
      $buffer_term connect $net
    }
  }
  $term connect $net
  $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s driven by %s from %s" $inst_name $pin_name [$buffer getName] [$feed getName]]
  incr index
}
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains along the tree
# ----------------------------------------------------------------------------

# A level that names SCAN_RESTITCH_TCL orders its chains again by leaf
if {[info exists ::env(SCAN_RESTITCH_TCL)]} {
  source $::env(SCAN_RESTITCH_TCL)
}

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which the
# constraints can measure only once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(CLOCKED_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner $::env(CORNERS) {
  puts [format "post_cts %-5s setup_wns %8.1f setup_tns %10.1f hold_wns %8.1f" $corner \
    [worst_slack -scene $corner -max] [total_negative_slack -scene $corner -max] \
    [worst_slack -scene $corner -min]]
}
report_clock_skew

# Bank port groups of the top against their budgets
if {[info exists ::env(BANK_BUDGETS_TCL)]} {
  source $::env(BANK_BUDGETS_TCL)
  report_bank_budgets clock_tree
}
