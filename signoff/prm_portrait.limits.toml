# Berneray-PRM pixel remapper, the portrait derivative of the low-power build: the specification's limits
# The low-power build's function, clocks, budgets and power in an outline taller than wide, with pixels
# in on the north, doses out on the south, and the register ring in on the west and out on the east.

kind = "block"
kit = "asap7"

# Planned size about 50,000 cells; twice that as the ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Bank and map macros, for IR analysis; power on the whole workload run in the functional
# mode at the typical corner, as for the low-power build
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_64x256 = 3.0
mode = "func"
corner = "TT"
workload = "test=workload"

# Functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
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

# Sized at 52% starting utilization, and no larger than the 1.1 GHz grade's outline of 24,162.3 um2
[[goal]]
figure = "die_area_um2"
max = 24162.3

# Standard-cell power on the workload at the typical corner, macros left out, as for the
# low-power build: at most 85% of the 1.1 GHz grade's 12.21 mW
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 10.38
