# ============================================================================
# libraries.tcl
# Kit and SRAM timing libraries of one corner
# ============================================================================

set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $libraries/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# The SRAMs have a typical view alone, which serves every corner
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64} {
  read_liberty $libraries/$sram.lib
}
