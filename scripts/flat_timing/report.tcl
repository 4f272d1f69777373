# ============================================================================
# report.tcl
# Flat timing report and verdict by bank context
# ============================================================================

set work   $::env(FLAT_WORK)
set report $::env(FLAT_REPORT)
set banks  {u_bank0 u_bank1 u_bank2 u_bank3}
set runs   {func SS func FF shift SS shift FF}

proc lines {path} {
  set channel [open $path]
  set text [string trim [read $channel]]
  close $channel
  split $text \n
}

set out [open $report w]
proc say {args} {
  global out
  puts $out [join $args]
}

say "Flat timing of llc_slice with u_bank0 to u_bank3"
say ""

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

say "Databases read"
set signoff_inputs 1
foreach level {llc_bank llc_slice} {
  lassign [lindex [lines $work/$level.source] 0] name stage kind parasitics tree
  say [format "  %-9s %-12s %-32s parasitics %s" $level $stage.odb ($kind) $parasitics]
  if {$parasitics ne "extracted"} {
    set signoff_inputs 0
  }
}
set clocks [lines $work/clocks_func_SS.txt]
if {[lindex $clocks 0] eq "ideal"} {
  say "  Clocks are ideal, because the top has no clock tree yet."
  set signoff_inputs 0
} else {
  say "  Clocks are propagated through the trees of both levels."
}
say ""

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

say "Worst slack in ps as setup/hold, on paths into, out of and within each bank"
say [format "  %-5s %-6s %-8s %14s %14s %14s  %s" mode corner context into out within "worst setup endpoint"]
foreach {mode corner} $runs {
  foreach line [lines $work/slack_${mode}_$corner.txt] {
    lassign $line context part setup hold endpoint
    set cell($context,$part) $setup/$hold
    foreach side {setup hold} {
      set value [set $side]
      if {$value eq "none"} continue
      if {![info exists worst($context,$side)] || $value < [lindex $worst($context,$side) 0]} {
        set worst($context,$side) [list $value "$mode $corner"]
      }
      if {$side eq "setup" && (![info exists run_worst($context)] || $value < [lindex $run_worst($context) 0])} {
        set run_worst($context) [list $value $endpoint]
      }
    }
  }
  foreach context $banks {
    say [format "  %-5s %-6s %-8s %14s %14s %14s  %s" $mode $corner $context \
      $cell($context,into) $cell($context,out) $cell($context,within) [lindex $run_worst($context) 1]]
  }
  say [format "  %-5s %-6s %-8s %44s  %s" $mode $corner all $cell(all,all) [lindex $run_worst(all) 1]]
  array unset run_worst
}
say ""

# ----------------------------------------------------------------------------
# Bank port budgets
# ----------------------------------------------------------------------------

say "Time outside each bank in ps against the bank constraint set, with the"
say "worst setup slack through the group and the port of the longest time. In"
say "shift each budget grows by the difference of the periods (10 ns - 937 ps)."
foreach {mode corner} $runs {
  say "  $mode $corner"
  say [format "  %-8s %-12s %-4s %7s %9s %9s  %s" context group dir budget measured slack port]
  foreach line [lines $work/budgets_${mode}_$corner.txt] {
    lassign $line context group direction budget measured slack port
    say [format "  %-8s %-12s %-4s %7s %9s %9s  %s" $context $group $direction $budget $measured $slack $port]
    if {$measured ne "none" && $measured > $budget} {
      lappend over($context) "$group [format %.1f $measured] > $budget ($mode $corner)"
    }
  }
}
say ""

say "Clock arrival in ps at register and macro clock pins, func SS"
if {[llength $clocks] > 1} {
  say [format "  %-8s %-8s %6s %9s %9s" clock context sinks earliest latest]
  foreach line [lrange $clocks 1 end] {
    say [format "  %-8s %-8s %6s %9s %9s" {*}$line]
  }
} else {
  say "  not measured with ideal clocks"
}
say ""

# ----------------------------------------------------------------------------
# Summary by context
# ----------------------------------------------------------------------------

say "Summary"
set failures 0
foreach context [concat $banks all] {
  set pass 1
  set text {}
  foreach side {setup hold} {
    if {![info exists worst($context,$side)]} {
      lappend text "$side not timed"
      set pass 0
      continue
    }
    lassign $worst($context,$side) value run
    lappend text "$side $value ps ($run)"
    set pass [expr {$pass && $value >= 0}]
  }
  if {$context ne "all"} {
    if {[info exists over($context)]} {
      lappend text "over budget: [join $over($context) {, }]"
      set pass 0
    } else {
      lappend text "within every budget"
    }
  }
  set line [format "flat_timing: %-8s %s: %s" $context [join $text {, }] [expr {$pass ? "PASS" : "FAIL"}]]
  say "  $line"
  puts $line
  incr failures [expr {!$pass}]
}
close $out

if {!$signoff_inputs} {
  puts "flat_timing: estimate only, the inputs are not both routed with trees; report $report: FAIL"
  exit 1
}
puts "flat_timing: $failures of 5 contexts fail; report $report: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
