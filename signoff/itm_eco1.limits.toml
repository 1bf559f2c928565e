# ITM first functional ECO: the sign-off limits of the specification, unchanged
kind = "block"
kit = "asap7"
cells = 100000   # ceiling, twice the planned 50,000 instances

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power budgets for static IR drop
[power]
macro_mw = { fakeram7_256x256 = 4.0, fakeregfile_128x64 = 1.5, fakeram_256x64 = 1.5, fakeram7_256x32 = 1.5 }

[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["pix_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["vi_*"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["vo_*"]
modes = ["func"]
output_ns = [0.0, 0.475]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# 3,840 active pixels in 3,889 clocks
[[goal]]
figure = "bench_pixel_rate"
min = 0.9874

# one line of 3,889 clocks plus 80
[[goal]]
figure = "bench_max_latency_clocks"
max = 3969

# outline at RTL freeze: 2:1 at 53% starting utilization of the frozen
# netlist's cells and the seven macros, 279.23 x 140.67 um with the core margin
[[goal]]
figure = "die_area_um2"
max = 39300
