# ============================================================================
# port_slack.tcl
# Port group slack of a signed-off layout, one corner a session
# ============================================================================

# Usage: openroad -no_init -exit scripts/port_slack.tcl, with SIGNOFF_OUT
# (the sign-off run's folder), CORNER (SS, TT or FF), LIBS, SDC and
# PORT_GROUPS (NAME=PATTERN,PATTERN ...) in the environment. The layout and
# parasitics are the sign-off run's own, and the constraints are read against
# the built tree, as sign-off reads them.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(SIGNOFF_OUT)/layout/final.odb
set spef $::env(SIGNOFF_OUT)/parasitics/$::env(CORNER).spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(SDC)

proc worst {ports from side} {
  set paths [find_timing_paths $from $ports -path_delay $side]
  if {![llength $paths]} {
    return "n/a"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

foreach entry $::env(PORT_GROUPS) {
  lassign [split $entry =] name patterns
  set ports [get_ports [split $patterns ,]]
  set from  [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
  puts [format "group %-12s %-5s %s setup %8s hold %8s" $name [string range $from 1 end] $::env(CORNER) \
    [worst $ports $from max] [worst $ports $from min]]
}

# Clock arrival at the macros beside the registers' mean
set registers {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    puts [format "macro %-32s arrival %7.1f" [get_full_name $pin] $arrival]
  } else {
    lappend registers $arrival
  }
}
puts [format "registers %d arrival mean %.1f min %.1f max %.1f" [llength $registers] \
  [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] \
  [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
