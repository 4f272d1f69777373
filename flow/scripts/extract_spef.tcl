# ============================================================================
# extract_spef.tcl
# Routed parasitics with via resistance
# ============================================================================

# The technology LEF gives the cut layers no resistance, so an extraction
# from it leaves every via out. Each cut layer takes the resistance of one
# via that the platform's RC settings give (ohm).
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
