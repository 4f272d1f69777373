# ============================================================================
# scan_swap.tcl
# Plain flip-flops swapped for their scan twins
# ============================================================================

# Each DFFHQNxN becomes the SDFHxN of its flavour under the same name, with
# D, CLK and QN on the same nets. SE and SI stay open until the chains are
# stitched after the first placement. The kit has no scan flop with an
# asynchronous reset, so such a flop stops the run.

set db    [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {[string match DFFASRH* $plain] || [string match DFFL* $plain]} {
    error "Flip-flop [$inst getName] ($plain) has no scan twin in the kit."
  }
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $plain -> drive flavour]} continue

  set twin [$db findMaster "SDFHx${drive}_$flavour"]
  if {$twin eq "NULL"} {
    error "Flip-flop [$inst getName] ($plain) has no scan twin SDFHx${drive}_$flavour."
  }

  set name [$inst getName]
  set nets [dict create]
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      dict set nets [[$term getMTerm] getName] [$term getNet]
    }
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  incr swapped
}

puts "Scan swap: $swapped flip-flops now have scan twins."

# ----------------------------------------------------------------------------
# Router settings
# ----------------------------------------------------------------------------

# Prices and repairs of the router that OpenROAD's commands do not set, kept
# in the database for every later step
if {[info exists ::env(PNR_SETTINGS_TCL)]} {
  source $::env(PNR_SETTINGS_TCL)
}
