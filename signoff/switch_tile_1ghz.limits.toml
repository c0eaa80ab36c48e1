# Switch tile, 1 GHz speed grade: the specification's limits with core_clk at 1,000 MHz
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# 1.2 mW a macro at 900 MHz, scaled with frequency
[power]
macro_mw.fakeregfile_32x46 = 1.334

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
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

# The port strip is hardened: its share of each port path stays the same in picoseconds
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

# The same outline as the released tile: the grade drops into the same slot
[[goal]]
figure = "die_area_um2"
max = 19161
