# rca_slice: the specification's limits for the slice partition

kind = "block"
kit = "asap7"

# planned 35,000 instances a slice, set at twice that
cells = 70000

[limits]
# 3% static drop shared between levels: 1% here, 2% at rca_top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# outline at RTL freeze: 62% utilization of the frozen RTL's placed area
[[goal]]
figure = "die_area_um2"
max = 27000
