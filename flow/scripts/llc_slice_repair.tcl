# ============================================================================
# llc_slice_repair.tcl
# Setup repair after detailed placement
# ============================================================================

# The flow repairs only slew, load and fanout before the clock tree, which
# leaves the long spine wires on chains of small buffers. A setup repair on
# the legal placement resizes and rebuffers them, and the cells it moves are
# legalised again.
set_dont_use $::env(DONT_USE_CELLS)

# The repair otherwise picks from a pruned set of buffers and strings BUFx2
# along the half-die wires to the east output register. Its area price and
# effort are the router's settings of the level (REPAIR_AREA_PRICE).
set_opt_config -disable_buffer_pruning 1
if {[info exists ::env(PNR_SETTINGS_TCL)]} {
  source $::env(PNR_SETTINGS_TCL)
}

repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
optimize_mirroring
estimate_parasitics -placement

source $::env(BANK_BUDGETS_TCL)
report_bank_budgets placement
