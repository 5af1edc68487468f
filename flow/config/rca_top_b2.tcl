# ============================================================================
# rca_top_b2.tcl
# Top-level settings of the two-bank derivative by stage
# ============================================================================

# The derivative's top is laid out as the base's: eight slices in one row
# under the fabric strip with 10 um channels, the same spine, keep-out,
# edges, layers and power grid. Its height follows from the two-bank
# slice's height.
source [file dirname [info script]]/rca_top.tcl
