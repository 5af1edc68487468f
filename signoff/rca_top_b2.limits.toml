# rca_top_b2: the specification's limits for the two-bank derivative's top
# level (eight rca_slice_b2 partitions and the shared logic)

kind = "block"
kit = "asap7"

# planned 25,000 instances of the top's own logic, set at twice that
cells = 50000

[limits]
# 3% static drop shared between levels: 2% here, 1% in rca_slice_b2
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 3.333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# fabric notification and completion ports, north edge
[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# host link: delegation messages in, writeback egress out
[[timing.port]]
name = ["hl_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.350]

# AHB-Lite configuration port, west edge
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.67]
output_ns = [0.0, 1.67]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# sustained notification rate, all eight ports, at two banks: one a slice
# per cycle on streaming writes, banks/4 = 0.5 a slice on random addresses
[[goal]]
figure = "bench_stream_ntf_per_cycle"
min = 7.99

[[goal]]
figure = "bench_random_ntf_per_cycle"
min = 3.92

# outline: eight slices of at most 17,000 um2 in one row with channels of at
# most 12 um, the base's spine and fabric strip, and the keep-out band
[[goal]]
figure = "die_area_um2"
max = 210000
