# ============================================================================
# llc_bank.toml
# Sign-off configuration of the bank partition
# ============================================================================

include = "signoff/llc_bank.limits.toml"
design  = "designs/llc_bank.json"

[files]
synth = "build/llc_bank/synth/llc_bank.v"
def   = "build/llc_bank/results/asap7/llc_bank/base/6_final.def"
gds   = "build/llc_bank/results/asap7/llc_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/llc_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/llc_bank_shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"
