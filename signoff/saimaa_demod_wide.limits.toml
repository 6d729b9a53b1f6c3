kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 1.0
macro_mw.fakeram7_64x28 = 0.4

[timing]
max_slew_ns = 0.160

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.550]

[[goal]]
figure = "bench_symbol_cycles"
max = 4.0

[[goal]]
figure = "bench_frame_latency_cycles"
max = 270

[[goal]]
figure = "die_area_um2"
max = 23700.0

[[goal]]
figure = "power_mw"
max = 45.0
