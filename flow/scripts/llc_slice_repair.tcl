# ============================================================================
# llc_slice_repair.tcl
# Setup repair after detailed placement
# ============================================================================

# The flow repairs only slew, load and fanout before the clock tree, which
# leaves the long spine wires on chains of small buffers. A setup repair on
# the legal placement resizes and rebuffers them, and the cells it moves are
# legalised again.
set_dont_use $::env(DONT_USE_CELLS)

repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
optimize_mirroring
estimate_parasitics -placement
