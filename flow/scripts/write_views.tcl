# ============================================================================
# write_views.tcl
# LEF and timing view of a placed partition
# ============================================================================

# Run through the layout flow's "run" target with one corner in CORNERS, so
# the view holds that corner's delays alone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEW_ODB) $::env(VIEW_SDC)
estimate_parasitics -placement

# The view counts the bank's own planned insertion of 250 ps, and no source
# latency, which the top's tree supplies.
set_clock_latency -source 0 [all_clocks]
set_clock_latency 250 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
