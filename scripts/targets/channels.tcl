# ============================================================================
# channels.tcl
# Channels between banks and spine on the top
# ============================================================================

source scripts/targets/database.tcl

set limit 12.0

set database [newest_database llc_slice]
if {![llength $database]} {
  verdict channels 0 "llc_slice has no placed database yet"
}
lassign $database stage kind odb
puts "channels: llc_slice $stage.odb ($kind)"
read_db $odb

set block [ord::get_db_block]
proc microns {value} {
  ord::dbu_to_microns $value
}

# Banks from west to east
set banks {}
set others {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {^u_bank[0-3]$} [$inst getName]]} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  } else {
    lappend others $inst
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
if {[llength $banks] != 4} {
  verdict channels 0 "[llength $banks] banks placed on llc_slice $stage, the row holds 4"
}

set widest 0.0
set missing 0
proc record {text width} {
  global widest
  puts [format "channels: %-32s %6.2f um" $text $width]
  set widest [expr {max($widest, $width)}]
}

# Between neighbouring banks
foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
  record "[$west getName] to [$east getName]" \
    [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
}

# The spine starts at the lowest row or macro above a bank, where one of
# them overlaps the bank's width.
foreach bank $banks {
  set box [$bank getBBox]
  set lowest ""
  foreach object [concat [$block getRows] $others] {
    set other [$object getBBox]
    if {[$other xMax] <= [$box xMin] || [$other xMin] >= [$box xMax]} continue
    if {[$other yMin] < [$box yMax]} continue
    if {$lowest eq "" || [$other yMin] < $lowest} {
      set lowest [$other yMin]
    }
  }
  if {$lowest eq ""} {
    puts "channels: nothing of the spine stands above [$bank getName]"
    incr missing
    continue
  }
  record "[$bank getName] to the spine" [microns [expr {$lowest - [$box yMax]}]]
}

verdict channels [expr {!$missing && $widest <= $limit}] \
  [format "widest %.2f um on llc_slice %s, limit %.0f um" $widest $stage $limit]
