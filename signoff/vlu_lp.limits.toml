# Low-power stepping: stepping B's function at 850 MHz in the 850 MHz outline and with its pins,
# with its memory and register clocks gated. Clocks, modes, uncertainties, port budgets, IR drop,
# memory power, layers, throughput goal and die are those of the 850 MHz block; power on the
# workload at SS is at most 75 mW.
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

# Outline fixed at RTL freeze: die 148.392 x 220.59 um around a core of 144.072 x 216.27 um
[[goal]]
figure = "die_area_um2"
min = 32733
max = 32735

# Power on the workload at SS, the memories at 2 mW each included
[[goal]]
figure = "power_mw"
max = 75.0
