# ============================================================================
# llc_slice_macros.tcl
# Banks along the south, tag row above the centre
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set core_width  [ord::dbu_to_microns [$core dx]]

set site_width 0.054
set row_height 0.27

# Positions round up to the site and row grid
proc snap {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# ----------------------------------------------------------------------------
# Find the macros
# ----------------------------------------------------------------------------

set tags {}
set dirs {}
set plru ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_bank([0-3])$} $name -> index]} {
    dict set banks $index $inst
  } elseif {[regexp {g_tag\\?\[([0-9]+)\\?\]} $name -> index]} {
    dict set tags $index $inst
  } elseif {[regexp {g_dir\\?\[([0-9]+)\\?\]} $name -> index]} {
    dict set dirs $index $inst
  } elseif {[regexp {u_plru_ram} $name]} {
    set plru $inst
  } else {
    error "Top macro $name has no place in the floorplan."
  }
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# One orientation, west to east, standing on the south core edge, with
# 10.8 um channels and equal columns of top rows at both ends.
set bank_channel 10.8
lassign [size_of [dict get $banks 0]] bank_width bank_height
set end_column [expr {($core_width - 4 * $bank_width - 3 * $bank_channel) / 2}]

foreach index {0 1 2 3} {
  set x [expr {$core_left + $end_column + $index * ($bank_width + $bank_channel)}]
  set x [snap $x $core_left $site_width]
  place_macro -macro_name u_bank$index -location [list $x $core_bottom] -orientation R0
  [dict get $banks $index] setPlacementStatus FIRM
}

# The command, write-data and read-return buses run along the spine row just
# above the banks to and from their north pins, and the trial routes
# overflowed there once logic filled the row. A soft blockage over the banks'
# span keeps the first 8.1 um of that row for the wires; the end columns stay
# free for the ring registers.
set bus_strip 8.1
set strip_left   [expr {$core_left + $end_column}]
set strip_right  [expr {$core_left + $core_width - $end_column}]
set strip_bottom [expr {$core_bottom + $bank_height}]
set strip [odb::dbBlockage_create $block \
  [ord::microns_to_dbu $strip_left] [ord::microns_to_dbu $strip_bottom] \
  [ord::microns_to_dbu $strip_right] [ord::microns_to_dbu [expr {$strip_bottom + 2.16 + $bus_strip}]]]
$strip setSoft

# ----------------------------------------------------------------------------
# Tag row
# ----------------------------------------------------------------------------

# The SRAM pins lie on M4 along the west edge, so rotating them would leave
# the pins on a horizontal edge. The row stays unrotated and stands in facing
# pairs, mirrored then plain, around narrow channels; back-to-back macros keep
# two halos apart. The two-port SRAM closes the row with its pins to the west.
set facing_channel 8.64
set back_gap       4.32

set row {}
foreach index [lsort -integer [dict keys $tags]] {
  lappend row [dict get $tags $index]
}
foreach index [lsort -integer [dict keys $dirs]] {
  lappend row [dict get $dirs $index]
}
lappend row $plru

set row_width  0.0
set row_height_max 0.0
set index 0
foreach inst $row {
  lassign [size_of $inst] width height
  set row_height_max [expr {max($row_height_max, $height)}]
  set row_width [expr {$row_width + $width}]
  if {$index > 0} {
    set row_width [expr {$row_width + ($index % 2 ? $facing_channel : $back_gap)}]
  }
  incr index
}
if {[llength $row] % 2 == 1} {
  # The last macro faces west across a channel, not back to back
  set row_width [expr {$row_width - $back_gap + $facing_channel}]
}

# Centred on the channel between banks 1 and 2, under a strip for the
# registers at the north pins
set centre [expr {$core_left + $core_width / 2}]
set north_strip 6.48
set x [expr {$centre - $row_width / 2}]
set y [snap [expr {$core_top - $north_strip - $row_height_max}] $core_bottom $row_height]
set index 0
foreach inst $row {
  lassign [size_of $inst] width height
  if {$index > 0} {
    set last [expr {$index == [llength $row] - 1 && [llength $row] % 2 == 1}]
    set x [expr {$x + ($index % 2 || $last ? $facing_channel : $back_gap)}]
  }
  set orient [expr {$index % 2 == 0 && !($index == [llength $row] - 1 && [llength $row] % 2 == 1) ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list [snap $x $core_left $site_width] $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width}]
  incr index
}
