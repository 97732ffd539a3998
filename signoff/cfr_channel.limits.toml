# Spindletree-CFR channel partition: the specification's limits
kind = "block"
kit = "asap7"

# planned size 28,000 cells; synthesis settings alone move the count by half
cells = 56000

[limits]
# 3% per rail for the block, of which the partition's own grid takes 1.0%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
# every Gray pointer bus, source flop to first synchronizer flop
max_delay_ns = 0.6

[[timing.clock]]
name = ["coreclk", "rxclk*"]
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# outline at RTL freeze: 58% utilization of the frozen partition's routed cell and tap area
# (about 9,920 um2, so a core of about 17,110 um2), shaped so the block comes out 2.2:1,
# with 1% for the placement grid
[[goal]]
figure = "die_area_um2"
max = 17600
