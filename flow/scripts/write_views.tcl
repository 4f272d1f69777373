# ============================================================================
# write_views.tcl
# LEF and timing view of a placed or routed partition
# ============================================================================

# Run through the layout flow's "run" target with one corner in CORNERS, so
# the view holds that corner's delays alone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEW_ODB) $::env(VIEW_SDC)

set out_dir $::env(RESULTS_DIR)
if {[info exists ::env(VIEW_DIR)]} {
  set out_dir $::env(VIEW_DIR)
}

# The top's tree supplies the source latency, so the view counts none.
set_clock_latency -source 0 [all_clocks]

if {[info exists ::env(VIEW_ROUTED)] && $::env(VIEW_ROUTED)} {
  # A routed partition brings its own tree and the extracted wires, vias
  # included, of its routed SPEF.
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  # A placed partition counts its planned insertion of 250 ps
  estimate_parasitics -placement
  set_clock_latency 250 [all_clocks]
}

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $out_dir/$::env(DESIGN_NAME)_$corner.lib

# Worst setup slack at each data port against the partition's budgets, from
# which the budget view for the top's layout is made
if {[info exists ::env(VIEW_SLACK)] && $::env(VIEW_SLACK)} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set channel [open $out_dir/$::env(DESIGN_NAME)_${corner}_slack.txt w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      if {$name in $clock_ports} continue
      set paths [find_timing_paths -from $port -path_delay max]
    } else {
      set paths [find_timing_paths -to $port -path_delay max]
    }
    if {[llength $paths]} {
      puts $channel [format "%s %.2f" $name [get_property [lindex $paths 0] slack]]
    }
  }
  close $channel
}
write_abstract_lef -bloat_occupied_layers $out_dir/$::env(DESIGN_NAME).lef
