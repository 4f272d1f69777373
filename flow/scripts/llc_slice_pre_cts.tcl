# ============================================================================
# llc_slice_pre_cts.tcl
# Slice clock wire values before the tree
# ============================================================================

# The platform prices clock wires at its average layer. The tree is routed
# on CLOCK_WIRE_LAYER, which has a third of that resistance.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# The SRAM and bank clock pins stay on the clock net. The tree builder hangs
# the SRAMs at the level of the registers, and each bank earlier by the
# insertion that its timing view gives, so the register hook after the tree
# has no macro pin to join.
set ::macro_clock_pins {}
