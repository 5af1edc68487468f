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

# The trial route put 18 of this top's leaves 20 to 36 ps ahead of the
# tree's mean, which they were not once routed: with a buffer each, the
# registers spread over 70.7 ps at SS and three fabric-event port registers
# came 51 ps after the port registers' mean (at most 41.7). Only a leaf
# further ahead than this gets a buffer here.
set clock_leaf_lead 40

# The derivative's tree is bounded to half the base's skew: with 40 ps its
# routed registers spread over 73 ps at SS. With 20 ps they spread over
# 28.6 ps, and sign-off's port skew is 27.0 ps (at most 41.7).
set clock_max_skew 20
