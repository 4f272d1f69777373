# ============================================================================
# llc_slice_global_place.tcl
# Slice buffers placed after global placement
# ============================================================================

set here [file dirname [info script]]
source $here/llc_slice_scan_enable.tcl
source $here/llc_slice_bank_outputs.tcl
