# ============================================================================
# read_check.tcl
# Fresh read of one hand-off SDC, with its slack
# ============================================================================

set level     $::env(LEVEL)
set mode      $::env(MODE)
set corner    $::env(CORNER)
set sdc       $::env(SDC)
set netlist   $::env(NETLIST)
set spef      $::env(SPEF)
set report    $::env(SIGNOFF_REPORT)
set work      $::env(HANDOFF_WORK)
set label     "read_check: $level $mode $corner"

# ----------------------------------------------------------------------------
# Libraries and hand-off views
# ----------------------------------------------------------------------------

suppress_msg 1212
source scripts/handoff/libraries.tcl

read_verilog $netlist
link_design $level

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The read echoes every line, so a line that is never echoed was left unread
# when the read stopped. Any other output is a message of the tool, and any
# message fails the check, an object that matches nothing first among them.
set sta_continue_on_error 0
set failures {}

set channel [open $sdc]
set expected {}
set number 0
foreach line [split [read $channel] \n] {
  incr number
  if {$line ne ""} {
    lappend expected $number $line
  }
}
close $channel
set total [expr {[llength $expected] / 2}]

sta::redirect_string_begin
set stopped [catch {read_sdc -echo $sdc} message]
set echo [split [sta::redirect_string_end] \n]

set read 0
set number 0
set unmatched 0
set messages 0
foreach line $echo {
  if {$read < $total && $line eq [lindex $expected [expr {2 * $read + 1}]]} {
    set number [lindex $expected [expr {2 * $read}]]
    incr read
    continue
  }
  if {$line eq ""} {
    continue
  }
  incr messages
  incr unmatched [regexp { not found\.$} $line]
  puts "$label: $sdc line $number: $line"
}
if {$stopped} {
  incr messages
  incr unmatched [regexp { not found\.$} $message]
  puts "$label: $sdc line $number stopped the read: $message"
}
if {$messages} {
  lappend failures "$messages messages in the read, $unmatched of them on an object that matches nothing"
}
if {$read < $total} {
  lappend failures "[expr {$total - $read}] of $total lines unread"
}

foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

sta::redirect_string_begin
set stopped [catch {read_spef $spef} message]
set parasitic_messages [string trim [sta::redirect_string_end]]
if {$stopped || $parasitic_messages ne ""} {
  puts "$parasitic_messages\n$message"
  lappend failures "the parasitics did not read cleanly"
}

# ----------------------------------------------------------------------------
# Slack against sign-off
# ----------------------------------------------------------------------------

# Sign-off's figures are in ns to six places. The same reads give them to
# within rounding, so a gap over 0.1 ps means that the file differs.
set tolerance 0.1
set channel [open $report]
set figures [read $channel]
close $channel

set results {}
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  set key ${check}_slack_${mode}_${corner}_ns
  if {![regexp "\"$key\": (\[-0-9.eE+\]+)" $figures -> reference]} {
    lappend failures "sign-off's report holds no $key"
    lappend results [format "%s %+.3f ps (sign-off none)" $check $slack]
    continue
  }
  set reference [expr {$reference * 1000.0}]
  lappend results [format "%s %+.3f ps (sign-off %+.3f)" $check $slack $reference]
  if {abs($slack - $reference) > $tolerance} {
    lappend failures [format "%s slack %+.3f ps is %.3f ps from sign-off's" $check $slack [expr {$slack - $reference}]]
  }
}

puts "$label: $sdc, unmatched $unmatched, [join $results {, }]"
foreach failure $failures {
  puts "$label: $failure"
}
if {[llength $failures]} {
  puts "$label: FAIL"
  exit 1
}
puts "$label: PASS"
