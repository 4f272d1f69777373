# ============================================================================
# llc_slice.toml
# Sign-off configuration of the slice top
# ============================================================================

include  = "signoff/llc_slice.limits.toml"
design   = "designs/llc_slice.json"
patience = 3

[files]
synth = "build/llc_slice/synth/llc_slice.v"
def   = "build/llc_slice/results/asap7/llc_slice/base/6_final.def"
gds   = "build/llc_slice/results/asap7/llc_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/llc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/llc_slice_shift.sdc"]

# Ports that the specification's port entries leave open: the clock and
# reset inputs, axi_phase and the scan ports take the ring budget in the
# functional mode. In shift every port keeps the functional delays of the
# constraint set, against the 10 ns scan clock, so the entry takes the
# smallest of them (the express channel's).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "llc_bank"
lef  = "build/llc_bank/views/llc_bank.lef"
gds  = "build/llc_bank/results/asap7/llc_bank/base/6_final.gds"
lib  = { slow = "build/llc_bank/views/llc_bank_slow.lib", fast = "build/llc_bank/views/llc_bank_fast.lib", typical = "build/llc_bank/views/llc_bank_typical.lib" }

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronously asserted resets, released through two-stage synchronisers on clk"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"
