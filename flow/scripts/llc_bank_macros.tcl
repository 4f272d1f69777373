# ============================================================================
# llc_bank_macros.tcl
# Bank SRAM columns placed by lane
# ============================================================================

# Each lane is a column of two data SRAMs with the check SRAM on top. The SRAM
# pins lie on M4 along the west edge, so lanes 0 and 2 are mirrored to face
# lanes 1 and 3 across channels A and B:
#
#   lane 0 (MY) | channel A | lane 1 (R0) lane 2 (MY) | channel B | lane 3 (R0)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]

set site_width 0.054
set row_height 0.27

# ----------------------------------------------------------------------------
# Find the SRAMs
# ----------------------------------------------------------------------------

set column_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {![regexp {u_lane([0-3])_(data0|data1|check)} [$inst getName] -> lane role]} {
    error "Bank macro [$inst getName] belongs to no lane."
  }
  dict set sram $lane $role $inst
  if {$role eq "data0"} {
    set column_width [expr {[$master getWidth] / double($dbu)}]
  }
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# Edge strips hold the express port buffers. Lanes 1 and 2 stand back to back
# with a gap of two halos, and the two channels share the rest.
set edge_strip 4.32
set middle_gap 4.32
set channel [expr {($core_width - 2 * $edge_strip - $middle_gap - 4 * $column_width) / 2}]

set column_left [dict create]
dict set column_left 0 [expr {$core_left + $edge_strip}]
dict set column_left 1 [expr {[dict get $column_left 0] + $column_width + $channel}]
dict set column_left 2 [expr {[dict get $column_left 1] + $column_width + $middle_gap}]
dict set column_left 3 [expr {[dict get $column_left 2] + $column_width + $channel}]

# Positions round up to the site and row grid, so stacked SRAMs never overlap
proc snap {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

# ----------------------------------------------------------------------------
# Place
# ----------------------------------------------------------------------------

# The columns stand on the south core edge, so no short rows lie below them.
foreach lane {0 1 2 3} {
  set mirrored [expr {$lane % 2 == 0}]
  set orient   [expr {$mirrored ? "MY" : "R0"}]
  set left     [dict get $column_left $lane]
  set bottom   $core_bottom

  foreach role {data0 data1 check} {
    set inst   [dict get $sram $lane $role]
    set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]

    # The narrow check SRAM keeps its pins in line with the data SRAMs
    set x [expr {$mirrored ? $left + $column_width - $width : $left}]
    set x [snap $x $core_left $site_width]
    set y [snap $bottom $core_bottom $row_height]

    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set bottom [expr {$y + $height}]
  }
}

puts [format "Bank channels A and B are %.2f um wide." $channel]
