# rca_slice_b2: the specification's limits for the two-bank derivative's
# slice partition (two banks a slice, 32 SRAMs in the agent, 32 MB tracked)

kind = "block"
kit = "asap7"

# at two banks the agent's total drops by about a third: about 22,500
# instances a slice, set at twice that
cells = 45000

[limits]
# 3% static drop shared between levels: 1% here, 2% at rca_top_b2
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

# outline at 62% utilization, estimated before the derivative's first
# placement: the base's strips and channel with two 84 um bank rows
# (about 68 x 226 um), with room for the shared logic's share
[[goal]]
figure = "die_area_um2"
max = 17000
