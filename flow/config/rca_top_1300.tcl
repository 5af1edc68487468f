# ============================================================================
# rca_top_1300.tcl
# Top-level settings of the 1.3 GHz speed grade by stage
# ============================================================================

# The speed grade's top is laid out as the base's: eight slices in one row
# under the fabric strip with 10 um channels, the same spine, keep-out,
# edges, layers and power grid, with the changes below. Its outline follows
# from the speed grade's slice.
source [file dirname [info script]]/rca_top.tcl

# Global routing keeps back 10% of M3, as this top was laid out with, and
# no M2: with 5% of M2 held back, one M2 edge under the slices' south edges
# (x = 266 um, y = 72 um) took 15 wires of 15 after repair and overflowed.
set routing_adjustments {M2 0.0 M3 0.1 M4 0.0 M5 0.1 M6 0.0 M7 0.1}

# Each SRAM's power for the flow's drop estimate: 4 mW at 1.2 GHz, scaled
# with the clock
set sram_power 0.00434

# The base's signal pins, placed pin by pin (scripts/base_pins.py writes the
# list from the base's released final DEF)
set base_pins flow/pins/rca_top_base.pins

# The register of a sent CLOSED (u_regs.closed_q) stays at the AHB end,
# beside the clock gate and the 32-bit count that it enables, as in the
# base. Left to the placer, it sat by the egress, 400 um east of both, and
# the wire from it into the count's carry chain made the top's worst setup
# path at SS (-7.9 ps in the flow, -8.8 ps in sign-off).
lappend ahb_patterns {u_regs.closed_q*}
