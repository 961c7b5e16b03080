# Pinega-HEC compact derivative: the specification's limits. The released
# design's clocks, modes, port budgets, layers and IR drop, in a die of
# 1,980 x 990 um on the updated kit.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000 placed cells

[limits]
ir_drop_pct = 3                    # static drop per rail, one flat level

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # TopMetal1 and TopMetal2 carry power only

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# clocks: core 115 MHz and register port 25 MHz in function, both 25 MHz in
# scan shift and in scan capture (stuck-at test, tester clock)
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# residual inputs, west edge, two lanes (res0_*, res1_*)
[[timing.port]]
name = "res*"
modes = ["func"]
input_ns = [0.0, 5.65]
output_ns = [0.0, 5.65]
# packet output, east edge
[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
# register port, south edge, on reg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
# scan shift and capture: half the tester period each way at every port
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
# every port, every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# sustained workload: both lanes against the imager's 200 Msamples/s peak
[[goal]]
figure = "bench_msamples_per_s"
min = 200

# outline: the second chip's slot, 1,980 x 990 um, long side east-west
[[goal]]
figure = "die_width_um"
max = 1980
[[goal]]
figure = "die_height_um"
max = 990
[[goal]]
figure = "die_area_um2"
max = 1960200
