# Kurtatsch-SVH one-lane derivative sign-off limits, from the specification
kind = "block"
kit = "asap7"

# ceiling: twice the planned 48,000 cells of one lane (about 40% fewer than the two-lane block's 80,000),
# since synthesis settings alone move the count by half
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR analysis power of the macros
[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeram_256x128 = 2.5

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6734
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Scan shift and stuck-at capture run from the tester at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# Ports by interface and mode
[[timing.port]]
name = ["cmd_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput of the workload run: two 4K60 views
[[goal]]
figure = "bench_gpixels_per_s"
min = 1.0

# Command to first pixel, with the window resident and the output ready
[[goal]]
figure = "bench_first_pixel_cycles_max"
max = 22

[[goal]]
figure = "first_pixel_cycles_spread"
value = "bench_first_pixel_cycles_max - bench_first_pixel_cycles_min"
max = 0

# Outline fixed at the first synthesis: 181.494 x 114.480 um, from the 66% starting utilization
[[goal]]
figure = "die_area_um2"
max = 20778
