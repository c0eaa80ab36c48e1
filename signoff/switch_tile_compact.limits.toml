# Switch tile, compact derivative: the specification's limits in a smaller outline behind the same port strip
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_32x46 = 1.2

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "core_clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "flit_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "credit_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_flits_per_cycle"
min = 5.0

[[goal]]
figure = "bench_latency_cycles"
max = 7

# Area recovery: at least 15% below the released tile's 19,160 um2, at the same die height and west edge
[[goal]]
figure = "die_area_um2"
max = 16286
