# ============================================================================
# slew_gap.tcl
# Worst load slew of every net of one layout
# ============================================================================

set report_name slew_gap
set design      $::env(LEVEL)
set corner      SS
set def         $::env(DEF_FILE)
set spef        $::env(SPEF_FILE)
set lefs        $::env(LEF_FILES)
set work        $::env(REPORT_WORK)
source scripts/reports/read_layout.tcl

# ----------------------------------------------------------------------------
# Slew and limit of every pin
# ----------------------------------------------------------------------------

# The slew check lists every pin with its limit and its worst slew over
# both edges, as the repair reads them
with_output_to_variable listing {report_check_types -max_slew -max_count 100000000}
set pins 0
foreach line [split $listing \n] {
  if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit slew]} {
    set limit_of($pin) $limit
    set slew_of($pin)  $slew
    incr pins
  }
}
if {!$pins} {
  report_fail "the slew check listed no pin"
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

# A pin with its cell's master and place in um, so that a net whose cells
# were resized or moved after placement can be told apart
proc placed_pin {pin} {
  set instance [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$instance getLocation] x y
  return [format "%s=%s@%.3f,%.3f" [get_full_name $pin] [[$instance getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# One line a net: its driver and master, whether it carries a clock, its
# load of worst slew with that slew and limit, the driver and every load
# with their cells and places. Nets of the clock network are marked, since
# placement has no tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set channel [open $::env(NETS_FILE).new w]
set nets 0
foreach net [get_nets *] {
  if {[[sta::sta_to_db_net $net] getSigType] in {POWER GROUND}} continue
  set driver ""
  set master "-"
  set port [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $port]} {
    set driver [get_full_name $port]
    set master port
    set driver_place $driver
    set clock [expr {$driver in $clock_ports}]
  } else {
    set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $pin] != 1} continue
    set driver [get_full_name $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set driver_place [placed_pin $pin]
    set clock [get_property $pin is_clock]
  }

  set loads {}
  set places {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lappend loads [get_full_name $load]
    lappend places [placed_pin $load]
  }
  foreach load [get_ports -quiet -of_objects $net -filter "direction == output"] {
    lappend loads [get_full_name $load]
    lappend places [get_full_name $load]
  }
  if {![llength $loads]} continue

  set worst "-"
  set worst_slew -1.0
  foreach load $loads {
    if {[info exists slew_of($load)] && $slew_of($load) > $worst_slew} {
      set worst $load
      set worst_slew $slew_of($load)
    }
  }
  if {$worst eq "-"} continue
  puts $channel [join [list [get_full_name $net] $driver $master $clock $worst $worst_slew \
    $limit_of($worst) [join [concat [list $driver_place] [lsort $places]] " "]] \t]
  incr nets
}
close $channel
file rename -force $::env(NETS_FILE).new $::env(NETS_FILE)
puts "$report_name: $design [file tail $def], $nets nets, $pins pins with a slew limit at $corner"
