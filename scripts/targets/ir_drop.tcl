# ============================================================================
# ir_drop.tcl
# Static IR drop of both levels added
# ============================================================================

package require json
source scripts/targets/database.tcl

set limit 3.0

# The newest sign-off report of a level that holds the drop, wherever its
# run was written, and the layout that it was measured on
proc latest_report {level} {
  global build_dir
  set found {}
  set newest 0
  foreach path [glob -nocomplain $build_dir/*/report.json $build_dir/*/*/report.json] {
    set channel [open $path]
    set report [json::json2dict [read $channel]]
    close $channel
    if {[dict get $report name] ne $level} continue
    if {![dict exists $report figures ir_drop_pct]} continue
    if {[file mtime $path] > $newest} {
      set newest [file mtime $path]
      set found [list $path [dict get $report figures ir_drop_pct] [dict get $report inputs]]
    }
  }
  return $found
}

proc sha256 {path} {
  lindex [exec sha256sum $path] 0
}

set total 0.0
foreach level {llc_bank llc_slice} {
  set found [latest_report $level]
  if {![llength $found]} {
    verdict ir_drop 0 "no sign-off report of $level gives ir_drop_pct yet"
  }
  lassign $found path drop inputs
  puts [format "ir_drop: %-9s %5.2f%% from %s" $level $drop $path]

  # The figure must belong to the level's current routed layout
  set database [newest_database $level]
  if {![llength $database] || ![is_routed [lindex $database 0]]} {
    verdict ir_drop 0 "$level has no routed database, so its drop of $drop% is of an older layout"
  }
  # The layout's DEF must be among the report's inputs, with its hash
  set def [file rootname [lindex $database 2]].def
  set judged 0
  dict for {input hash} $inputs {
    if {[file normalize $input] ne [file normalize $def]} continue
    set judged 1
    if {![file exists $def] || $hash ne [sha256 $def]} {
      verdict ir_drop 0 "the report of $level was made on an older layout than $def"
    }
  }
  if {!$judged} {
    verdict ir_drop 0 "the report of $level was not made on $def"
  }
  set total [expr {$total + $drop}]
}

verdict ir_drop [expr {$total <= $limit}] \
  [format "%.2f%% for both levels, limit %.1f%% (bank 1%%, top 2%%)" $total $limit]
