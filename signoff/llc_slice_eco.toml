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
# The age rule's registers are new clock sinks and new cells. The cells
# removed are the old drivers of the cut grant nets and the repair buffers
# behind them, which drive nothing once the loads have moved; the ECO's
# patch script lists them.
[frozen]
start  = "build/llc_slice/results/asap7/llc_slice/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_ring_stop.wait_count_q*", "u_ring_stop.age_order_q*", "u_ring_stop.allow_q*",
  "u_ring_stop.rsp_hold_count_q*", "u_ring_stop.req_hold_count_q*", "ring_age_eco_*",
  "_47030_", "_47032_", "_47045_", "_47046_", "_47055_", "_47056_", "_47062_", "_47063_", "_47064_",
  "_52878_", "rebuffer18408", "rebuffer19170", "rebuffer19795", "rebuffer19832", "rebuffer21201",
  "rebuffer21219", "rebuffer9128", "remap16746", "remap16747", "remap16779", "remap18397",
  "remap18440", "remap18441", "remap18638", "remap18641", "remap18642", "remap18643", "remap18669",
  "remap18685", "remap19239", "remap19240", "remap19366", "remap19367", "remap20086", "remap20093",
  "remap20094", "remap20520", "remap20540", "remap20544", "remap20545", "remap20604", "remap20609",
  "remap20610", "remap20621", "remap21056", "remap21057", "remap21058", "remap21069", "remap21070",
  "remap21073", "remap21077", "remap21081", "remap21259", "remap21284", "remap21285", "remap21286",
]
reason = "a functional ECO adds the age rule's 47 registers and their logic, new sinks of the existing clock leaves, and removes only logic that no longer drives anything; every other cell, pin and clock tree cell keeps its place"

# ----------------------------------------------------------------------------
# Goals of release 1.2
# ----------------------------------------------------------------------------

# No existing cell moves. The patch adds 306 cells and removes 56; the
# allowance covers hold and repair buffers of the ECO's own repair (up to
# 60) and the ties. The patch reroutes 365 nets; the router may move up to
# 150 neighbouring wires more.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 370

[[goal]]
figure = "cells_removed"
max    = 56

[[goal]]
figure = "nets_rerouted"
max    = 515

# Longest wait of a slice message at the ring output, within the bound of
# the interface specification (section 3.2)
[[goal]]
figure = "bench_ring_wait_max"
max    = 41

[[goal]]
figure = "cell_area_um2"
max    = 11000
