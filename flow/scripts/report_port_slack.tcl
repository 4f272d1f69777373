# ============================================================================
# report_port_slack.tcl
# Worst setup and hold slack of each port group
# ============================================================================

# Run through the layout flow's "run" target. PORT_GROUPS holds entries
# NAME=PATTERN,PATTERN separated by spaces. Routed databases (REPORT_ROUTED=1)
# are timed with their tree and extracted wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)

# The budgets of a routed database count from the mean arrival of its own
# tree, so the level's constraints are read again once the wires are
# extracted, as sign-off reads them.
if {[info exists ::env(REPORT_ROUTED)] && $::env(REPORT_ROUTED)} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set ::clock_tree_built 1
  read_sdc $::env(CLOCKED_SDC_FILE)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

proc worst {direction ports corner side} {
  if {$direction eq "in"} {
    set paths [find_timing_paths -from $ports -path_delay $side -scene $corner]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $side -scene $corner]
  }
  if {![llength $paths]} {
    return "n/a"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

foreach entry $::env(PORT_GROUPS) {
  lassign [split $entry =] name patterns
  set ports [get_ports [split $patterns ,]]
  set direction [expr {[get_property [lindex $ports 0] direction] eq "input" ? "in" : "out"}]
  puts [format "group %-12s %-3s setup_slow %8s hold_fast %8s" $name $direction \
    [worst $direction $ports slow max] [worst $direction $ports fast min]]
}
