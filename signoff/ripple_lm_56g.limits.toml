kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.85            # crossings and asynchronous inputs, under one clk_rx period of the 56G grade

# CLOCKS, 56G grade: clk_rx is the 56.25 Gb/s line rate over 48
[[timing.clock]]
name = ["clk_rx*"]
modes = ["func", "capture"]
period_ns = 0.853
uncertainty_ns = [0.008, 0.0256]

[[timing.clock]]
name = ["clk_sys*"]
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_ring*"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["clk_scan*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PHY, both clk_rx edges: the window keeps its share of the half period (30 and 200 of 451.5 ps)
[[timing.port]]
name = ["rx_data_*"]
modes = ["func", "capture"]
input_ns = [0.028, 0.189]
both_edges = true

# LOG STREAM
[[timing.port]]
name = ["axis_tdata", "axis_tvalid", "axis_tlast"]
modes = ["func", "capture"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["axis_tready"]
modes = ["func", "capture"]
input_ns = [0.0, 0.500]

# REGISTER RING
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 2.5]

# TEST PORTS, in every mode
[[timing.port]]
name = ["scan_in", "scan_out", "test_capture"]
input_pct = [0, 50]
output_pct = [0, 50]

# TEST MODES, every other port on clk_scan
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeram_256x64 = 5.0

[[goal]]
figure = "bench_compared_bits_per_cycle"
min = 384

# OUTLINE, the same L as release 1.x, so that the grade drops into the same place on the chip
[[goal]]
figure = "die_area_um2"
max = 27440
