# ============================================================================
# llc_slice_global_route.tcl
# Hold repair against the global routes
# ============================================================================

# The flow's own repair after global routing strung the long ring and bus
# wires on buffer chains that double back across the spine, which cost the
# top up to 110 ps of setup. The setup repair of the clock tree stage stands,
# and only hold is repaired here, at both corners, against the global routes.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -end_incremental
estimate_parasitics -global_routing

foreach corner $::env(CORNERS) {
  puts [format "global_route %-5s setup_wns %8.1f setup_tns %10.1f hold_wns %8.1f" $corner \
    [worst_slack -scene $corner -max] [total_negative_slack -scene $corner -max] \
    [worst_slack -scene $corner -min]]
}

source $::env(BANK_BUDGETS_TCL)
report_bank_budgets global_route
