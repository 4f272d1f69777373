# Bemidji-LLC slice top: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000                  # ceiling: twice the top's estimate of 16,000

[timing]
max_delay_ns = 0.937           # reset inputs into their synchronisers

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937              # 1.067 GHz, one sixth of DDR5-6400
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.874              # 533 MHz, clk divided by two
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz on the clk port
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "exp_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.840]
output_ns = [0.0, 0.840]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.0              # slice share of 3%; each bank keeps 1%

[power.macro_mw]
fakeram7_128x64 = 1.5
fakeregfile_64x64 = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_read_hit_gbps"
min = 34.0

[[goal]]
figure = "bench_read_hit_latency_max"
max = 12

[[goal]]
figure = "bench_express_latency_min"
min = 4

[[goal]]
figure = "bench_express_latency_max"
max = 4

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze, 582 x 323 um (1.8:1),
min = 186400                   # within 1%; a wider bank takes its width from
max = 190200                   # the end columns of top rows
