# ============================================================================
# synth.tcl
# Synthesis of one level to a flat netlist
# ============================================================================

# The flow passes the level's files and settings by environment.
set design    $::env(DESIGN_NAME)
set out_dir   $::env(SYNTH_OUT_DIR)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT, the main flavour, is read first and sets the units. The SRAM views
# come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, so that sign-off and equivalence
# can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $design {*}$::env(SYNTH_RTL)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates in place of the hold multiplexers, on the levels that name a
# gate cell
if {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""} {
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)
}

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize

report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt

# Threshold mix
set total 0
set slvt  0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} continue
  incr total
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set channel [open $out_dir/vt.txt w]
puts $channel [format "cells %d slvt %d slvt_pct %.1f" $total $slvt $share]
close $channel

write_netlist $out_dir/$design.v
