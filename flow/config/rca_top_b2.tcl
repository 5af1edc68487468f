# ============================================================================
# rca_top_b2.tcl
# Top-level settings of the two-bank derivative by stage
# ============================================================================

# The derivative's top is laid out as the base's: eight slices in one row
# under the fabric strip with 10 um channels, the same spine, keep-out,
# edges, layers and power grid. Its height follows from the two-bank
# slice's height.
source [file dirname [info script]]/rca_top.tcl

# Global routing keeps back 10% of M3, as this top was laid out with
set routing_adjustments {M2 0.05 M3 0.1 M4 0.0 M5 0.1 M6 0.0 M7 0.1}
