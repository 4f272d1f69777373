# ============================================================================
# llc_slice_test_enable.tcl
# Clock gate test enables joined to scan_en
# ============================================================================

# Synthesis ties the test enable (SE) of every clock gate it infers low. The
# shift mode needs all gates open, so each such SE moves onto scan_en. The
# functional mode holds scan_en low, so the function does not change.
set block   [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "The netlist has no scan_en net."
}

set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net    [$enable getNet]
  if {$net eq $scan_en} continue
  if {$net ne "NULL"} {
    $enable disconnect
  }
  $enable connect $scan_en
  incr joined
}
puts "test_enable: $joined clock gate test enables joined to scan_en"
