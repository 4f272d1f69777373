# ============================================================================
# llc_slice_eco.toml
# Sign-off configuration of the top with the ring age ECO
# ============================================================================

include  = ["signoff/llc_slice.limits.toml", "signoff/llc_slice_common.toml"]
design   = "designs/llc_slice_eco.json"

# The reference netlist is the synthesized patched RTL; the layout is the
# ECO variant of the routed 1.1 top.
[files]
synth = "build/ring_age/synth/llc_slice.v"
def   = "build/llc_slice/results/asap7/llc_slice/ring_age/6_final.def"
gds   = "build/llc_slice/results/asap7/llc_slice/ring_age/6_final.gds"

# The patched testbench's second reset run and the runs that the design's
# twelve leave out
[[extra_bench]]
top      = "llc_tb"
files    = ["build/ring_age/src/tb/llc_tb_pkg.sv", "build/ring_age/src/tb/llc_tb_model.sv",
            "build/ring_age/src/tb/llc_tb_agents.sv", "build/ring_age/src/tb/llc_tb.sv"]
plusargs = [
  "+test=random +seed=2",
  "+test=ring_age_reset",
  "+test=faults +sram_fault_seed=5",
  "+test=faults +sram_fault_seed=6 +sram_fault_bits=3",
]

# ----------------------------------------------------------------------------
# The 1.1 layout kept
# ----------------------------------------------------------------------------

# The ECO starts from the signed-off 1.1 top after its threshold recovery.
# The age rule's registers are new clock sinks on three new leaf buffers of
# the tree, each on a branch whose registers have slack for its load; every
# other new cell (mask gates, taps, the registers' logic, hold cells) has
# the ECO's prefix. Existing cells keep their places; some take a faster
# flavour of the same footprint. No cell is removed.
[frozen]
start  = "build/llc_slice/results/asap7/llc_slice/eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_ring_stop.wait_count_q*", "u_ring_stop.age_order_q*", "u_ring_stop.allow_q*",
  "u_ring_stop.rsp_hold_count_q*", "u_ring_stop.req_hold_count_q*", "ring_age_eco_*",
]
reason = "a functional ECO adds the age rule's 47 registers with their logic and three new leaf buffers of the clock tree that clock only them; every existing cell, pin and clock tree cell keeps its place"

# ----------------------------------------------------------------------------
# Goals of release 1.3
# ----------------------------------------------------------------------------

# No existing cell moves and none is removed. The ECO's lists give 272
# cells of the patch (47 registers, 18 mask gates, the taps and the
# registers' logic, 204 cells, and 3 leaf buffers) and 125 hold cells, 397
# in all; the allowance of 25 covers a change of the hold repair. The patch
# and the hold cells route 565 nets, and the allowance of 900 for wires
# that the router moves beside them is that of release 1.2. The timing
# stage changes the flavour of 735 cells (same footprint), which count as
# resized; the allowance of 65 covers a change in the order of its swaps.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 422

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1465

[[goal]]
figure = "cells_resized"
max    = 800

# Longest wait of a slice message at the ring output in the bench, held to
# the 41 cycles of release 1.2; the bound of the interface specification
# (section 3.2) is 54 cycles, and the bench checks each message against
# its own bound
[[goal]]
figure = "bench_ring_wait_max"
max    = 41

[[goal]]
figure = "cell_area_um2"
max    = 11000
