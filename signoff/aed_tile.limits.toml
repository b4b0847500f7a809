# Mantaro-AED tile: limits from the specification
kind = "block"
kit = "asap7"

# planned size: twice the tile estimate of 25,000 cells
cells = 50000

[limits]
# 3% static drop shared between the levels: 0.5% inside the tile
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M6"

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# core clock at 1,060 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

# outline at 62% utilization, fixed at RTL freeze: the die may exceed the
# cell area at 62% by 3% at most, which the margin ring and the taps take
[[goal]]
figure = "outline_ratio"
value = "die_area_um2 * 0.62 / cell_area_um2"
max = 1.03

# outline fixed at RTL freeze: 76.41 um square at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 5838.5
