# ============================================================================
# llc_slice.toml
# Sign-off configuration of the slice top
# ============================================================================

include  = ["signoff/llc_slice.limits.toml", "signoff/llc_slice_common.toml"]
design   = "designs/llc_slice.json"

[files]
synth = "build/llc_slice/synth/llc_slice.v"
def   = "build/llc_slice/results/asap7/llc_slice/eco/6_final.def"
gds   = "build/llc_slice/results/asap7/llc_slice/eco/6_final.gds"

# The design's bench holds the twelve runs that a bench may hold, so the
# second random seed, the ring age reset run and the SRAM read-fault runs
# stand here as an extra bench.
[[extra_bench]]
top      = "llc_tb"
files    = ["build/tb_src/tb/llc_tb_pkg.sv", "build/tb_src/tb/llc_tb_model.sv",
            "build/tb_src/tb/llc_tb_agents.sv", "build/tb_src/tb/llc_tb.sv"]
plusargs = [
  "+test=random +seed=2",
  "+test=ring_age_reset",
  "+test=faults +sram_fault_seed=5",
  "+test=faults +sram_fault_seed=6 +sram_fault_bits=3",
]

# ----------------------------------------------------------------------------
# Goals of the top
# ----------------------------------------------------------------------------

# Longest wait of a slice message at the ring output in the bench, held to
# 41 cycles. The bound of the interface specification (section 3.2) is 54
# cycles, and the bench checks each message against its own bound.
[[goal]]
figure = "bench_ring_wait_max"
max    = 41

# Standard cells without taps, fill and decap, 11,000 um2 at most since
# release 1.1 (12,260 um2 in release 1.0)
[[goal]]
figure = "cell_area_um2"
max    = 11000
