kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 2.0

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 0.83333
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_trim*"
modes = ["func"]
period_ns = 6.66667
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.292]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.434]

[[timing.port]]
name = "trim_*"
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[goal]]
figure = "bench_samples_per_clock"
min = 16

[[goal]]
figure = "bench_loop_clocks"
max = 20

[[goal]]
figure = "die_area_um2"
max = 60800
