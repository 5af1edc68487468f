================================================
Run record: clock trees and routing, both levels
================================================

The clock tree, routing and final stages were added and run at both levels
(runs first-route-slice, route-slice and route-top in the run table). The
figures are the flow's own timing on extracted wires at SS and FF, with the
flow's budgets of the pin revision.

First pass
==========

The slice routed at the first attempt with no overflow and no router
violation, at +32.2 ps setup at SS and +9.5 ps hold at FF, with the SRAM clock
pins hung on the register tree after the tree was built. The top did not.
Its own logic is fenced into the spine, and the tree builder put every
clock buffer into the strip north of the slices, the only unfenced rows. The
wires that cross the slice row through the 10 um channels had no rows for
repeaters, and placement left slews of up to 980 ps on them. Narrow fillers
came to 2.1 million instances at the top.

Fixes
=====

- The fences are lifted before the clock tree, so clock buffers land next to
  their sinks.
- The channels between slices keep their rows under a soft blockage, so the
  repair can put repeaters on the wires that cross the slice row, and the
  placer keeps logic out of them.
- Decaps fill ahead of the narrow fillers, before detailed routing, which
  brings the top's fill to 252,000 instances.
- SRAMs and slices are snapped to their pin tracks, and the slice's bank
  pitch is 84.5 um, because abutted SRAMs left their lowest pins without
  access.
- Every switching port gets a buffer, which sign-off's electrical check asked
  for on four slice inputs (first-signoff-slice).
- The route stage fails on any global-route overflow and on any router
  violation.

Result
======

.. list-table:: Routed timing on extracted wires (ps)
   :header-rows: 1

   * - Level
     - SS setup
     - FF hold
     - Overflow
     - Router violations
   * - rca_slice, first route
     - +32.2
     - +9.5
     - 0
     - 0
   * - rca_slice, route-slice
     - +24.5
     - +13.3
     - 0
     - 0
   * - rca_top, route-top
     - +1.3
     - +12.3
     - 0
     - 0

The top's worst end is scan_out[46] in functional mode against the nominal
83 ps budget of a scan pin. The slice's insertion delay is at most 287 ps at
SS (budget 350), and the top's own registers sit within 10 ps of the slices'
register mean. The flat measurement of insertion and skew is the flat timing
check's, not this record's.
