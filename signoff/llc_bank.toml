# ============================================================================
# llc_bank.toml
# Sign-off configuration of the bank partition
# ============================================================================

include = "signoff/llc_bank.limits.toml"
design  = "designs/llc_bank.json"

[files]
synth = "build/llc_bank/synth/llc_bank.v"
def   = "build/llc_bank/results/asap7/llc_bank/eco/6_final.def"
gds   = "build/llc_bank/results/asap7/llc_bank/eco/6_final.gds"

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

# ----------------------------------------------------------------------------
# Area of release 1.1
# ----------------------------------------------------------------------------

# Release 1.1 holds the standard cells, without taps, fill and decap, to
# 1,750 um2 at most (1,901 um2 in release 1.0)
[[goal]]
figure = "cell_area_um2"
max    = 1750

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The budgets of the bank constraint set, counted outside the bank from the
# mean clock arrival. The express ports have 0.50 ns on each side.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "exp_*"
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

# ----------------------------------------------------------------------------
# Supply feed
# ----------------------------------------------------------------------------

# The top feeds the bank's M6 supply pins from its M7 straps through vias at
# every crossing. Its straps lie 10.8 um apart, VSS at 3.08 um and VDD at
# 3.752 um from the top's origin, and its banks stand from x = 37.26 um on,
# 129.6 um (twelve strap pitches) apart. Every bank is therefore fed at
# x = 9.020 + 10.8 m (VSS) and 9.692 + 10.8 m (VDD) of its own, on its
# straps at y = 1.593 + 5.4 j (VSS) and 1.977 + 5.4 j (VDD).
[power]
# The bank's own testbench gives its activity: random traffic of reads,
# writes and injected errors on all rows
workload = "+test=random +seed=1"
sources.VDD = [
  ["M6", 9.692, 1.977], ["M6", 20.492, 1.977], ["M6", 31.292, 1.977], ["M6", 42.092, 1.977],
  ["M6", 52.892, 1.977], ["M6", 63.692, 1.977], ["M6", 74.492, 1.977], ["M6", 85.292, 1.977],
  ["M6", 96.092, 1.977], ["M6", 106.892, 1.977], ["M6", 117.692, 1.977], ["M6", 9.692, 7.377],
  ["M6", 20.492, 7.377], ["M6", 31.292, 7.377], ["M6", 42.092, 7.377], ["M6", 52.892, 7.377],
  ["M6", 63.692, 7.377], ["M6", 74.492, 7.377], ["M6", 85.292, 7.377], ["M6", 96.092, 7.377],
  ["M6", 106.892, 7.377], ["M6", 117.692, 7.377], ["M6", 9.692, 12.777], ["M6", 20.492, 12.777],
  ["M6", 31.292, 12.777], ["M6", 42.092, 12.777], ["M6", 52.892, 12.777], ["M6", 63.692, 12.777],
  ["M6", 74.492, 12.777], ["M6", 85.292, 12.777], ["M6", 96.092, 12.777], ["M6", 106.892, 12.777],
  ["M6", 117.692, 12.777], ["M6", 9.692, 18.177], ["M6", 20.492, 18.177], ["M6", 31.292, 18.177],
  ["M6", 42.092, 18.177], ["M6", 52.892, 18.177], ["M6", 63.692, 18.177], ["M6", 74.492, 18.177],
  ["M6", 85.292, 18.177], ["M6", 96.092, 18.177], ["M6", 106.892, 18.177], ["M6", 117.692, 18.177],
  ["M6", 9.692, 23.577], ["M6", 20.492, 23.577], ["M6", 31.292, 23.577], ["M6", 42.092, 23.577],
  ["M6", 52.892, 23.577], ["M6", 63.692, 23.577], ["M6", 74.492, 23.577], ["M6", 85.292, 23.577],
  ["M6", 96.092, 23.577], ["M6", 106.892, 23.577], ["M6", 117.692, 23.577], ["M6", 9.692, 28.977],
  ["M6", 20.492, 28.977], ["M6", 31.292, 28.977], ["M6", 42.092, 28.977], ["M6", 52.892, 28.977],
  ["M6", 63.692, 28.977], ["M6", 74.492, 28.977], ["M6", 85.292, 28.977], ["M6", 96.092, 28.977],
  ["M6", 106.892, 28.977], ["M6", 117.692, 28.977], ["M6", 9.692, 34.377], ["M6", 20.492, 34.377],
  ["M6", 31.292, 34.377], ["M6", 42.092, 34.377], ["M6", 52.892, 34.377], ["M6", 63.692, 34.377],
  ["M6", 74.492, 34.377], ["M6", 85.292, 34.377], ["M6", 96.092, 34.377], ["M6", 106.892, 34.377],
  ["M6", 117.692, 34.377], ["M6", 9.692, 39.777], ["M6", 20.492, 39.777], ["M6", 31.292, 39.777],
  ["M6", 42.092, 39.777], ["M6", 52.892, 39.777], ["M6", 63.692, 39.777], ["M6", 74.492, 39.777],
  ["M6", 85.292, 39.777], ["M6", 96.092, 39.777], ["M6", 106.892, 39.777], ["M6", 117.692, 39.777],
  ["M6", 9.692, 45.177], ["M6", 20.492, 45.177], ["M6", 31.292, 45.177], ["M6", 42.092, 45.177],
  ["M6", 52.892, 45.177], ["M6", 63.692, 45.177], ["M6", 74.492, 45.177], ["M6", 85.292, 45.177],
  ["M6", 96.092, 45.177], ["M6", 106.892, 45.177], ["M6", 117.692, 45.177], ["M6", 9.692, 50.577],
  ["M6", 20.492, 50.577], ["M6", 31.292, 50.577], ["M6", 42.092, 50.577], ["M6", 52.892, 50.577],
  ["M6", 63.692, 50.577], ["M6", 74.492, 50.577], ["M6", 85.292, 50.577], ["M6", 96.092, 50.577],
  ["M6", 106.892, 50.577], ["M6", 117.692, 50.577], ["M6", 9.692, 55.977], ["M6", 20.492, 55.977],
  ["M6", 31.292, 55.977], ["M6", 42.092, 55.977], ["M6", 52.892, 55.977], ["M6", 63.692, 55.977],
  ["M6", 74.492, 55.977], ["M6", 85.292, 55.977], ["M6", 96.092, 55.977], ["M6", 106.892, 55.977],
  ["M6", 117.692, 55.977], ["M6", 9.692, 61.377], ["M6", 20.492, 61.377], ["M6", 31.292, 61.377],
  ["M6", 42.092, 61.377], ["M6", 52.892, 61.377], ["M6", 63.692, 61.377], ["M6", 74.492, 61.377],
  ["M6", 85.292, 61.377], ["M6", 96.092, 61.377], ["M6", 106.892, 61.377], ["M6", 117.692, 61.377],
  ["M6", 9.692, 66.777], ["M6", 20.492, 66.777], ["M6", 31.292, 66.777], ["M6", 42.092, 66.777],
  ["M6", 52.892, 66.777], ["M6", 63.692, 66.777], ["M6", 74.492, 66.777], ["M6", 85.292, 66.777],
  ["M6", 96.092, 66.777], ["M6", 106.892, 66.777], ["M6", 117.692, 66.777], ["M6", 9.692, 72.177],
  ["M6", 20.492, 72.177], ["M6", 31.292, 72.177], ["M6", 42.092, 72.177], ["M6", 52.892, 72.177],
  ["M6", 63.692, 72.177], ["M6", 74.492, 72.177], ["M6", 85.292, 72.177], ["M6", 96.092, 72.177],
  ["M6", 106.892, 72.177], ["M6", 117.692, 72.177], ["M6", 9.692, 77.577], ["M6", 20.492, 77.577],
  ["M6", 31.292, 77.577], ["M6", 42.092, 77.577], ["M6", 52.892, 77.577], ["M6", 63.692, 77.577],
  ["M6", 74.492, 77.577], ["M6", 85.292, 77.577], ["M6", 96.092, 77.577], ["M6", 106.892, 77.577],
  ["M6", 117.692, 77.577], ["M6", 9.692, 82.977], ["M6", 20.492, 82.977], ["M6", 31.292, 82.977],
  ["M6", 42.092, 82.977], ["M6", 52.892, 82.977], ["M6", 63.692, 82.977], ["M6", 74.492, 82.977],
  ["M6", 85.292, 82.977], ["M6", 96.092, 82.977], ["M6", 106.892, 82.977], ["M6", 117.692, 82.977],
  ["M6", 9.692, 88.377], ["M6", 20.492, 88.377], ["M6", 31.292, 88.377], ["M6", 42.092, 88.377],
  ["M6", 52.892, 88.377], ["M6", 63.692, 88.377], ["M6", 74.492, 88.377], ["M6", 85.292, 88.377],
  ["M6", 96.092, 88.377], ["M6", 106.892, 88.377], ["M6", 117.692, 88.377], ["M6", 9.692, 93.777],
  ["M6", 20.492, 93.777], ["M6", 31.292, 93.777], ["M6", 42.092, 93.777], ["M6", 52.892, 93.777],
  ["M6", 63.692, 93.777], ["M6", 74.492, 93.777], ["M6", 85.292, 93.777], ["M6", 96.092, 93.777],
  ["M6", 106.892, 93.777], ["M6", 117.692, 93.777], ["M6", 9.692, 99.177], ["M6", 20.492, 99.177],
  ["M6", 31.292, 99.177], ["M6", 42.092, 99.177], ["M6", 52.892, 99.177], ["M6", 63.692, 99.177],
  ["M6", 74.492, 99.177], ["M6", 85.292, 99.177], ["M6", 96.092, 99.177], ["M6", 106.892, 99.177],
  ["M6", 117.692, 99.177], ["M6", 9.692, 104.577], ["M6", 20.492, 104.577], ["M6", 31.292, 104.577],
  ["M6", 42.092, 104.577], ["M6", 52.892, 104.577], ["M6", 63.692, 104.577], ["M6", 74.492, 104.577],
  ["M6", 85.292, 104.577], ["M6", 96.092, 104.577], ["M6", 106.892, 104.577], ["M6", 117.692, 104.577],
  ["M6", 9.692, 109.977], ["M6", 20.492, 109.977], ["M6", 31.292, 109.977], ["M6", 42.092, 109.977],
  ["M6", 52.892, 109.977], ["M6", 63.692, 109.977], ["M6", 74.492, 109.977], ["M6", 85.292, 109.977],
  ["M6", 96.092, 109.977], ["M6", 106.892, 109.977], ["M6", 117.692, 109.977], ["M6", 9.692, 115.377],
  ["M6", 20.492, 115.377], ["M6", 31.292, 115.377], ["M6", 42.092, 115.377], ["M6", 52.892, 115.377],
  ["M6", 63.692, 115.377], ["M6", 74.492, 115.377], ["M6", 85.292, 115.377], ["M6", 96.092, 115.377],
  ["M6", 106.892, 115.377], ["M6", 117.692, 115.377], ["M6", 9.692, 120.777], ["M6", 20.492, 120.777],
  ["M6", 31.292, 120.777], ["M6", 42.092, 120.777], ["M6", 52.892, 120.777], ["M6", 63.692, 120.777],
  ["M6", 74.492, 120.777], ["M6", 85.292, 120.777], ["M6", 96.092, 120.777], ["M6", 106.892, 120.777],
  ["M6", 117.692, 120.777], ["M6", 9.692, 126.177], ["M6", 20.492, 126.177], ["M6", 31.292, 126.177],
  ["M6", 42.092, 126.177], ["M6", 52.892, 126.177], ["M6", 63.692, 126.177], ["M6", 74.492, 126.177],
  ["M6", 85.292, 126.177], ["M6", 96.092, 126.177], ["M6", 106.892, 126.177], ["M6", 117.692, 126.177],
  ["M6", 9.692, 131.577], ["M6", 20.492, 131.577], ["M6", 31.292, 131.577], ["M6", 42.092, 131.577],
  ["M6", 52.892, 131.577], ["M6", 63.692, 131.577], ["M6", 74.492, 131.577], ["M6", 85.292, 131.577],
  ["M6", 96.092, 131.577], ["M6", 106.892, 131.577], ["M6", 117.692, 131.577], ["M6", 9.692, 136.977],
  ["M6", 20.492, 136.977], ["M6", 31.292, 136.977], ["M6", 42.092, 136.977], ["M6", 52.892, 136.977],
  ["M6", 63.692, 136.977], ["M6", 74.492, 136.977], ["M6", 85.292, 136.977], ["M6", 96.092, 136.977],
  ["M6", 106.892, 136.977], ["M6", 117.692, 136.977], ["M6", 9.692, 142.377], ["M6", 20.492, 142.377],
  ["M6", 31.292, 142.377], ["M6", 42.092, 142.377], ["M6", 52.892, 142.377], ["M6", 63.692, 142.377],
  ["M6", 74.492, 142.377], ["M6", 85.292, 142.377], ["M6", 96.092, 142.377], ["M6", 106.892, 142.377],
  ["M6", 117.692, 142.377], ["M6", 9.692, 147.777], ["M6", 20.492, 147.777], ["M6", 31.292, 147.777],
  ["M6", 42.092, 147.777], ["M6", 52.892, 147.777], ["M6", 63.692, 147.777], ["M6", 74.492, 147.777],
  ["M6", 85.292, 147.777], ["M6", 96.092, 147.777], ["M6", 106.892, 147.777], ["M6", 117.692, 147.777],
  ["M6", 9.692, 153.177], ["M6", 20.492, 153.177], ["M6", 31.292, 153.177], ["M6", 42.092, 153.177],
  ["M6", 52.892, 153.177], ["M6", 63.692, 153.177], ["M6", 74.492, 153.177], ["M6", 85.292, 153.177],
  ["M6", 96.092, 153.177], ["M6", 106.892, 153.177], ["M6", 117.692, 153.177], ["M6", 9.692, 158.577],
  ["M6", 20.492, 158.577], ["M6", 31.292, 158.577], ["M6", 42.092, 158.577], ["M6", 52.892, 158.577],
  ["M6", 63.692, 158.577], ["M6", 74.492, 158.577], ["M6", 85.292, 158.577], ["M6", 96.092, 158.577],
  ["M6", 106.892, 158.577], ["M6", 117.692, 158.577], ["M6", 9.692, 163.977], ["M6", 20.492, 163.977],
  ["M6", 31.292, 163.977], ["M6", 42.092, 163.977], ["M6", 52.892, 163.977], ["M6", 63.692, 163.977],
  ["M6", 74.492, 163.977], ["M6", 85.292, 163.977], ["M6", 96.092, 163.977], ["M6", 106.892, 163.977],
  ["M6", 117.692, 163.977], ["M6", 9.692, 169.377], ["M6", 20.492, 169.377], ["M6", 31.292, 169.377],
  ["M6", 42.092, 169.377], ["M6", 52.892, 169.377], ["M6", 63.692, 169.377], ["M6", 74.492, 169.377],
  ["M6", 85.292, 169.377], ["M6", 96.092, 169.377], ["M6", 106.892, 169.377], ["M6", 117.692, 169.377],
  ["M6", 9.692, 174.777], ["M6", 20.492, 174.777], ["M6", 31.292, 174.777], ["M6", 42.092, 174.777],
  ["M6", 52.892, 174.777], ["M6", 63.692, 174.777], ["M6", 74.492, 174.777], ["M6", 85.292, 174.777],
  ["M6", 96.092, 174.777], ["M6", 106.892, 174.777], ["M6", 117.692, 174.777], ["M6", 9.692, 180.177],
  ["M6", 20.492, 180.177], ["M6", 31.292, 180.177], ["M6", 42.092, 180.177], ["M6", 52.892, 180.177],
  ["M6", 63.692, 180.177], ["M6", 74.492, 180.177], ["M6", 85.292, 180.177], ["M6", 96.092, 180.177],
  ["M6", 106.892, 180.177], ["M6", 117.692, 180.177], ["M6", 9.692, 185.577], ["M6", 20.492, 185.577],
  ["M6", 31.292, 185.577], ["M6", 42.092, 185.577], ["M6", 52.892, 185.577], ["M6", 63.692, 185.577],
  ["M6", 74.492, 185.577], ["M6", 85.292, 185.577], ["M6", 96.092, 185.577], ["M6", 106.892, 185.577],
  ["M6", 117.692, 185.577], ["M6", 9.692, 190.977], ["M6", 20.492, 190.977], ["M6", 31.292, 190.977],
  ["M6", 42.092, 190.977], ["M6", 52.892, 190.977], ["M6", 63.692, 190.977], ["M6", 74.492, 190.977],
  ["M6", 85.292, 190.977], ["M6", 96.092, 190.977], ["M6", 106.892, 190.977], ["M6", 117.692, 190.977],
  ["M6", 9.692, 196.377], ["M6", 20.492, 196.377], ["M6", 31.292, 196.377], ["M6", 42.092, 196.377],
  ["M6", 52.892, 196.377], ["M6", 63.692, 196.377], ["M6", 74.492, 196.377], ["M6", 85.292, 196.377],
  ["M6", 96.092, 196.377], ["M6", 106.892, 196.377], ["M6", 117.692, 196.377], ["M6", 9.692, 201.777],
  ["M6", 20.492, 201.777], ["M6", 31.292, 201.777], ["M6", 42.092, 201.777], ["M6", 52.892, 201.777],
  ["M6", 63.692, 201.777], ["M6", 74.492, 201.777], ["M6", 85.292, 201.777], ["M6", 96.092, 201.777],
  ["M6", 106.892, 201.777], ["M6", 117.692, 201.777], ["M6", 9.692, 207.177], ["M6", 20.492, 207.177],
  ["M6", 31.292, 207.177], ["M6", 42.092, 207.177], ["M6", 52.892, 207.177], ["M6", 63.692, 207.177],
  ["M6", 74.492, 207.177], ["M6", 85.292, 207.177], ["M6", 96.092, 207.177], ["M6", 106.892, 207.177],
  ["M6", 117.692, 207.177], ["M6", 9.692, 212.577], ["M6", 20.492, 212.577], ["M6", 31.292, 212.577],
  ["M6", 42.092, 212.577], ["M6", 52.892, 212.577], ["M6", 63.692, 212.577], ["M6", 74.492, 212.577],
  ["M6", 85.292, 212.577], ["M6", 96.092, 212.577], ["M6", 106.892, 212.577], ["M6", 117.692, 212.577],
  ["M6", 9.692, 217.977], ["M6", 20.492, 217.977], ["M6", 31.292, 217.977], ["M6", 42.092, 217.977],
  ["M6", 52.892, 217.977], ["M6", 63.692, 217.977], ["M6", 74.492, 217.977], ["M6", 85.292, 217.977],
  ["M6", 96.092, 217.977], ["M6", 106.892, 217.977], ["M6", 117.692, 217.977], ["M6", 9.692, 223.377],
  ["M6", 20.492, 223.377], ["M6", 31.292, 223.377], ["M6", 42.092, 223.377], ["M6", 52.892, 223.377],
  ["M6", 63.692, 223.377], ["M6", 74.492, 223.377], ["M6", 85.292, 223.377], ["M6", 96.092, 223.377],
  ["M6", 106.892, 223.377], ["M6", 117.692, 223.377], ["M6", 9.692, 228.777], ["M6", 20.492, 228.777],
  ["M6", 31.292, 228.777], ["M6", 42.092, 228.777], ["M6", 52.892, 228.777], ["M6", 63.692, 228.777],
  ["M6", 74.492, 228.777], ["M6", 85.292, 228.777], ["M6", 96.092, 228.777], ["M6", 106.892, 228.777],
  ["M6", 117.692, 228.777], ["M6", 9.692, 234.177], ["M6", 20.492, 234.177], ["M6", 31.292, 234.177],
  ["M6", 42.092, 234.177], ["M6", 52.892, 234.177], ["M6", 63.692, 234.177], ["M6", 74.492, 234.177],
  ["M6", 85.292, 234.177], ["M6", 96.092, 234.177], ["M6", 106.892, 234.177], ["M6", 117.692, 234.177],
]
sources.VSS = [
  ["M6", 9.020, 1.593], ["M6", 19.820, 1.593], ["M6", 30.620, 1.593], ["M6", 41.420, 1.593],
  ["M6", 52.220, 1.593], ["M6", 63.020, 1.593], ["M6", 73.820, 1.593], ["M6", 84.620, 1.593],
  ["M6", 95.420, 1.593], ["M6", 106.220, 1.593], ["M6", 117.020, 1.593], ["M6", 9.020, 6.993],
  ["M6", 19.820, 6.993], ["M6", 30.620, 6.993], ["M6", 41.420, 6.993], ["M6", 52.220, 6.993],
  ["M6", 63.020, 6.993], ["M6", 73.820, 6.993], ["M6", 84.620, 6.993], ["M6", 95.420, 6.993],
  ["M6", 106.220, 6.993], ["M6", 117.020, 6.993], ["M6", 9.020, 12.393], ["M6", 19.820, 12.393],
  ["M6", 30.620, 12.393], ["M6", 41.420, 12.393], ["M6", 52.220, 12.393], ["M6", 63.020, 12.393],
  ["M6", 73.820, 12.393], ["M6", 84.620, 12.393], ["M6", 95.420, 12.393], ["M6", 106.220, 12.393],
  ["M6", 117.020, 12.393], ["M6", 9.020, 17.793], ["M6", 19.820, 17.793], ["M6", 30.620, 17.793],
  ["M6", 41.420, 17.793], ["M6", 52.220, 17.793], ["M6", 63.020, 17.793], ["M6", 73.820, 17.793],
  ["M6", 84.620, 17.793], ["M6", 95.420, 17.793], ["M6", 106.220, 17.793], ["M6", 117.020, 17.793],
  ["M6", 9.020, 23.193], ["M6", 19.820, 23.193], ["M6", 30.620, 23.193], ["M6", 41.420, 23.193],
  ["M6", 52.220, 23.193], ["M6", 63.020, 23.193], ["M6", 73.820, 23.193], ["M6", 84.620, 23.193],
  ["M6", 95.420, 23.193], ["M6", 106.220, 23.193], ["M6", 117.020, 23.193], ["M6", 9.020, 28.593],
  ["M6", 19.820, 28.593], ["M6", 30.620, 28.593], ["M6", 41.420, 28.593], ["M6", 52.220, 28.593],
  ["M6", 63.020, 28.593], ["M6", 73.820, 28.593], ["M6", 84.620, 28.593], ["M6", 95.420, 28.593],
  ["M6", 106.220, 28.593], ["M6", 117.020, 28.593], ["M6", 9.020, 33.993], ["M6", 19.820, 33.993],
  ["M6", 30.620, 33.993], ["M6", 41.420, 33.993], ["M6", 52.220, 33.993], ["M6", 63.020, 33.993],
  ["M6", 73.820, 33.993], ["M6", 84.620, 33.993], ["M6", 95.420, 33.993], ["M6", 106.220, 33.993],
  ["M6", 117.020, 33.993], ["M6", 9.020, 39.393], ["M6", 19.820, 39.393], ["M6", 30.620, 39.393],
  ["M6", 41.420, 39.393], ["M6", 52.220, 39.393], ["M6", 63.020, 39.393], ["M6", 73.820, 39.393],
  ["M6", 84.620, 39.393], ["M6", 95.420, 39.393], ["M6", 106.220, 39.393], ["M6", 117.020, 39.393],
  ["M6", 9.020, 44.793], ["M6", 19.820, 44.793], ["M6", 30.620, 44.793], ["M6", 41.420, 44.793],
  ["M6", 52.220, 44.793], ["M6", 63.020, 44.793], ["M6", 73.820, 44.793], ["M6", 84.620, 44.793],
  ["M6", 95.420, 44.793], ["M6", 106.220, 44.793], ["M6", 117.020, 44.793], ["M6", 9.020, 50.193],
  ["M6", 19.820, 50.193], ["M6", 30.620, 50.193], ["M6", 41.420, 50.193], ["M6", 52.220, 50.193],
  ["M6", 63.020, 50.193], ["M6", 73.820, 50.193], ["M6", 84.620, 50.193], ["M6", 95.420, 50.193],
  ["M6", 106.220, 50.193], ["M6", 117.020, 50.193], ["M6", 9.020, 55.593], ["M6", 19.820, 55.593],
  ["M6", 30.620, 55.593], ["M6", 41.420, 55.593], ["M6", 52.220, 55.593], ["M6", 63.020, 55.593],
  ["M6", 73.820, 55.593], ["M6", 84.620, 55.593], ["M6", 95.420, 55.593], ["M6", 106.220, 55.593],
  ["M6", 117.020, 55.593], ["M6", 9.020, 60.993], ["M6", 19.820, 60.993], ["M6", 30.620, 60.993],
  ["M6", 41.420, 60.993], ["M6", 52.220, 60.993], ["M6", 63.020, 60.993], ["M6", 73.820, 60.993],
  ["M6", 84.620, 60.993], ["M6", 95.420, 60.993], ["M6", 106.220, 60.993], ["M6", 117.020, 60.993],
  ["M6", 9.020, 66.393], ["M6", 19.820, 66.393], ["M6", 30.620, 66.393], ["M6", 41.420, 66.393],
  ["M6", 52.220, 66.393], ["M6", 63.020, 66.393], ["M6", 73.820, 66.393], ["M6", 84.620, 66.393],
  ["M6", 95.420, 66.393], ["M6", 106.220, 66.393], ["M6", 117.020, 66.393], ["M6", 9.020, 71.793],
  ["M6", 19.820, 71.793], ["M6", 30.620, 71.793], ["M6", 41.420, 71.793], ["M6", 52.220, 71.793],
  ["M6", 63.020, 71.793], ["M6", 73.820, 71.793], ["M6", 84.620, 71.793], ["M6", 95.420, 71.793],
  ["M6", 106.220, 71.793], ["M6", 117.020, 71.793], ["M6", 9.020, 77.193], ["M6", 19.820, 77.193],
  ["M6", 30.620, 77.193], ["M6", 41.420, 77.193], ["M6", 52.220, 77.193], ["M6", 63.020, 77.193],
  ["M6", 73.820, 77.193], ["M6", 84.620, 77.193], ["M6", 95.420, 77.193], ["M6", 106.220, 77.193],
  ["M6", 117.020, 77.193], ["M6", 9.020, 82.593], ["M6", 19.820, 82.593], ["M6", 30.620, 82.593],
  ["M6", 41.420, 82.593], ["M6", 52.220, 82.593], ["M6", 63.020, 82.593], ["M6", 73.820, 82.593],
  ["M6", 84.620, 82.593], ["M6", 95.420, 82.593], ["M6", 106.220, 82.593], ["M6", 117.020, 82.593],
  ["M6", 9.020, 87.993], ["M6", 19.820, 87.993], ["M6", 30.620, 87.993], ["M6", 41.420, 87.993],
  ["M6", 52.220, 87.993], ["M6", 63.020, 87.993], ["M6", 73.820, 87.993], ["M6", 84.620, 87.993],
  ["M6", 95.420, 87.993], ["M6", 106.220, 87.993], ["M6", 117.020, 87.993], ["M6", 9.020, 93.393],
  ["M6", 19.820, 93.393], ["M6", 30.620, 93.393], ["M6", 41.420, 93.393], ["M6", 52.220, 93.393],
  ["M6", 63.020, 93.393], ["M6", 73.820, 93.393], ["M6", 84.620, 93.393], ["M6", 95.420, 93.393],
  ["M6", 106.220, 93.393], ["M6", 117.020, 93.393], ["M6", 9.020, 98.793], ["M6", 19.820, 98.793],
  ["M6", 30.620, 98.793], ["M6", 41.420, 98.793], ["M6", 52.220, 98.793], ["M6", 63.020, 98.793],
  ["M6", 73.820, 98.793], ["M6", 84.620, 98.793], ["M6", 95.420, 98.793], ["M6", 106.220, 98.793],
  ["M6", 117.020, 98.793], ["M6", 9.020, 104.193], ["M6", 19.820, 104.193], ["M6", 30.620, 104.193],
  ["M6", 41.420, 104.193], ["M6", 52.220, 104.193], ["M6", 63.020, 104.193], ["M6", 73.820, 104.193],
  ["M6", 84.620, 104.193], ["M6", 95.420, 104.193], ["M6", 106.220, 104.193], ["M6", 117.020, 104.193],
  ["M6", 9.020, 109.593], ["M6", 19.820, 109.593], ["M6", 30.620, 109.593], ["M6", 41.420, 109.593],
  ["M6", 52.220, 109.593], ["M6", 63.020, 109.593], ["M6", 73.820, 109.593], ["M6", 84.620, 109.593],
  ["M6", 95.420, 109.593], ["M6", 106.220, 109.593], ["M6", 117.020, 109.593], ["M6", 9.020, 114.993],
  ["M6", 19.820, 114.993], ["M6", 30.620, 114.993], ["M6", 41.420, 114.993], ["M6", 52.220, 114.993],
  ["M6", 63.020, 114.993], ["M6", 73.820, 114.993], ["M6", 84.620, 114.993], ["M6", 95.420, 114.993],
  ["M6", 106.220, 114.993], ["M6", 117.020, 114.993], ["M6", 9.020, 120.393], ["M6", 19.820, 120.393],
  ["M6", 30.620, 120.393], ["M6", 41.420, 120.393], ["M6", 52.220, 120.393], ["M6", 63.020, 120.393],
  ["M6", 73.820, 120.393], ["M6", 84.620, 120.393], ["M6", 95.420, 120.393], ["M6", 106.220, 120.393],
  ["M6", 117.020, 120.393], ["M6", 9.020, 125.793], ["M6", 19.820, 125.793], ["M6", 30.620, 125.793],
  ["M6", 41.420, 125.793], ["M6", 52.220, 125.793], ["M6", 63.020, 125.793], ["M6", 73.820, 125.793],
  ["M6", 84.620, 125.793], ["M6", 95.420, 125.793], ["M6", 106.220, 125.793], ["M6", 117.020, 125.793],
  ["M6", 9.020, 131.193], ["M6", 19.820, 131.193], ["M6", 30.620, 131.193], ["M6", 41.420, 131.193],
  ["M6", 52.220, 131.193], ["M6", 63.020, 131.193], ["M6", 73.820, 131.193], ["M6", 84.620, 131.193],
  ["M6", 95.420, 131.193], ["M6", 106.220, 131.193], ["M6", 117.020, 131.193], ["M6", 9.020, 136.593],
  ["M6", 19.820, 136.593], ["M6", 30.620, 136.593], ["M6", 41.420, 136.593], ["M6", 52.220, 136.593],
  ["M6", 63.020, 136.593], ["M6", 73.820, 136.593], ["M6", 84.620, 136.593], ["M6", 95.420, 136.593],
  ["M6", 106.220, 136.593], ["M6", 117.020, 136.593], ["M6", 9.020, 141.993], ["M6", 19.820, 141.993],
  ["M6", 30.620, 141.993], ["M6", 41.420, 141.993], ["M6", 52.220, 141.993], ["M6", 63.020, 141.993],
  ["M6", 73.820, 141.993], ["M6", 84.620, 141.993], ["M6", 95.420, 141.993], ["M6", 106.220, 141.993],
  ["M6", 117.020, 141.993], ["M6", 9.020, 147.393], ["M6", 19.820, 147.393], ["M6", 30.620, 147.393],
  ["M6", 41.420, 147.393], ["M6", 52.220, 147.393], ["M6", 63.020, 147.393], ["M6", 73.820, 147.393],
  ["M6", 84.620, 147.393], ["M6", 95.420, 147.393], ["M6", 106.220, 147.393], ["M6", 117.020, 147.393],
  ["M6", 9.020, 152.793], ["M6", 19.820, 152.793], ["M6", 30.620, 152.793], ["M6", 41.420, 152.793],
  ["M6", 52.220, 152.793], ["M6", 63.020, 152.793], ["M6", 73.820, 152.793], ["M6", 84.620, 152.793],
  ["M6", 95.420, 152.793], ["M6", 106.220, 152.793], ["M6", 117.020, 152.793], ["M6", 9.020, 158.193],
  ["M6", 19.820, 158.193], ["M6", 30.620, 158.193], ["M6", 41.420, 158.193], ["M6", 52.220, 158.193],
  ["M6", 63.020, 158.193], ["M6", 73.820, 158.193], ["M6", 84.620, 158.193], ["M6", 95.420, 158.193],
  ["M6", 106.220, 158.193], ["M6", 117.020, 158.193], ["M6", 9.020, 163.593], ["M6", 19.820, 163.593],
  ["M6", 30.620, 163.593], ["M6", 41.420, 163.593], ["M6", 52.220, 163.593], ["M6", 63.020, 163.593],
  ["M6", 73.820, 163.593], ["M6", 84.620, 163.593], ["M6", 95.420, 163.593], ["M6", 106.220, 163.593],
  ["M6", 117.020, 163.593], ["M6", 9.020, 168.993], ["M6", 19.820, 168.993], ["M6", 30.620, 168.993],
  ["M6", 41.420, 168.993], ["M6", 52.220, 168.993], ["M6", 63.020, 168.993], ["M6", 73.820, 168.993],
  ["M6", 84.620, 168.993], ["M6", 95.420, 168.993], ["M6", 106.220, 168.993], ["M6", 117.020, 168.993],
  ["M6", 9.020, 174.393], ["M6", 19.820, 174.393], ["M6", 30.620, 174.393], ["M6", 41.420, 174.393],
  ["M6", 52.220, 174.393], ["M6", 63.020, 174.393], ["M6", 73.820, 174.393], ["M6", 84.620, 174.393],
  ["M6", 95.420, 174.393], ["M6", 106.220, 174.393], ["M6", 117.020, 174.393], ["M6", 9.020, 179.793],
  ["M6", 19.820, 179.793], ["M6", 30.620, 179.793], ["M6", 41.420, 179.793], ["M6", 52.220, 179.793],
  ["M6", 63.020, 179.793], ["M6", 73.820, 179.793], ["M6", 84.620, 179.793], ["M6", 95.420, 179.793],
  ["M6", 106.220, 179.793], ["M6", 117.020, 179.793], ["M6", 9.020, 185.193], ["M6", 19.820, 185.193],
  ["M6", 30.620, 185.193], ["M6", 41.420, 185.193], ["M6", 52.220, 185.193], ["M6", 63.020, 185.193],
  ["M6", 73.820, 185.193], ["M6", 84.620, 185.193], ["M6", 95.420, 185.193], ["M6", 106.220, 185.193],
  ["M6", 117.020, 185.193], ["M6", 9.020, 190.593], ["M6", 19.820, 190.593], ["M6", 30.620, 190.593],
  ["M6", 41.420, 190.593], ["M6", 52.220, 190.593], ["M6", 63.020, 190.593], ["M6", 73.820, 190.593],
  ["M6", 84.620, 190.593], ["M6", 95.420, 190.593], ["M6", 106.220, 190.593], ["M6", 117.020, 190.593],
  ["M6", 9.020, 195.993], ["M6", 19.820, 195.993], ["M6", 30.620, 195.993], ["M6", 41.420, 195.993],
  ["M6", 52.220, 195.993], ["M6", 63.020, 195.993], ["M6", 73.820, 195.993], ["M6", 84.620, 195.993],
  ["M6", 95.420, 195.993], ["M6", 106.220, 195.993], ["M6", 117.020, 195.993], ["M6", 9.020, 201.393],
  ["M6", 19.820, 201.393], ["M6", 30.620, 201.393], ["M6", 41.420, 201.393], ["M6", 52.220, 201.393],
  ["M6", 63.020, 201.393], ["M6", 73.820, 201.393], ["M6", 84.620, 201.393], ["M6", 95.420, 201.393],
  ["M6", 106.220, 201.393], ["M6", 117.020, 201.393], ["M6", 9.020, 206.793], ["M6", 19.820, 206.793],
  ["M6", 30.620, 206.793], ["M6", 41.420, 206.793], ["M6", 52.220, 206.793], ["M6", 63.020, 206.793],
  ["M6", 73.820, 206.793], ["M6", 84.620, 206.793], ["M6", 95.420, 206.793], ["M6", 106.220, 206.793],
  ["M6", 117.020, 206.793], ["M6", 9.020, 212.193], ["M6", 19.820, 212.193], ["M6", 30.620, 212.193],
  ["M6", 41.420, 212.193], ["M6", 52.220, 212.193], ["M6", 63.020, 212.193], ["M6", 73.820, 212.193],
  ["M6", 84.620, 212.193], ["M6", 95.420, 212.193], ["M6", 106.220, 212.193], ["M6", 117.020, 212.193],
  ["M6", 9.020, 217.593], ["M6", 19.820, 217.593], ["M6", 30.620, 217.593], ["M6", 41.420, 217.593],
  ["M6", 52.220, 217.593], ["M6", 63.020, 217.593], ["M6", 73.820, 217.593], ["M6", 84.620, 217.593],
  ["M6", 95.420, 217.593], ["M6", 106.220, 217.593], ["M6", 117.020, 217.593], ["M6", 9.020, 222.993],
  ["M6", 19.820, 222.993], ["M6", 30.620, 222.993], ["M6", 41.420, 222.993], ["M6", 52.220, 222.993],
  ["M6", 63.020, 222.993], ["M6", 73.820, 222.993], ["M6", 84.620, 222.993], ["M6", 95.420, 222.993],
  ["M6", 106.220, 222.993], ["M6", 117.020, 222.993], ["M6", 9.020, 228.393], ["M6", 19.820, 228.393],
  ["M6", 30.620, 228.393], ["M6", 41.420, 228.393], ["M6", 52.220, 228.393], ["M6", 63.020, 228.393],
  ["M6", 73.820, 228.393], ["M6", 84.620, 228.393], ["M6", 95.420, 228.393], ["M6", 106.220, 228.393],
  ["M6", 117.020, 228.393], ["M6", 9.020, 233.793], ["M6", 19.820, 233.793], ["M6", 30.620, 233.793],
  ["M6", 41.420, 233.793], ["M6", 52.220, 233.793], ["M6", 63.020, 233.793], ["M6", 73.820, 233.793],
  ["M6", 84.620, 233.793], ["M6", 95.420, 233.793], ["M6", 106.220, 233.793], ["M6", 117.020, 233.793],
]
