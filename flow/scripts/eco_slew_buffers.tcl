# ============================================================================
# eco_slew_buffers.tcl
# Buffers on the last slew misses of the routed top
# ============================================================================

# Setup repair strings long wires behind strong buffers, whose routed slew
# the placement estimate reads up to a tenth low. Each pin still over its
# slew limit after the threshold swaps gets a buffer at the middle of the
# wire from its driver, which takes over the loads nearer to it than to the
# driver. Only the new buffers move, and only the nets that they cut are
# routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(ECO_SLEW_BUFFER_CELL)]

proc centre {term} {
  set box [$term getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Pins over their slew limit at the slow corner
proc slew_violators {block nets pattern} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[llength $line] < 4 || ![string is double -strict [lindex $line 1]]} continue
    set name [lindex $line 0]
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} continue
    set term [$inst findITerm [string range $name [expr {$split + 1}] end]]
    set net [$term getNet]
    if {[dict exists $nets [$net getName]] || ![string match $pattern [$net getName]]} continue
    dict set nets [$net getName] [list $net $term]
  }
  return $nets
}

set nets [slew_violators $block {} *]

# The functional constraints hold scan_en low, which leaves its tree without
# slew here, while sign-off checks its slew in both modes. Loads can move
# after the tree is built, so the tree's nets are checked with scan_en free.
unset_case_analysis [get_ports scan_en]
set nets [slew_violators $block $nets scan_enable_*]
puts "eco: [dict size $nets] nets with a pin over its slew limit"
if {![dict size $nets]} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set index 0
set touched {}
set added {}
dict for {name entry} $nets {
  lassign $entry net far
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [centre $driver] driver_x driver_y
  lassign [centre $far] far_x far_y
  set x [expr {($driver_x + $far_x) / 2}]
  set y [expr {($driver_y + $far_y) / 2}]

  set buffer [odb::dbInst_create $block $master "slew_buffer_$index"]
  set driven [odb::dbNet_create $block "slew_buffer_net_$index"]
  foreach load [$net getITerms] {
    if {$load eq $driver || ![$load isInputSignal]} continue
    lassign [centre $load] load_x load_y
    set to_buffer [expr {abs($load_x - $x) + abs($load_y - $y)}]
    set to_driver [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    if {$to_buffer < $to_driver} {
      $load disconnect
      $load connect $driven
    }
  }
  foreach buffer_term [$buffer getITerms] {
    if {[$buffer_term isInputSignal]} {
      $buffer_term connect $net
    } elseif {[$buffer_term isOutputSignal]} {
      $buffer_term connect $driven
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  lappend touched $net $driven
  puts "eco: [$buffer getName] on [$net getName], [llength [$driven getITerms]] pins behind it"
  incr index
}

# Only the new buffers are legalised
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the cut nets
# ----------------------------------------------------------------------------

foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
