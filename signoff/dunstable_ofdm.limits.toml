kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram7_256x256 = 4.0

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func", "shift", "capture"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.02667]

[[timing.clock]]
name = "sample_clk"
modes = ["func", "shift", "capture"]
period_ns = 2.03451
uncertainty_ns = [0.008, 0.06104]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "test_clk"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# AXI4-STREAM, WEST, ABUTTING THE MAPPER
[[timing.port]]
name = ["re_*", "desc_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.360]
load_ff = 4.0

# SAMPLES, EAST, UPCONVERTER 0.4 MM AWAY
[[timing.port]]
name = ["tx0_*", "tx1_*"]
modes = ["func", "capture"]
output_ns = [0.0, 1.000]
load_ff = 70.0

# REGISTER RING, NORTH
[[timing.port]]
name = "ring_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff = 10.0

# SCAN AND OCC CONTROLS, SOUTH
[[timing.port]]
name = ["scan_*", "test_*", "occ_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
load_ff = 10.0

# FUNCTIONAL PORTS IN SCAN SHIFT, TIMED TO THE TEST CLOCK
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "bench_max_ifft_cycles"
max = 12400

# FROZEN OUTLINE
# The square die that 52% starting utilization gave at RTL freeze, 302.40 um on a side.
[[goal]]
figure = "die_area_um2"
max = 91446

[[goal]]
figure = "die_width_um"
max = 302.40

[[goal]]
figure = "die_height_um"
max = 302.40
