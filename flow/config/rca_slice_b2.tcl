# ============================================================================
# rca_slice_b2.tcl
# Two-bank slice partition settings by stage
# ============================================================================

# The two-bank slice is laid out as the base's slice: the same strips,
# channel, bank pitch, pins, layers, grid, placement and tree settings. Its
# outline follows from its own cell area at the same 62% utilization, and
# its bank rows from the bank count that the flow is given (FLOW_BANKS = 2).
source [file dirname [info script]]/rca_slice.tcl

# The two-bank slice's released core height (release 1.1's outline)
set released_core_height 214.11
