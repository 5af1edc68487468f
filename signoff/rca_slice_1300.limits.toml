# rca_slice_1300: the specification's limits for the slice partition of the
# 1.3 GHz speed grade

kind = "block"
kit = "asap7"

# planned 35,000 instances a slice, set at twice that
cells = 70000

[limits]
# 3% static drop shared between levels: 1% here, 2% at rca_top_1300
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 4 mW at 1.2 GHz, scaled with the clock
[power]
macro_mw.fakeram_256x128 = 4.34

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7692
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# outline: 62% utilization of the speed grade's own placement, the
# base's outline where it fits, else within this bound
[[goal]]
figure = "die_area_um2"
max = 29000
