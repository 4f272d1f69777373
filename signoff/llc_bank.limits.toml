# Bemidji-LLC bank partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 42000                  # ceiling: twice the bank's estimate of 21,000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[limits]
ir_drop_pct = 1.0              # bank share of 3%; the slice keeps 2%

[power.macro_mw]
fakeram_256x128 = 3.5
fakeram7_256x32 = 1.2

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: 52% utilization of the
min = 27800                    # routed bank's cells, taps and macros gives
max = 29200                    # 29,100 um2, and the floor holds it under 55%
