# Spindletree-CFR top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic 11,000 cells; synthesis settings alone move the count by half
cells = 22000

[limits]
# 3% per rail for the block, of which the top's grid takes 2.0%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_64x21 = 1.5

[[timing.clock]]
name = ["coreclk", "rxclk*"]
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["regclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# clock inputs
[[timing.port]]
name = ["coreclk", "rxclk*", "regclk"]
driver = "BUFx4_ASAP7_75t_R"

# link receiver, north
[[timing.port]]
name = ["rx*_data", "rx*_valid", "rx*_somb"]
modes = ["func"]
input_ns = [0.040, 0.325]

# interpolators, south
[[timing.port]]
name = ["tx*_data", "tx*_valid", "tx*_sat"]
modes = ["func"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["sysref"]
modes = ["func"]
input_ns = [0.0, 0.365]

# register port, west: 4 ns inside the block each way on the 10 ns regclk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# every other port, and every port in scan shift: 60% of its clock's period outside the block
[[timing.port]]
name = ["*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# the workload's sustained rate per channel
[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

# release to output port, in core cycles, over every run that aligns
[[goal]]
figure = "bench_max_release_latency_cycles"
max = 54

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

# outline at RTL freeze: four partitions at 58% utilization, their channels, the south strip
# and the keep-out column, about 454.7 x 206.7 um, with 1% for the placement grid
[[goal]]
figure = "die_area_um2"
max = 94900

# the block is about 2.2:1
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 2.1
max = 2.3
