# Mandolino-DDE difference engine, derivative at 6 lanes, 155.5 MHz
kind = "block"
kit = "ihp-sg13g2"

# twice the 81,000 cells of trial synthesis at 6 lanes
cells = 162000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# one pixel-clock period bounds every crossing and asynchronous input
max_delay_ns = 6.0

# functional mode
[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 6.430
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.8]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "clk_pix"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.8]

# every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# pixel streams from the abutting alignment block, the same figures in both modes
[[timing.port]]
name = "ref_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "test_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.5]

# difference bus to the defect merger across the die
[[timing.port]]
name = "diff_*"
modes = ["func", "shift"]
output_ns = [0.0, 3.1]

# register port on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# one pixel per lane per cycle, from the workload run
[[goal]]
figure = "bench_lane_pixels_per_cycle"
min = 1.0

# test pixel in to its difference out
[[goal]]
figure = "bench_latency_cycles"
max = 15

# outline fixed at RTL freeze: 2292.00 x 1527.12 um from 66% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3500200
