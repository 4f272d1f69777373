# ============================================================================
# llc_bank_stitch.tcl
# Bank first placement and scan stitch
# ============================================================================

# The express registers take their places before the chains are ordered,
# so that no link runs between the two channels.
global_placement -density [place_density_with_lb_addon]
source [file join [file dirname [info script]] llc_bank_express.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
