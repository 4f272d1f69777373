# ============================================================================
# llc_slice_scan_swap.tcl
# Slice test enables and scan flops after the floorplan
# ============================================================================

source [file join [file dirname [info script]] llc_slice_test_enable.tcl]

# Each DFFHQNxN becomes the SDFHxN of its flavour under the same name, with
# D, CLK and QN on the same nets; SE and SI are joined by the stitch. The kit
# has no scan flop with an asynchronous reset, so the reset synchronisers keep
# their flops and stay off the chains. Any other such flop stops the run.
set db    [ord::get_db]
set block [ord::get_db_block]

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  set name  [$inst getName]
  if {[string match DFFASRH* $plain] || [string match DFFL* $plain]} {
    if {[string match {u_*_reset_sync.sync_q*} $name]} {
      incr kept
      continue
    }
    error "Flip-flop $name ($plain) has no scan twin in the kit."
  }
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $plain -> drive flavour]} continue

  set twin [$db findMaster "SDFHx${drive}_$flavour"]
  if {$twin eq "NULL"} {
    error "Flip-flop $name ($plain) has no scan twin SDFHx${drive}_$flavour."
  }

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

puts "Scan swap: $swapped flip-flops now have scan twins, $kept synchroniser flops keep theirs."

# ----------------------------------------------------------------------------
# Router settings
# ----------------------------------------------------------------------------

# Prices and repairs of the router that OpenROAD's commands do not set, kept
# in the database for every later step
if {[info exists ::env(PNR_SETTINGS_TCL)]} {
  source $::env(PNR_SETTINGS_TCL)
}
