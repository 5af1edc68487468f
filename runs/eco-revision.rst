==============================================
Run record: ECO revision of the host-link pins
==============================================

.. sectnum::

Revision
========

Sections 1 to 6 record the revision of release 1.0. Release 1.0.1 moves
the ports' buffer chains onto their way (section 7), and section 8 gives its
whole sign-off run.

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

Port chains onto the way
========================

Release 1.0.1 added flat timing of the revision at its budgets (``make
flat-timing-eco``: its top with the eight slices, extracted parasitics,
fabric inputs at 442 ps, fabric ready outputs at 375 ps, egress outputs at
433 ps). The first run, on the revision of release 1.0, missed at SS in
functional mode on six egress outputs::

  setup, egress at 433 ps                       -15.6 >=       0  FAIL
    from                                   u_egress.out_pair_q[76]$_DFFE_PP_/QN
    to                                     hl_wb_epoch[12]

Each of these paths is one inverter and four or five buffers. The ECO had
kept the base's buffer chains toward the old pins on the east edge, so the
signal ran up to 128 um east to a buffer at x 629 um (load_slew61868, say)
and up to 118 um back west to its new pin on the south edge. The last
buffer's load rose from 10.2 to 33.0 fF, and the path arrived 64.6 ps later
than on the base. Flat timing also counts the budget from a register of the
whole agent nearest the mean clock arrival, here in slice 0, which shares
less of the clock tree with the egress registers than the top's own
reference register does, and 13.2 ps less of the reconvergence credit came
back. The ECO's own timing at the top alone had shown +17.0 ps.

The ECO now moves the chains onto their way before the port nets are
routed again. A chain is the run of buffers and inverters from a moved port
toward its registers, ending at a register, a gate or a shared net. Each
chain cell that lies more than 60 um outside the box of its port's
registers and new pin moves into that box, spread evenly between the cells
that stay, into the place of a run of fill cells exactly as wide, which
take its old place. Registers, clock cells and tie cells never move. The
list of moves is ``reports/eco_chain_moves.txt``.

The tolerance was chosen from scratch runs of the script, read at the
worst egress slack of the revision's own timing at the top (SS, the
slices by their Liberty views):

.. list-table:: Chain cells moved against the tolerance
   :header-rows: 1

   * - Tolerance
     - Chain cells moved
     - Disturbed, fill included
     - Worst egress, top alone
   * - 20 um
     - 480
     - 1,027
     - +90.6 ps
   * - 40 um
     - 356
     - 787
     - +68.6 ps
   * - 60 um
     - 229
     - 512
     - +66.7 ps
   * - 80 um
     - 135
     - 297
     - +38.1 ps
   * - 100 um
     - 65
     - 141
     - +10.7 ps

At 60 um the revision moves 229 chain cells and 283 fill cells, with no
overflow, no router violation and no timing miss, so the repair step that
follows has nothing to do and no cell is resized. The figures of flat
timing before and after are given below, in ps.

.. list-table:: Flat timing of the revision, before and after the chain move
   :header-rows: 1

   * - Line
     - SS func, before
     - SS func, after
     - FF func, before
     - FF func, after
   * - Setup, worst
     - -15.6
     - +1.7
     - +167.3
     - +174.9
   * - Egress at 433 ps
     - -15.6
     - +54.2
     - +167.3
     - +208.3
   * - Fabric inputs at 442 ps
     - +2.0
     - +1.7
     - +174.6
     - +174.9
   * - Fabric ready at 375 ps
     - +100.5
     - +91.2
     - +240.0
     - +240.2
   * - Hold, worst
     - +27.6
     - +27.6
     - +10.5
     - +10.5
   * - clk insertion, latest, and skew
     - 540.2, 84.2
     - 540.2, 84.2
     - 333.8, 73.2
     - 333.8, 73.2

Shift mode passes at both corners before and after (setup +5,268.8 ps at
SS, hold +27.6 ps at SS and +10.5 ps at FF after). In the earlier revision
the router had also rerouted one clock wire of the base
(clknet_leaf_431_clk), and in the new one no clock wire differs from the
base's. The fabric ready slack moved by 9 ps with no fabric net changed,
most likely because the flat budget's reference register moved with that
wire; this was not traced further. 59 egress chains still detour by more
than 100 um (125 um at most, from 278 um), and the input chains, whose
hold buffers sit within 60 um of their way near x 625 um, keep detours of
up to 121 um.

The revision's five worst paths in flat timing are the following:

- Setup at SS, +1.7 to +5.1 ps: fabric address inputs into the port
  registers of slices 3, 7 and 0 (fab_ntf_addr[149] to
  u_slice_3/u_front.head_addr[29]). Each path is the 442 ps budget, two
  hold buffers and the input buffer at the top, the slice's input buffer,
  the skid multiplexer (AO32, AO332) and two hold buffers before the
  register. The front registers at the slice's north edge are clocked
  67 ps before the budget's reference register. These paths are the
  base's, untouched by the revision. The fifth is the base's event counter
  in the register block (+5.7 ps).
- Hold at SS, +27.6 ps: the same scan link in slices 1, 2, 3, 4 and 7, an
  output that drives the next flop's scan input directly, with the capture
  clock 58 ps late. It is the base's.
- Setup at FF, +174.9 to +178.9 ps: fabric completion inputs into slices 2,
  5 and 4 and one address input into slice 0.
- Hold at FF, +10.5 to +12.9 ps: direct scan links in the top's east merge
  FIFO and broadcast registers, at the 10 ps hold margin of the flow's
  repair. They are the base's.

Whole run of the revision
=========================

The revision of release 1.0.1 was judged by a whole sign-off run with
``--record`` at commit 0422605 (``--out build/signoff_eco_record``), which
wrote its figures to runs/signoff.csv::

  PASS  slack        45 of 45 items passed, 155 s
  PASS  frozen       4 of 4 items passed, 180 s
  PASS  drc          3 of 3 items passed, 2609 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS rca_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures against the revision of release 1.0 are given below.

.. list-table:: Sign-off figures of the two revisions
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.0.1
   * - Setup at SS (worst end, fab_ntf_addr[149] into slice 3)
     - +4.95 ps
     - +5.38 ps
   * - Hold at FF
     - +10.35 ps
     - +10.35 ps
   * - Disturbed cells, sign-off
     - 11
     - 229
   * - Wire length
     - 569,623 um
     - 551,786 um
   * - Power
     - 555.0 mW
     - 555.0 mW

Open items
==========

The DRC deck ran on 602 of the die's 3,008 windows, drawn at random, so
the south edge east of the keep-out, where the pins, the moved chain cells
and the rerouted wires lie, may not have been among them. Its 429,938
markers in 17 rules that stock blocks break too were not judged.

The sign-off rtl check rests 3 of 22,167 compare points
(u_error_log.increment_q[1:3]) on random cycles, as it does for the base.
59 egress chains and some input chains still detour by up to 125 um, at a
cost in slack that every check allows.
