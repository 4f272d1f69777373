# ============================================================================
# llc_slice_pdn.tcl
# Slice top power grid, M1 to M9
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell grid
# ----------------------------------------------------------------------------

# The supply enters from the bumps on M9; M8 and M9 carry power only. Straps
# of 1.0 um and wider on M8 and M9 must keep 1.0 um apart along their length,
# and none may be wider than 2.0 um, so the upper mesh takes 2.0 um straps
# at a third of the bump pitch rather than wider ones.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 1.0   -pitch 7.2  -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 2.0   -spacing 1.0   -pitch 7.2  -offset 4.0

# Vias from M6 up are spaced so that their cuts keep the deck's distance
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Bank and SRAM grids
# ----------------------------------------------------------------------------

# Each bank draws about a fifth of the slice's power through its M6 supply
# pins, so its grid doubles the M7 straps over it. Over the SRAMs, whose M4
# supply bars take several milliwatts within a few microns, the M5 and M6
# straps stand five and two times as dense as in the core grid.
set bank_masters {}
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "llc_bank"} {
    if {"llc_bank" ni $bank_masters} { lappend bank_masters llc_bank }
  } elseif {[$master getName] ni $sram_masters} {
    lappend sram_masters [$master getName]
  }
}

define_pdn_grid -name banks -macro -cells $bank_masters -voltage_domains CORE \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe  -grid banks -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

define_pdn_grid -name srams -macro -cells $sram_masters -voltage_domains CORE \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe  -grid srams -layer M5 -width 0.12  -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe  -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
