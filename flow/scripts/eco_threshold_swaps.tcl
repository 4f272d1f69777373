# ============================================================================
# eco_threshold_swaps.tcl
# Threshold swaps on the routed top
# ============================================================================

# The last setup misses of the routed top lie on long spine paths. Every
# cell flavour of the kit has the same footprint, so a swap to a faster
# flavour moves no cell and no wire. Timing is taken from the extracted
# routes. A first session lets the repair find the swaps; it may also pad
# hold ends or resize cells, which would need placing and routing, so a
# second session starts again from the routed database and makes the
# flavour swaps alone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

proc report_corners {stage} {
  foreach corner $::env(CORNERS) {
    puts [format "%s %-5s setup_wns %8.1f setup_tns %10.1f hold_wns %8.1f" $stage $corner \
      [worst_slack -scene $corner -max] [total_negative_slack -scene $corner -max] \
      [worst_slack -scene $corner -min]]
  }
}

proc function_of {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} function
  return $function
}

set block [ord::get_db_block]
set swap_file $::env(RESULTS_DIR)/eco_swaps.txt
report_corners eco_before

if {$::env(ECO_STEP) eq "plan"} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
  report_corners eco_plan
  set channel [open $swap_file w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    set before [dict get $masters $name]
    set after  [[$inst getMaster] getName]
    if {$before ne $after && [function_of $before] eq [function_of $after]} {
      puts $channel "$name $after"
    }
  }
  close $channel
  exit
}

# Flavour swaps alone
set count 0
set channel [open $swap_file]
while {[gets $channel line] >= 0} {
  lassign $line name master
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  incr count
}
close $channel
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_corners eco_swaps

# The repair stops short of the margin where its own moves run out, and it
# leaves slew alone. Every cell on a path under the margin, and the driver of
# every pin over nine tenths of its slew limit, then takes the fastest
# flavour, in a few rounds.
proc fastest_flavour {cell} {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
    return 0
  }
  set faster [[ord::get_db] findMaster ${stem}SL]
  if {$faster eq "NULL"} {
    return 0
  }
  $inst swapMaster $faster
  return 1
}

set slew_fraction 0.9
for {set round 1} {$round <= 3} {incr round} {
  set changed 0
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $::env(ECO_SETUP_MARGIN)] {
    foreach point [get_property $path points] {
      incr changed [fastest_flavour [get_cells -of_objects [get_property $point pin]]]
    }
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[llength $line] < 4 || ![string is double -strict [lindex $line 1]]} continue
    lassign $line name limit slew
    if {$slew < $slew_fraction * $limit} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      incr changed [fastest_flavour [get_cells -of_objects $driver]]
    }
  }
  incr count $changed
  report_corners eco_round_$round
  puts "eco: round $round, $changed more cells to the fastest flavour"
  if {!$changed} break
}

report_corners eco_final
puts "eco: $count cells swapped to another flavour"
foreach corner $::env(CORNERS) {
  if {[worst_slack -scene $corner -min] < 0} {
    puts "Error: eco: the swaps break hold at $corner"
    exit 1
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
