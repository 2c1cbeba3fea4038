# Alkes-MMS top level: the specification's limits

kind = "block"
kit = "asap7"

# twice the top's own estimate of 15,000 cells
cells = 30000

[limits]
# 3% per rail at 1.25 x peak power, shared with the slice (0.3%): 2.4% at 1.0 x peak
ir_drop_pct = 2.1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# APB clock
[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# test clocks, four phases 2.5 ns apart
[[timing.clock]]
name = ["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# ingress, west edge
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# egress, east edge
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# APB and test ports in every mode, and every port under test
[[timing.port]]
name = ["apb_*", "scan_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["in_*", "out_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads of the neighbours
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained ingress rate at HASH_LANES = 4
[[goal]]
figure = "bench_bytes_per_cycle"
min = 31.0

# outline at RTL freeze: slices at 54% utilization and 3:2, 10.35 um channels,
# 48.06 um spine (793.71 x 316.08 um)
[[goal]]
figure = "die_area_um2"
max = 251000.0
