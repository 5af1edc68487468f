==============================================
Run record: ECO revision of the host-link pins
==============================================

.. sectnum::

Revision
========

The ECO revision was built by ``make top-eco`` on the base's final top
database (``build/rca_top/7_final.odb``, routed at the revision's flow
budgets) and written to ``build/rca_top_eco``. The slice goes in unchanged.
The script moves the 314 host-link ports (85 hl_dlg_*, 229 hl_wb_*) from
the east edge to the south edge, routes their nets again incrementally,
repairs the port paths that the move left short and fills the gaps it
opened. It took 28 s, the final stage 11 s.

The pins are spread evenly over the x range of the registers that they
connect to (495.0 to 629.6 um, 0.43 um apart), in the order of those
registers' x, and alternate between M5 and M7. The keep-out ends at
355.5 um. The list of pins with their register positions is
``reports/eco_pins.txt``, handed over as ``rca_top_pins.txt`` by ``make
handoff-eco``.

What the budgets left to do
===========================

The constraints hold both budget sets, and the base flow laid the top out
with RCA_BUDGET = eco. The base was therefore already placed, repaired and
routed with the fabric inputs at 442 ps, the egress outputs at 433 ps and
the fabric ready outputs at 442 ps, which covers their 375 ps. No path
needed repair for the new budgets. What the revision had to repair came
from the pin move alone, on the egress outputs.

Cause and fix
=============

The egress registers sit at x 495 to 545 um, and the base's repeater
chains run from them east to the old pins at the east edge. With the pins
now under the registers, the last buffer of each chain drives a wire back
west along the edge. Spread over the host-link block's whole width (480 to
630 um), the pins missed at three ends::

  hl_wb_kind[0]   -8.2 ps  load_slew61869 (BUFx2) 41.8 fF, slew 239 ps
  hl_wb_block[0]  -8.0 ps  load_slew61051 (BUFx3) 38.4 fF, slew 175 ps
  hl_wb_mask[34]  -0.1 ps

Spreading them over the registers' own x range brought the worst end to
-1.4 ps at two ends. The script then repairs only the cells on port paths
with under 5 ps of setup slack (17 cells), with every other cell under
dont_touch, no cell move and no change of the clock tree. The fillers
beside those cells (102) make room for the new sizes. Repair resized 8
cells (4 up, 4 to SLVT) and met every end; 15 nets were routed again.

Timing
======

The flow's own timing on extracted wires is given below for the base and
the revision, at the base's budgets (375, 375, 350 ps) and at the
revision's (442, 442, 433 ps). The fabric ready outputs are timed at 442 ps
in the revision's set. Setup is at SS and hold at FF, in ps.

.. list-table:: Worst slack by port group, setup at SS / hold at FF (ps)
   :header-rows: 1

   * - Paths
     - Base, base budgets
     - Base, revision budgets
     - Revision, revision budgets
   * - Fabric inputs
     - +84.4 / +22.3
     - +17.4 / +22.3
     - +17.3 / +22.4
   * - Fabric ready outputs
     - +77.2 / +70.4
     - +10.2 / +70.4
     - +10.3 / +70.3
   * - Delegation inputs and hl_wb_ready
     - +56.5 / +21.9
     - +56.5 / +21.9
     - +27.7 / +33.1
   * - hl_dlg_ready
     - +264.0 / +53.0
     - +264.0 / +53.0
     - +229.8 / +72.5
   * - Egress outputs
     - +151.7 / +39.0
     - +68.7 / +39.0
     - +17.0 / +54.2
   * - Whole design
     - +5.7 / +10.5
     - +5.7 / +10.5
     - +5.7 / +10.5

The whole design's worst ends lie off the host-link paths and are the
base's. The revision's egress outputs at the base budget of 350 ps keep
+100.0 ps.

The sign-off command (timing and logic groups, ``--out
build/eco_signoff_try``) timed the revision at +4.95 ps setup at SS and
+10.35 ps hold at FF. Its worst setup end is a fabric input into slice 3
at 442 ps, a path of the base that the revision does not touch::

  Startpoint: fab_ntf_addr[149] (input port clocked by clk)
  Endpoint: u_slice_3 (rising edge-triggered flip-flop clocked by clk)
  0.0050 slack (MET)

Frozen design
=============

The revision is compared with the base's final database by ``make
check-eco`` and by the sign-off command's frozen check. The figures are
given below.

.. list-table:: Changes against the base's final database
   :header-rows: 1

   * - Figure
     - rca_top
     - rca_slice
   * - Clock cells added, removed, moved or resized
     - 0 of 498
     - 0 of 612
   * - Clock nets with other sinks
     - 0 of 500
     - 0 of 613
   * - Registers moved, resized or removed
     - 0 of 6,877
     - 0 of 6,634
   * - Disturbed cells, sign-off (added + removed + resized + moved)
     - 11 (0 + 0 + 8 + 3)
     - 0
   * - Disturbed instances, fill included (check-eco)
     - 212 (8 resized, 3 of them moved, 102 fillers replaced)
     - 0
   * - Allowed, 3% of the base's logic instances
     - 1,421 of 47,399
     - 1,042 of 34,750
   * - Nets rerouted
     - 329
     - 0

The three moved cells are upsized buffers at the core's east end, which
shifted west to fit. The sign-off frozen check (ports, logic, clock tree,
outline) passes, and so does the goal on 11 disturbed cells.

Checks
======

The results of the revision's checks are given below.

.. list-table:: Checks of the revision
   :header-rows: 1

   * - Check
     - Result
   * - Sign-off timing (corners, parasitics, slack, clocks, electrical,
       sdc, constrained, exceptions)
     - PASS
   * - Sign-off logic (size, structure, frozen, equiv, crossings, rtl)
     - PASS
   * - Sign-off placement, macros, grid, routing
     - PASS
   * - Sign-off goals
     - disturbed_cells and die area pass; the two bench figures were not
       measured in this partial run
   * - Sign-off drc (``--out build/eco_signoff_drc``)
     - PASS, 3 of 3 items, in 56 minutes
   * - ``make top-eco-equiv``
     - PASS, equal to the RTL (5 s)
   * - ``make check-eco``, ``check-eco-case``
     - PASS; the copy with clkbuf_0_clk moved 0.54 um fails
   * - ``make check-floorplan-eco``, ``check-floorplan-eco-case``
     - PASS; the copy with hl_wb_block[0] at x 200 um fails

Open items
==========

The DRC deck ran on 602 of the die's 3,008 windows, drawn at random, so
the south edge east of the keep-out, where the pins and the rerouted wires
lie, may not have been among them. Its 430,029 markers in 17 rules that
stock blocks break too were not judged.

The revision has had no whole sign-off run. The function groups (bench,
coverage, mutants, gatesim), power, ir, lvs, levels and record were not
run on it; its netlist is proved equal to the RTL, and its supply grid is
the base's. The project's flat timing and scan shift were not run on the
revision, although the floorplan check traces the top's seven scan chains intact
on its final DEF.
The sign-off rtl check rests 3 of 22,167 compare points
(u_error_log.increment_q[1:3]) on random cycles, as it does for the base.
