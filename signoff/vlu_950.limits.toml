# Faster speed grade: the core clock at 950 MHz (period rounded down to 1.052 ns). The fabric clock,
# scan shift, uncertainties, IR drop, layers and outline are those of the 850 MHz grade. Core-clock
# port budgets keep their share of the period (x 1.052/1.176, rounded up to the picosecond):
# 530 -> 475 ps, 470 -> 421 ps, 590 -> 528 ps. Each SRAM is taken at 2.24 mW for the IR drop: the
# 2 mW of the 850 MHz grade scaled with the clock (x 950.6/850).
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 2.24
macro_mw.fakeram7_64x21 = 2.24
macro_mw.fakeram7_64x28 = 2.24
macro_mw.fakeregfile_128x64 = 2.24
macro_mw.fakeram_32x46 = 2.24

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.052
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "rf_*"
modes = ["func"]
output_ns = [0.0, 0.421]

[[timing.port]]
name = "line_*"
modes = ["func"]
input_ns = [0.0, 0.421]

[[timing.port]]
name = "req_*"
modes = ["func"]
output_ns = [0.0, 0.528]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "unit_stride_elements_per_lane_cycle"
value = "bench_unit_stride_elements_per_cycle / bench_lanes"
min = 0.95

# Same outline as the 850 MHz grade, fixed at RTL freeze: die 148.392 x 220.59 um around a core of 144.072 x 216.27 um
[[goal]]
figure = "die_area_um2"
min = 32733
max = 32735
