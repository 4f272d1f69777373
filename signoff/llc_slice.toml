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
