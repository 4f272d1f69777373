# ============================================================================
# repair_paths.tcl
# Worst setup path through each top repair buffer
# ============================================================================

set report_name repair_buffers
set design      $::env(LEVEL)
set corner      SS
set def         $::env(DEF_FILE)
set spef        $::env(SPEF_FILE)
set lefs        $::env(LEF_FILES)
set work        $::env(REPORT_WORK)
source scripts/reports/read_layout.tcl

source scripts/reports/worst_path.tcl

set patterns {rebuffer* split* load_slew* max_cap* max_length* wire* fanout*}

# ----------------------------------------------------------------------------
# Start: the worst path that reaches the buffer's output
# ----------------------------------------------------------------------------

proc worst_start {pin} {
  set start "-"
  set least 1e30
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      set slack [$path slack]
      if {$slack < $least} {
        set least $slack
        set start [get_full_name [[$path start_path] pin]]
      }
    }
    $paths finish
  }
  return $start
}

# ----------------------------------------------------------------------------
# Every repair buffer
# ----------------------------------------------------------------------------

set buffers [get_cells -quiet $patterns]
if {![llength $buffers]} {
  report_fail "no repair buffer in $def"
}

set channel [open $::env(PATHS_FILE).new w]
foreach buffer $buffers {
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  if {[llength $output] != 1} {
    report_fail "[get_full_name $buffer] has [llength $output] outputs"
  }
  set slack [slack_of $output max]
  set slack [expr {$slack < 1e30 ? [format %.1f $slack] : "-"}]
  lassign [worst_end $output max] end port timed
  puts $channel [format "%s %s %s %s %s" [get_full_name $buffer] $slack [worst_start $output] \
    [get_full_name $end] [expr {$timed ? "timed" : "untimed"}]]
}
close $channel
file rename -force $::env(PATHS_FILE).new $::env(PATHS_FILE)
puts "$report_name: [llength $buffers] repair buffers timed at $corner on [file tail $spef]"
