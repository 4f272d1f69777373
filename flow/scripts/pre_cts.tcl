# ============================================================================
# pre_cts.tcl
# Clock wire values and macro clock pins before the tree
# ============================================================================

# The platform prices clock wires at its average layer. The tree is routed
# on CLOCK_WIRE_LAYER, which has a third of that resistance.
if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, balanced apart
# from the registers. Their clock pins leave the clock net here and join the
# register tree's leaves after it is built (post_cts.tcl).
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    foreach term [[$bterm getNet] getITerms] {
      if {![[[$term getInst] getMaster] isBlock]} continue
      lappend ::macro_clock_pins [list [[$term getInst] getName] [[$term getMTerm] getName]]
      $term disconnect
    }
  }
}
puts "Macro clock pins held back from the tree: [llength $::macro_clock_pins]"
