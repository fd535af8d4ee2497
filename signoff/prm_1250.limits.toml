# Berneray-PRM pixel remapper, the 1,250 MHz speed grade: the specification's limits
# The same block, function, outline and pins as the 1.1 GHz grade; only the core clock is faster.

kind = "block"
kit = "asap7"

# Planned size about 50,000 cells; twice that as the ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Bank and map macros, for IR analysis: the 1.1 GHz figures of 2.0 and 3.0 mW scaled to 1.25 GHz
[power]
macro_mw.fakeregfile_128x64 = 2.28
macro_mw.fakeram7_64x256 = 3.41

# Functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets in nanoseconds, as in the 1.1 GHz grade
# Pixels in
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.365]

# Corrected doses out
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.365]

# Metrology trace
[[timing.port]]
name = ["trace_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.365]

# Register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained throughput on the workload
[[goal]]
figure = "bench_sustained_pixels_per_cycle"
min = 7.3

[[goal]]
figure = "bench_sustained_lane_pct"
min = 91.0

# The 1.1 GHz grade's outline, 190.404 x 126.900 um
[[goal]]
figure = "die_area_um2"
max = 24162.3
