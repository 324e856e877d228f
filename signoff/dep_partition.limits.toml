kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
corner = "slow_1p08V_125C"
from_ns = "bp_start_ns"
to_ns = "bp_end_ns"

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# The partition outline, fixed with the RTL at 56% utilization: 1618.56 x 1179.36 um
[[goal]]
figure = "die_area_um2"
max = 1908865
