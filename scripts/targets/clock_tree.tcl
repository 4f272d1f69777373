# ============================================================================
# clock_tree.tcl
# Clock insertion and skew across both levels
# ============================================================================

source scripts/targets/database.tcl

# Limits in ps by clock
set insertion_limit(clk)     595.0
set insertion_limit(axi_clk) 714.0
set skew_limit               100.0

# The figures come from the flat timing run, at SS with propagated clocks,
# which must have read the databases that are newest now.
set work $build_dir/targets/flat_timing
if {![file exists $work/clocks_func_SS.txt]} {
  verdict clock_tree 0 "no flat timing run to read"
}
foreach level {llc_bank llc_slice} {
  set channel [open $work/$level.source]
  set source [gets $channel]
  close $channel
  set stage [lindex $source 1]
  puts "clock_tree: $level $stage.odb, as flat timing read it"
  set odb [lindex [newest_database $level] 2]
  if {$odb eq "" || [file tail $odb] ne "$stage.odb" || [file mtime $odb] != [lindex $source 5]} {
    verdict clock_tree 0 "flat timing read $level $stage, which is no longer the newest database"
  }
}

set channel [open $work/clocks_func_SS.txt]
set lines [split [string trim [read $channel]] \n]
close $channel
if {[lindex $lines 0] ne "propagated"} {
  verdict clock_tree 0 "the top has no clock tree yet, so flat timing ran with ideal clocks"
}

# Arrivals by clock and context: sinks, earliest and latest
foreach line [lrange $lines 1 end] {
  lassign $line clock context sinks earliest latest
  set arrival($clock,$context) [list $earliest $latest]
  dict lappend contexts $clock $context
}

proc spread {clock contexts} {
  global arrival
  set earliest {}
  set latest   {}
  foreach context $contexts {
    if {![info exists arrival($clock,$context)]} continue
    lappend earliest [lindex $arrival($clock,$context) 0]
    lappend latest   [lindex $arrival($clock,$context) 1]
  }
  list [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest]
}

# Each bank context is the bank with the top's sinks, and the whole slice
# is every sink of the clock.
set pass 1
set worst_skew 0.0
foreach clock {clk axi_clk} {
  if {![dict exists $contexts $clock]} {
    verdict clock_tree 0 "flat timing found no sink of $clock"
  }
  set banks [lsearch -all -inline [dict get $contexts $clock] u_bank*]
  set cases [lmap bank $banks {list $bank [list top $bank]}]
  lappend cases [list slice [dict get $contexts $clock]]
  foreach entry $cases {
    lassign $entry name members
    lassign [spread $clock $members] earliest latest
    set skew [expr {$latest - $earliest}]
    set ok [expr {$latest <= $insertion_limit($clock) && $skew <= $skew_limit}]
    puts [format "clock_tree: %-8s %-8s insertion %6.1f ps, skew %6.1f ps%s" \
      $clock $name $latest $skew [expr {$ok ? "" : ", over"}]]
    set pass [expr {$pass && $ok}]
    set worst_skew [expr {max($worst_skew, $skew)}]
  }
  set insertion($clock) $latest
}

verdict clock_tree $pass [format "insertion %.0f ps on clk and %.0f ps on axi_clk, limits %.0f and %.0f ps; skew %.0f ps, limit %.0f ps" \
  $insertion(clk) $insertion(axi_clk) $insertion_limit(clk) $insertion_limit(axi_clk) $worst_skew $skew_limit]
