# Compact derivative: stepping B at 850 MHz in a slot a quarter smaller than the 850 MHz block's.
# Clocks, modes, uncertainties, port budgets, IR drop, SRAM power, layers and the throughput goal are
# those of the 850 MHz block. The slot allows a die of at most 24,550 um2 (three quarters of
# 32,734 um2) at 1.5:1; the goal below holds the outline fixed after the gate run.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_64x21 = 2.0
macro_mw.fakeram7_64x28 = 2.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram_32x46 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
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
output_ns = [0.0, 0.470]

[[timing.port]]
name = "line_*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "req_*"
modes = ["func"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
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

# Outline fixed after the gate run: die 128.52 x 190.62 um (24,498.48 um2) around a core of
# 124.2 x 186.3 um, inside the slot of 128.52 x 191.0 um
[[goal]]
figure = "die_area_um2"
min = 24497.5
max = 24499.5
