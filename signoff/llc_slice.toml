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
ports  = ["scan_in*", "scan_out*", "u_bank*/scan_in*"]
stage  = "layout"
reason = "scan chains are stitched after placement, through the banks' chains, whose scan inputs the RTL ties low"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "byte offset within a 32-bit register: every register lies on a word address, and the write strobes select the bytes"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches, open while the clock is low, where each scan chain crosses between the top's clock tree and a bank's"

# ----------------------------------------------------------------------------
# Supply feed
# ----------------------------------------------------------------------------

# The bumps of each rail stand on a 43.2 um grid over the top's M9 straps,
# which lie at x = 7.68 + 21.6 m (VDD) and 5.08 + 21.6 m (VSS). The VSS grid
# sits on the next strap east of the VDD grid and 21.6 um north of it. Each
# bump is a 16 um pad, which meets its strap at three points 6 um apart.
[power]
sources.VDD = [
  ["M9", 7.68, 15.60], ["M9", 7.68, 21.60], ["M9", 7.68, 27.60], ["M9", 7.68, 58.80], ["M9", 7.68, 64.80],
  ["M9", 7.68, 70.80], ["M9", 7.68, 102.00], ["M9", 7.68, 108.00], ["M9", 7.68, 114.00], ["M9", 7.68, 145.20],
  ["M9", 7.68, 151.20], ["M9", 7.68, 157.20], ["M9", 7.68, 188.40], ["M9", 7.68, 194.40], ["M9", 7.68, 200.40],
  ["M9", 7.68, 231.60], ["M9", 7.68, 237.60], ["M9", 7.68, 243.60], ["M9", 7.68, 274.80], ["M9", 7.68, 280.80],
  ["M9", 7.68, 286.80], ["M9", 50.88, 15.60], ["M9", 50.88, 21.60], ["M9", 50.88, 27.60], ["M9", 50.88, 58.80],
  ["M9", 50.88, 64.80], ["M9", 50.88, 70.80], ["M9", 50.88, 102.00], ["M9", 50.88, 108.00], ["M9", 50.88, 114.00],
  ["M9", 50.88, 145.20], ["M9", 50.88, 151.20], ["M9", 50.88, 157.20], ["M9", 50.88, 188.40], ["M9", 50.88, 194.40],
  ["M9", 50.88, 200.40], ["M9", 50.88, 231.60], ["M9", 50.88, 237.60], ["M9", 50.88, 243.60], ["M9", 50.88, 274.80],
  ["M9", 50.88, 280.80], ["M9", 50.88, 286.80], ["M9", 94.08, 15.60], ["M9", 94.08, 21.60], ["M9", 94.08, 27.60],
  ["M9", 94.08, 58.80], ["M9", 94.08, 64.80], ["M9", 94.08, 70.80], ["M9", 94.08, 102.00], ["M9", 94.08, 108.00],
  ["M9", 94.08, 114.00], ["M9", 94.08, 145.20], ["M9", 94.08, 151.20], ["M9", 94.08, 157.20], ["M9", 94.08, 188.40],
  ["M9", 94.08, 194.40], ["M9", 94.08, 200.40], ["M9", 94.08, 231.60], ["M9", 94.08, 237.60], ["M9", 94.08, 243.60],
  ["M9", 94.08, 274.80], ["M9", 94.08, 280.80], ["M9", 94.08, 286.80], ["M9", 137.28, 15.60], ["M9", 137.28, 21.60],
  ["M9", 137.28, 27.60], ["M9", 137.28, 58.80], ["M9", 137.28, 64.80], ["M9", 137.28, 70.80], ["M9", 137.28, 102.00],
  ["M9", 137.28, 108.00], ["M9", 137.28, 114.00], ["M9", 137.28, 145.20], ["M9", 137.28, 151.20], ["M9", 137.28, 157.20],
  ["M9", 137.28, 188.40], ["M9", 137.28, 194.40], ["M9", 137.28, 200.40], ["M9", 137.28, 231.60], ["M9", 137.28, 237.60],
  ["M9", 137.28, 243.60], ["M9", 137.28, 274.80], ["M9", 137.28, 280.80], ["M9", 137.28, 286.80], ["M9", 180.48, 15.60],
  ["M9", 180.48, 21.60], ["M9", 180.48, 27.60], ["M9", 180.48, 58.80], ["M9", 180.48, 64.80], ["M9", 180.48, 70.80],
  ["M9", 180.48, 102.00], ["M9", 180.48, 108.00], ["M9", 180.48, 114.00], ["M9", 180.48, 145.20], ["M9", 180.48, 151.20],
  ["M9", 180.48, 157.20], ["M9", 180.48, 188.40], ["M9", 180.48, 194.40], ["M9", 180.48, 200.40], ["M9", 180.48, 231.60],
  ["M9", 180.48, 237.60], ["M9", 180.48, 243.60], ["M9", 180.48, 274.80], ["M9", 180.48, 280.80], ["M9", 180.48, 286.80],
  ["M9", 223.68, 15.60], ["M9", 223.68, 21.60], ["M9", 223.68, 27.60], ["M9", 223.68, 58.80], ["M9", 223.68, 64.80],
  ["M9", 223.68, 70.80], ["M9", 223.68, 102.00], ["M9", 223.68, 108.00], ["M9", 223.68, 114.00], ["M9", 223.68, 145.20],
  ["M9", 223.68, 151.20], ["M9", 223.68, 157.20], ["M9", 223.68, 188.40], ["M9", 223.68, 194.40], ["M9", 223.68, 200.40],
  ["M9", 223.68, 231.60], ["M9", 223.68, 237.60], ["M9", 223.68, 243.60], ["M9", 223.68, 274.80], ["M9", 223.68, 280.80],
  ["M9", 223.68, 286.80], ["M9", 266.88, 15.60], ["M9", 266.88, 21.60], ["M9", 266.88, 27.60], ["M9", 266.88, 58.80],
  ["M9", 266.88, 64.80], ["M9", 266.88, 70.80], ["M9", 266.88, 102.00], ["M9", 266.88, 108.00], ["M9", 266.88, 114.00],
  ["M9", 266.88, 145.20], ["M9", 266.88, 151.20], ["M9", 266.88, 157.20], ["M9", 266.88, 188.40], ["M9", 266.88, 194.40],
  ["M9", 266.88, 200.40], ["M9", 266.88, 231.60], ["M9", 266.88, 237.60], ["M9", 266.88, 243.60], ["M9", 266.88, 274.80],
  ["M9", 266.88, 280.80], ["M9", 266.88, 286.80], ["M9", 310.08, 15.60], ["M9", 310.08, 21.60], ["M9", 310.08, 27.60],
  ["M9", 310.08, 58.80], ["M9", 310.08, 64.80], ["M9", 310.08, 70.80], ["M9", 310.08, 102.00], ["M9", 310.08, 108.00],
  ["M9", 310.08, 114.00], ["M9", 310.08, 145.20], ["M9", 310.08, 151.20], ["M9", 310.08, 157.20], ["M9", 310.08, 188.40],
  ["M9", 310.08, 194.40], ["M9", 310.08, 200.40], ["M9", 310.08, 231.60], ["M9", 310.08, 237.60], ["M9", 310.08, 243.60],
  ["M9", 310.08, 274.80], ["M9", 310.08, 280.80], ["M9", 310.08, 286.80], ["M9", 353.28, 15.60], ["M9", 353.28, 21.60],
  ["M9", 353.28, 27.60], ["M9", 353.28, 58.80], ["M9", 353.28, 64.80], ["M9", 353.28, 70.80], ["M9", 353.28, 102.00],
  ["M9", 353.28, 108.00], ["M9", 353.28, 114.00], ["M9", 353.28, 145.20], ["M9", 353.28, 151.20], ["M9", 353.28, 157.20],
  ["M9", 353.28, 188.40], ["M9", 353.28, 194.40], ["M9", 353.28, 200.40], ["M9", 353.28, 231.60], ["M9", 353.28, 237.60],
  ["M9", 353.28, 243.60], ["M9", 353.28, 274.80], ["M9", 353.28, 280.80], ["M9", 353.28, 286.80], ["M9", 396.48, 15.60],
  ["M9", 396.48, 21.60], ["M9", 396.48, 27.60], ["M9", 396.48, 58.80], ["M9", 396.48, 64.80], ["M9", 396.48, 70.80],
  ["M9", 396.48, 102.00], ["M9", 396.48, 108.00], ["M9", 396.48, 114.00], ["M9", 396.48, 145.20], ["M9", 396.48, 151.20],
  ["M9", 396.48, 157.20], ["M9", 396.48, 188.40], ["M9", 396.48, 194.40], ["M9", 396.48, 200.40], ["M9", 396.48, 231.60],
  ["M9", 396.48, 237.60], ["M9", 396.48, 243.60], ["M9", 396.48, 274.80], ["M9", 396.48, 280.80], ["M9", 396.48, 286.80],
  ["M9", 439.68, 15.60], ["M9", 439.68, 21.60], ["M9", 439.68, 27.60], ["M9", 439.68, 58.80], ["M9", 439.68, 64.80],
  ["M9", 439.68, 70.80], ["M9", 439.68, 102.00], ["M9", 439.68, 108.00], ["M9", 439.68, 114.00], ["M9", 439.68, 145.20],
  ["M9", 439.68, 151.20], ["M9", 439.68, 157.20], ["M9", 439.68, 188.40], ["M9", 439.68, 194.40], ["M9", 439.68, 200.40],
  ["M9", 439.68, 231.60], ["M9", 439.68, 237.60], ["M9", 439.68, 243.60], ["M9", 439.68, 274.80], ["M9", 439.68, 280.80],
  ["M9", 439.68, 286.80], ["M9", 482.88, 15.60], ["M9", 482.88, 21.60], ["M9", 482.88, 27.60], ["M9", 482.88, 58.80],
  ["M9", 482.88, 64.80], ["M9", 482.88, 70.80], ["M9", 482.88, 102.00], ["M9", 482.88, 108.00], ["M9", 482.88, 114.00],
  ["M9", 482.88, 145.20], ["M9", 482.88, 151.20], ["M9", 482.88, 157.20], ["M9", 482.88, 188.40], ["M9", 482.88, 194.40],
  ["M9", 482.88, 200.40], ["M9", 482.88, 231.60], ["M9", 482.88, 237.60], ["M9", 482.88, 243.60], ["M9", 482.88, 274.80],
  ["M9", 482.88, 280.80], ["M9", 482.88, 286.80], ["M9", 526.08, 15.60], ["M9", 526.08, 21.60], ["M9", 526.08, 27.60],
  ["M9", 526.08, 58.80], ["M9", 526.08, 64.80], ["M9", 526.08, 70.80], ["M9", 526.08, 102.00], ["M9", 526.08, 108.00],
  ["M9", 526.08, 114.00], ["M9", 526.08, 145.20], ["M9", 526.08, 151.20], ["M9", 526.08, 157.20], ["M9", 526.08, 188.40],
  ["M9", 526.08, 194.40], ["M9", 526.08, 200.40], ["M9", 526.08, 231.60], ["M9", 526.08, 237.60], ["M9", 526.08, 243.60],
  ["M9", 526.08, 274.80], ["M9", 526.08, 280.80], ["M9", 526.08, 286.80], ["M9", 569.28, 15.60], ["M9", 569.28, 21.60],
  ["M9", 569.28, 27.60], ["M9", 569.28, 58.80], ["M9", 569.28, 64.80], ["M9", 569.28, 70.80], ["M9", 569.28, 102.00],
  ["M9", 569.28, 108.00], ["M9", 569.28, 114.00], ["M9", 569.28, 145.20], ["M9", 569.28, 151.20], ["M9", 569.28, 157.20],
  ["M9", 569.28, 188.40], ["M9", 569.28, 194.40], ["M9", 569.28, 200.40], ["M9", 569.28, 231.60], ["M9", 569.28, 237.60],
  ["M9", 569.28, 243.60], ["M9", 569.28, 274.80], ["M9", 569.28, 280.80], ["M9", 569.28, 286.80],
]
sources.VSS = [
  ["M9", 26.68, 37.20], ["M9", 26.68, 43.20], ["M9", 26.68, 49.20], ["M9", 26.68, 80.40], ["M9", 26.68, 86.40],
  ["M9", 26.68, 92.40], ["M9", 26.68, 123.60], ["M9", 26.68, 129.60], ["M9", 26.68, 135.60], ["M9", 26.68, 166.80],
  ["M9", 26.68, 172.80], ["M9", 26.68, 178.80], ["M9", 26.68, 210.00], ["M9", 26.68, 216.00], ["M9", 26.68, 222.00],
  ["M9", 26.68, 253.20], ["M9", 26.68, 259.20], ["M9", 26.68, 265.20], ["M9", 26.68, 296.40], ["M9", 26.68, 302.40],
  ["M9", 26.68, 308.40], ["M9", 69.88, 37.20], ["M9", 69.88, 43.20], ["M9", 69.88, 49.20], ["M9", 69.88, 80.40],
  ["M9", 69.88, 86.40], ["M9", 69.88, 92.40], ["M9", 69.88, 123.60], ["M9", 69.88, 129.60], ["M9", 69.88, 135.60],
  ["M9", 69.88, 166.80], ["M9", 69.88, 172.80], ["M9", 69.88, 178.80], ["M9", 69.88, 210.00], ["M9", 69.88, 216.00],
  ["M9", 69.88, 222.00], ["M9", 69.88, 253.20], ["M9", 69.88, 259.20], ["M9", 69.88, 265.20], ["M9", 69.88, 296.40],
  ["M9", 69.88, 302.40], ["M9", 69.88, 308.40], ["M9", 113.08, 37.20], ["M9", 113.08, 43.20], ["M9", 113.08, 49.20],
  ["M9", 113.08, 80.40], ["M9", 113.08, 86.40], ["M9", 113.08, 92.40], ["M9", 113.08, 123.60], ["M9", 113.08, 129.60],
  ["M9", 113.08, 135.60], ["M9", 113.08, 166.80], ["M9", 113.08, 172.80], ["M9", 113.08, 178.80], ["M9", 113.08, 210.00],
  ["M9", 113.08, 216.00], ["M9", 113.08, 222.00], ["M9", 113.08, 253.20], ["M9", 113.08, 259.20], ["M9", 113.08, 265.20],
  ["M9", 113.08, 296.40], ["M9", 113.08, 302.40], ["M9", 113.08, 308.40], ["M9", 156.28, 37.20], ["M9", 156.28, 43.20],
  ["M9", 156.28, 49.20], ["M9", 156.28, 80.40], ["M9", 156.28, 86.40], ["M9", 156.28, 92.40], ["M9", 156.28, 123.60],
  ["M9", 156.28, 129.60], ["M9", 156.28, 135.60], ["M9", 156.28, 166.80], ["M9", 156.28, 172.80], ["M9", 156.28, 178.80],
  ["M9", 156.28, 210.00], ["M9", 156.28, 216.00], ["M9", 156.28, 222.00], ["M9", 156.28, 253.20], ["M9", 156.28, 259.20],
  ["M9", 156.28, 265.20], ["M9", 156.28, 296.40], ["M9", 156.28, 302.40], ["M9", 156.28, 308.40], ["M9", 199.48, 37.20],
  ["M9", 199.48, 43.20], ["M9", 199.48, 49.20], ["M9", 199.48, 80.40], ["M9", 199.48, 86.40], ["M9", 199.48, 92.40],
  ["M9", 199.48, 123.60], ["M9", 199.48, 129.60], ["M9", 199.48, 135.60], ["M9", 199.48, 166.80], ["M9", 199.48, 172.80],
  ["M9", 199.48, 178.80], ["M9", 199.48, 210.00], ["M9", 199.48, 216.00], ["M9", 199.48, 222.00], ["M9", 199.48, 253.20],
  ["M9", 199.48, 259.20], ["M9", 199.48, 265.20], ["M9", 199.48, 296.40], ["M9", 199.48, 302.40], ["M9", 199.48, 308.40],
  ["M9", 242.68, 37.20], ["M9", 242.68, 43.20], ["M9", 242.68, 49.20], ["M9", 242.68, 80.40], ["M9", 242.68, 86.40],
  ["M9", 242.68, 92.40], ["M9", 242.68, 123.60], ["M9", 242.68, 129.60], ["M9", 242.68, 135.60], ["M9", 242.68, 166.80],
  ["M9", 242.68, 172.80], ["M9", 242.68, 178.80], ["M9", 242.68, 210.00], ["M9", 242.68, 216.00], ["M9", 242.68, 222.00],
  ["M9", 242.68, 253.20], ["M9", 242.68, 259.20], ["M9", 242.68, 265.20], ["M9", 242.68, 296.40], ["M9", 242.68, 302.40],
  ["M9", 242.68, 308.40], ["M9", 285.88, 37.20], ["M9", 285.88, 43.20], ["M9", 285.88, 49.20], ["M9", 285.88, 80.40],
  ["M9", 285.88, 86.40], ["M9", 285.88, 92.40], ["M9", 285.88, 123.60], ["M9", 285.88, 129.60], ["M9", 285.88, 135.60],
  ["M9", 285.88, 166.80], ["M9", 285.88, 172.80], ["M9", 285.88, 178.80], ["M9", 285.88, 210.00], ["M9", 285.88, 216.00],
  ["M9", 285.88, 222.00], ["M9", 285.88, 253.20], ["M9", 285.88, 259.20], ["M9", 285.88, 265.20], ["M9", 285.88, 296.40],
  ["M9", 285.88, 302.40], ["M9", 285.88, 308.40], ["M9", 329.08, 37.20], ["M9", 329.08, 43.20], ["M9", 329.08, 49.20],
  ["M9", 329.08, 80.40], ["M9", 329.08, 86.40], ["M9", 329.08, 92.40], ["M9", 329.08, 123.60], ["M9", 329.08, 129.60],
  ["M9", 329.08, 135.60], ["M9", 329.08, 166.80], ["M9", 329.08, 172.80], ["M9", 329.08, 178.80], ["M9", 329.08, 210.00],
  ["M9", 329.08, 216.00], ["M9", 329.08, 222.00], ["M9", 329.08, 253.20], ["M9", 329.08, 259.20], ["M9", 329.08, 265.20],
  ["M9", 329.08, 296.40], ["M9", 329.08, 302.40], ["M9", 329.08, 308.40], ["M9", 372.28, 37.20], ["M9", 372.28, 43.20],
  ["M9", 372.28, 49.20], ["M9", 372.28, 80.40], ["M9", 372.28, 86.40], ["M9", 372.28, 92.40], ["M9", 372.28, 123.60],
  ["M9", 372.28, 129.60], ["M9", 372.28, 135.60], ["M9", 372.28, 166.80], ["M9", 372.28, 172.80], ["M9", 372.28, 178.80],
  ["M9", 372.28, 210.00], ["M9", 372.28, 216.00], ["M9", 372.28, 222.00], ["M9", 372.28, 253.20], ["M9", 372.28, 259.20],
  ["M9", 372.28, 265.20], ["M9", 372.28, 296.40], ["M9", 372.28, 302.40], ["M9", 372.28, 308.40], ["M9", 415.48, 37.20],
  ["M9", 415.48, 43.20], ["M9", 415.48, 49.20], ["M9", 415.48, 80.40], ["M9", 415.48, 86.40], ["M9", 415.48, 92.40],
  ["M9", 415.48, 123.60], ["M9", 415.48, 129.60], ["M9", 415.48, 135.60], ["M9", 415.48, 166.80], ["M9", 415.48, 172.80],
  ["M9", 415.48, 178.80], ["M9", 415.48, 210.00], ["M9", 415.48, 216.00], ["M9", 415.48, 222.00], ["M9", 415.48, 253.20],
  ["M9", 415.48, 259.20], ["M9", 415.48, 265.20], ["M9", 415.48, 296.40], ["M9", 415.48, 302.40], ["M9", 415.48, 308.40],
  ["M9", 458.68, 37.20], ["M9", 458.68, 43.20], ["M9", 458.68, 49.20], ["M9", 458.68, 80.40], ["M9", 458.68, 86.40],
  ["M9", 458.68, 92.40], ["M9", 458.68, 123.60], ["M9", 458.68, 129.60], ["M9", 458.68, 135.60], ["M9", 458.68, 166.80],
  ["M9", 458.68, 172.80], ["M9", 458.68, 178.80], ["M9", 458.68, 210.00], ["M9", 458.68, 216.00], ["M9", 458.68, 222.00],
  ["M9", 458.68, 253.20], ["M9", 458.68, 259.20], ["M9", 458.68, 265.20], ["M9", 458.68, 296.40], ["M9", 458.68, 302.40],
  ["M9", 458.68, 308.40], ["M9", 501.88, 37.20], ["M9", 501.88, 43.20], ["M9", 501.88, 49.20], ["M9", 501.88, 80.40],
  ["M9", 501.88, 86.40], ["M9", 501.88, 92.40], ["M9", 501.88, 123.60], ["M9", 501.88, 129.60], ["M9", 501.88, 135.60],
  ["M9", 501.88, 166.80], ["M9", 501.88, 172.80], ["M9", 501.88, 178.80], ["M9", 501.88, 210.00], ["M9", 501.88, 216.00],
  ["M9", 501.88, 222.00], ["M9", 501.88, 253.20], ["M9", 501.88, 259.20], ["M9", 501.88, 265.20], ["M9", 501.88, 296.40],
  ["M9", 501.88, 302.40], ["M9", 501.88, 308.40], ["M9", 545.08, 37.20], ["M9", 545.08, 43.20], ["M9", 545.08, 49.20],
  ["M9", 545.08, 80.40], ["M9", 545.08, 86.40], ["M9", 545.08, 92.40], ["M9", 545.08, 123.60], ["M9", 545.08, 129.60],
  ["M9", 545.08, 135.60], ["M9", 545.08, 166.80], ["M9", 545.08, 172.80], ["M9", 545.08, 178.80], ["M9", 545.08, 210.00],
  ["M9", 545.08, 216.00], ["M9", 545.08, 222.00], ["M9", 545.08, 253.20], ["M9", 545.08, 259.20], ["M9", 545.08, 265.20],
  ["M9", 545.08, 296.40], ["M9", 545.08, 302.40], ["M9", 545.08, 308.40],
]
