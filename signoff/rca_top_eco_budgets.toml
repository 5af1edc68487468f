# rca_top_eco: port budgets of the ECO revision

# Each entry here comes ahead of the specification's in the revision's include
# list, so it binds the ports that it names. Every other port keeps the
# specification's entry, the fabric ready outputs at 375 ps among them.

# fabric notification and completion inputs, north edge
[[timing.port]]
name     = ["fab_ntf_valid*", "fab_ntf_addr*", "fab_ntf_region*", "fab_ntf_epoch*",
            "fab_cpl_valid*", "fab_cpl_region*", "fab_cpl_epoch*"]
modes    = ["func"]
input_ns = [0.0, 0.442]

# writeback egress outputs, south edge east of the keep-out
[[timing.port]]
name      = ["hl_wb_valid*", "hl_wb_kind*", "hl_wb_block*", "hl_wb_mask*", "hl_wb_region*",
             "hl_wb_epoch*", "hl_wb_tag*"]
modes     = ["func"]
output_ns = [0.0, 0.433]
