# ============================================================================
# utilization.tcl
# Bank utilization on its newest database
# ============================================================================

source scripts/targets/database.tcl

# The band is the floorplan check's on the placed bank. The core is fixed,
# so the clock tree and hold buffers of the routed bank must fit in it too.
set target    52.0
set tolerance 3.0

set database [newest_database llc_bank]
if {![llength $database]} {
  verdict utilization 0 "llc_bank has no placed database yet"
}
lassign $database stage kind odb
puts "utilization: llc_bank $stage.odb ($kind)"
read_db $odb

# Cells, taps and macros over the core; fill and decap cells are spacers
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set area(cells)  0.0
set area(taps)   0.0
set area(macros) 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getType] {
    CORE_SPACER  { continue }
    CORE_WELLTAP { set group taps }
    BLOCK        { set group macros }
    default      { set group cells }
  }
  set area($group) [expr {$area($group) + [ord::dbu_to_microns [$master getWidth]] \
                                          * [ord::dbu_to_microns [$master getHeight]]}]
}

foreach group {cells taps macros} {
  puts [format "utilization: %-6s %9.1f um2" $group $area($group)]
}
puts [format "utilization: core   %9.1f um2" $core_area]

set used [expr {$area(cells) + $area(taps) + $area(macros)}]
set utilization [expr {100.0 * $used / $core_area}]
verdict utilization [expr {abs($utilization - $target) <= $tolerance}] \
  [format "%.1f%% on llc_bank %s, limit %.0f%% +/- %.0f points" $utilization $stage $target $tolerance]
