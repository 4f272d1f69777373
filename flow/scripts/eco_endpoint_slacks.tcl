# ============================================================================
# eco_endpoint_slacks.tcl
# Endpoint slacks of a routed top for the ECO's comparison
# ============================================================================

# The ECO's timing stage compares each endpoint under its margin with the
# same endpoint of the signed-off top, so that paths that the ECO slowed
# are told from paths that were near the margin before.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

set channel [open $::env(ECO_SLACKS_FILE) w]
puts $channel "# check scene endpoint slack_ps startpoint"
foreach {check scene limit} [list max slow $::env(ECO_SLACK_LIMIT) min fast $::env(ECO_SLACK_LIMIT)] {
  set count 0
  foreach path [find_timing_paths -path_delay $check -scene $scene -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $limit] {
    puts $channel [format "%s %s %s %.2f %s" $check $scene [get_full_name [get_property $path endpoint]] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    incr count
  }
  puts "eco: $count endpoints under $limit ps, $check, $scene"
}
close $channel
