# ============================================================================
# report_bank_outputs.tcl
# Bank output nets by reach and routed slew
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

# Each net that a bank output pin drives, with the distance to its farthest
# load and the worst slew at its loads against their limit, at the slow corner
set block [ord::get_db_block]
set rows {}
foreach bank [$block getInsts] {
  if {![[$bank getMaster] isBlock]} continue
  foreach term [$bank getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    set pin [$term getBBox]
    set reach 0
    set slew 0.0
    set loads 0
    foreach load [$net getITerms] {
      if {$load eq $term} continue
      set box [$load getBBox]
      set reach [expr {max($reach, abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter]))}]
      set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
      set value [get_property [get_pins $name] slew_max]
      set slew [expr {max($slew, $value)}]
      incr loads
    }
    lappend rows [list [$bank getName]/[[$term getMTerm] getName] [$net getName] $loads \
      [ord::dbu_to_microns $reach] $slew]
  }
}

set channel [open $::env(REPORT_FILE) w]
puts $channel [format "%-28s %-28s %5s %9s %9s" pin net loads reach_um slew_ps]
set over 0
foreach row [lsort -real -decreasing -index 4 $rows] {
  puts $channel [format "%-28s %-28s %5d %9.1f %9.1f" {*}$row]
  if {[lindex $row 4] > $::env(REPORT_SLEW_LIMIT)} {
    incr over
  }
}
close $channel
puts "bank outputs: [llength $rows] nets, $over over $::env(REPORT_SLEW_LIMIT) ps at a load"
