# ============================================================================
# pnr_settings.tcl
# Router settings beyond OpenROAD's commands
# ============================================================================

# The layout hooks source this file after the floorplan and ahead of the
# setup repair on the detailed placement. The price and the crosstalk
# setting are kept in the database for every later step of the level, and
# the effort holds for the session.

# Area price of a repair, as percent of area for one percent of period. The
# router's default serves where REPAIR_AREA_PRICE is unset.
if {[info exists ::env(REPAIR_AREA_PRICE)]} {
  set_opt_config -area_per_period $::env(REPAIR_AREA_PRICE)
}

# The router's repairs also sharpen edges of nets into and over blocks
# against crosstalk, which no limit asks for. NOISE_REPAIR = 0 ends them.
if {[info exists ::env(NOISE_REPAIR)] && !$::env(NOISE_REPAIR)} {
  set_signoff_parts -noise_cures 0
}

# Effort of the repair, normal unless REPAIR_EFFORT names another
if {[info exists ::env(REPAIR_EFFORT)]} {
  set_effort $::env(REPAIR_EFFORT)
}
