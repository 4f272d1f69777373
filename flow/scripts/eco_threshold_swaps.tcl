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

# Timing reads the routed SPEF with its vias, since the router's own
# extraction leaves them out and read the last misses up to 10 ps kinder.
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
source $::env(BANK_BUDGETS_TCL)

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
  set faster [[ord::get_db] findMaster ${stem}SL]
  if {$faster eq "NULL"} {
    return 0
  }
  $inst swapMaster $faster
  return 1
}

set block [ord::get_db_block]
set swap_file $::env(RESULTS_DIR)/eco_swaps.txt
report_corners eco_before
report_bank_budgets eco_before

if {$::env(ECO_STEP) eq "plan"} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # The tree reaches the bank clock pins through three or four buffers,
  # and the end banks up to 30 ps past their 200 ps latency budget. The
  # buffers on the way to a bank clock pin that is later than the target
  # take the fastest flavour, from the pin up, until it is early enough.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(ECO_BLOCK_MASTERS)} continue
    set pin [get_pins [$inst getName]/clk]
    set arrival [get_property $pin arrival_max_rise]
    set net [[$inst findITerm clk] getNet]
    set swapped {}
    while {$arrival > $::env(ECO_BLOCK_CLOCK_LATENCY) && $net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set buffer [$driver getInst]
      if {[fastest_flavour [get_cells [$buffer getName]]]} {
        lappend swapped [$buffer getName]
        set arrival [get_property $pin arrival_max_rise]
      }
      set net "NULL"
      foreach term [$buffer getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          set net [$term getNet]
        }
      }
    }
    puts [format "eco: %s/clk at %.1f ps, %d clock buffers to the fastest flavour" \
      [$inst getName] $arrival [llength $swapped]]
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
read_spef $::env(ECO_SPEF)
report_corners eco_swaps

# The repair stops short of the margin where its own moves run out, and it
# leaves slew alone. Every cell on a path under the margin, and the driver of
# every pin over nine tenths of its slew limit, then takes the fastest
# flavour, in a few rounds.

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
report_bank_budgets eco_final
puts "eco: $count cells swapped to another flavour"
foreach corner $::env(CORNERS) {
  if {[worst_slack -scene $corner -min] < 0} {
    puts "Error: eco: the swaps break hold at $corner"
    exit 1
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
