# rca_top_1300: the specification's limits for the top level of the 1.3 GHz
# speed grade (eight rca_slice_1300 partitions and the shared logic)

kind = "block"
kit = "asap7"

# planned 25,000 instances of the top's own logic, set at twice that
cells = 50000

[limits]
# 3% static drop shared between levels: 2% here, 1% in rca_slice_1300
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7692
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

# fabric notification and completion ports, north edge: 45% of the period
[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# host link: delegation messages in at 40%, writeback egress out at 42%
[[timing.port]]
name = ["hl_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 42]

# AHB-Lite configuration port, west edge, on hclk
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

# sustained notification rate, all eight ports, at four banks
[[goal]]
figure = "bench_stream_ntf_per_cycle"
min = 7.99

[[goal]]
figure = "bench_random_ntf_per_cycle"
min = 7.84

# outline: eight rca_slice_1300 partitions in one row with channels of at
# most 12 um, the spine and the keep-out band; the base's outline where it
# fits, else within this bound
[[goal]]
figure = "die_area_um2"
max = 320000
