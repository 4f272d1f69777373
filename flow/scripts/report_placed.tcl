# ============================================================================
# report_placed.tcl
# Slack, area and cell figures of a placed database
# ============================================================================

# Run through the layout flow's "run" target, which sets its environment.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing by corner
# ----------------------------------------------------------------------------

foreach corner $::env(CORNERS) {
  set setup [sta::worst_slack_cmd max]
  puts [format "corner %-5s setup_wns %8.1f setup_tns %10.1f hold_wns %8.1f" $corner \
    [worst_slack -scene $corner -max] [total_negative_slack -scene $corner -max] \
    [worst_slack -scene $corner -min]]
}

report_checks -path_delay max -group_path_count 10 -format end -scene slow
report_checks -path_delay max -scene slow -fields {fanout cap slew} -digits 1

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------

set cells 0
set slvt  0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

puts [format "cells %d slvt_pct %.1f cell_area %.0f macro_area %.0f core_area %.0f utilization_pct %.1f" \
  $cells [expr {100.0 * $slvt / $cells}] $cell_area $macro_area $core_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
