kind = "block"
kit = "asap7"
# ceiling: twice the lane estimate of 24,000 cells
cells = 48000

# lane share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

# 1,100 MHz grade: line clocks 10% faster in both functional modes
[[timing.clock]]
name = "LCLKA"
modes = ["func_a", "func_b"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "LCLKB"
modes = ["func_a", "func_b"]
period_ns = 1.212
uncertainty_ns = [0.010, 0.040]

# scan shift
[[timing.clock]]
name = "SCLK"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.040]

# same outline as the 1,000 MHz grade: 160.650 x 42.930 um
[[goal]]
figure = "die_area_um2"
max = 6897
