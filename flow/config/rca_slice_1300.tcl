# ============================================================================
# rca_slice_1300.tcl
# Slice partition settings of the 1.3 GHz speed grade by stage
# ============================================================================

# The speed grade's slice is laid out as the base's slice: the same strips,
# channel, bank pitch, pins, layers, grid, placement and tree settings, with
# the changes below.
source [file dirname [info script]]/rca_slice.tcl

# The outline is the base's (the released core height that rca_slice.tcl
# sets), so that a chip floorplan takes either grade.

# Cells placed inside the front-end strip, by the fabric pins
set front_strip_patterns {u_front.*}

# Each SRAM's power for the flow's drop estimate: 4 mW at 1.2 GHz, scaled
# with the clock
set sram_power 0.00434

# The base's signal pins, placed pin by pin (scripts/base_pins.py writes the
# list from the base's released final DEF)
set base_pins flow/pins/rca_slice_base.pins

# Global routing keeps back 15% of M2 rather than the base's 20%. With the
# base's pins and the scan outputs buffered, one bank's logic at y = 217 um
# overflowed M2 by one track (118% of what detailed routing can fill over
# 2.3 um); the rest of the slice uses under a tenth of M2.
set routing_adjustments {M2 0.15 M3 0.0 M4 0.1 M5 0.0 M6 0.1}
