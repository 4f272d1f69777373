# ============================================================================
# libraries.tcl
# Timing libraries of one level, or of both levels flat, at one corner
# ============================================================================

# The caller sets corner (SS, FF or TT), work (a folder for the library
# copies) and level: llc_bank or llc_slice for one level, the top with the
# bank's view from BANK_VIEWS, or flat for the top linked with the bank's
# netlist, as flat timing reads it. The hand-off sessions and flat timing
# read the kit through this one file.

set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set view_corner [dict get {SS slow FF fast TT typical} $corner]

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

# The kit's clock gates give the falling CLK to GCLK arc a condition on ENA
# and SE. Where case analysis holds a gate open, the timer takes the true
# condition to disable the unconditioned rising arc, so no rising clock edge
# passes the gate. The condition is dropped in a copy, as sign-off does when
# it reads the kit.
file mkdir $work/liberty
foreach vt {RVT LVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120} {
    read_liberty $libraries/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib.gz
  }

  set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set channel [open $libraries/$name]
  set text [read $channel]
  close $channel
  set dropped [regsub -all {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
                 $text {\1} text]
  if {!$dropped} {
    puts "Error: $name has no clock gate condition to drop"
    exit 1
  }
  set channel [open $work/liberty/$name.[pid] w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $work/liberty/$name.[pid] $work/liberty/$name
  read_liberty $work/liberty/$name

  read_liberty $libraries/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The SRAMs have a typical view alone, which serves every corner. Flat timing
# links the bank's netlist under the top, so it reads the SRAMs of both
# levels and no view of the bank.
set srams [dict get {
  llc_bank  {fakeram_256x128 fakeram7_256x32}
  llc_slice {fakeram7_128x64 fakeregfile_64x64}
  flat      {fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64}
} $level]
foreach sram $srams {
  read_liberty $libraries/$sram.lib
}

if {$level eq "llc_slice"} {
  read_liberty $::env(BANK_VIEWS)/llc_bank_$view_corner.lib
}
