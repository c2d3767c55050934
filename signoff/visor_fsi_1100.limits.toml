kind = "block"
kit = "asap7"
# ceiling: twice the top estimate of 18,000 cells
cells = 36000

# top share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# macro power assumed for the drop analysis, scaled with the clock from 4 and 2 mW
[power]
macro_mw.fakeram_256x128 = 4.4
macro_mw.fakeregfile_64x64 = 2.2

# 1,100 MHz grade: line and FEC clocks 10% faster in both functional modes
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

[[timing.clock]]
name = "FCLK"
modes = ["func_a", "func_b"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

# scan shift
[[timing.clock]]
name = "SCLK"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.040]

# front-end sample bus, the same share of the period as at 1,000 MHz
[[timing.port]]
name = "fe_*"
modes = ["func_a"]
input_ns = [0.0, 0.364]

[[timing.port]]
name = "fe_*"
modes = ["func_b"]
input_ns = [0.0, 0.482]

# FEC output bus, half the period as at 1,000 MHz
[[timing.port]]
name = "fec_*"
modes = ["func_a", "func_b"]
output_ns = [0.0, 0.455]

# scan ports
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# drivers and loads of every port
[[timing.port]]
name = "*clk*"
modes = ["func_a", "func_b", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func_a", "func_b", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# a word accepted every cycle, from the workload run
[[goal]]
figure = "bench_words_per_cycle"
min = 1.0

# same outline as the 1,000 MHz grade: 279.882 x 186.570 um, 1.5:1, long edge north
[[goal]]
figure = "die_area_um2"
max = 52218
