# ============================================================================
# prepare.tcl
# Netlist and parasitics of one level for flat timing
# ============================================================================

source scripts/targets/database.tcl

set design   $::env(LEVEL)
set work     $::env(FLAT_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7

set database [newest_database $design]
if {![llength $database]} {
  puts "flat_timing: $design has no placed database yet"
  exit 1
}
lassign $database stage kind odb

# The libraries give the units of the parasitics, read as flat timing reads
# them
set corner SS
set level  flat
source scripts/handoff/libraries.tcl
read_db $odb

# Netlist without fill, decap and tap cells, which have no timing view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $work/$design.v

# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
# A routed level brings the SPEF that the flow extracts with via resistance
# from its routed DEF.
source $platform/setRC.tcl
if {[is_routed $stage]} {
  set routed_spef [file dirname $odb]/6_final_rc.spef
  if {![file exists $routed_spef]} {
    puts "flat_timing: $design has no routed SPEF $routed_spef"
    exit 1
  }
  file copy -force $routed_spef $work/$design.spef
  set parasitics extracted
} else {
  estimate_parasitics -placement -spef_file $work/$design.spef
  set parasitics "estimated from placement"
}

set tree [expr {$stage ne "3_place"}]
set channel [open $work/$design.source w]
puts $channel [list $design $stage $kind $parasitics $tree [file mtime $odb]]
close $channel
puts "flat_timing: $design $stage.odb ($kind), parasitics $parasitics"
