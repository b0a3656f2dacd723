kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# supply current of each macro for static drop
[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 6.0
macro_mw.fakeram_32x46 = 3.0
macro_mw.fakeram7_64x28 = 3.0
macro_mw.fakeram7_256x32 = 3.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# samples and equalizer link
[[timing.port]]
name = ["rx*", "eq_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# register ring
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# throughput
[[goal]]
figure = "bench_max_frame_cycles"
max = 25000

[[goal]]
figure = "bench_max_iteration_cycles"
max = 80

# outline of revision A at RTL freeze, 257.04 x 160.65 um, from 50% utilization of the L
[[goal]]
figure = "die_area_um2"
max = 41294
