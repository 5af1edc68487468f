=======================================
Run record: power and area recovery 1.3
=======================================

.. sectnum::

Release 1.3 recovers power and area at every level from the shared RTL and
flow: clock gates on the register groups that hold on an enable, and the
removal at their causes of cells that the flow added without a requirement
behind them. Function, ports, register map, clocks, modes, budgets, layer
limits, outlines and signal pins stay as released, and the locked bench and
reference model judge function. This record gives the breakdown of the
released layouts, the changes with their reasons, the new layouts and the
targets. Power figures are at TT with the workload run's activity, the one
that sign-off's power check uses, and every SRAM figure rests on the
typical-only SRAM view and is an estimate.

Breakdown of release 1.2
========================

``make power-breakdown`` (scripts/power_breakdown.py and
scripts/power_breakdown.tcl) times each level's final netlist in OpenSTA at
TT with its extracted parasitics and the activity file of the level's
sign-off run, and splits the level's own logic by class, by unit and by the
kind of cell that the flow added. It fails when its own-logic figure
differs by more than 2% from the sign-off figure that it divides: a slice's
power less its SRAMs', or a top's power less its eight slices' (the top's
power check counts each slice at its own run's figure). ``make
power-breakdown-case`` shows that it fails on a thinned activity file and on
a raised sign-off figure. On the released layouts, made from the commits of
release 1.2, the seven levels agreed within −0.51% to +0.72%.

The tables written by the script for the released layouts are kept in
runs/power-breakdown-1.2.rst. Their main lines are given below, in mW.

.. list-table:: Own logic of the released levels
   :header-rows: 1

   * - Level
     - Clock network
     - Registers
     - Combinational
     - Own logic
     - Sign-off
   * - rca_slice
     - 2.496
     - 4.681
     - 0.866
     - 8.043
     - 8.082
   * - rca_top, rca_top_eco
     - 5.434
     - 10.374
     - 1.810
     - 17.618
     - 17.494
   * - rca_slice_b2
     - 1.499
     - 2.750
     - 0.541
     - 4.791
     - 4.785
   * - rca_top_b2
     - 5.312
     - 10.425
     - 1.489
     - 17.226
     - 17.104
   * - rca_slice_1300
     - 2.731
     - 5.065
     - 0.932
     - 8.727
     - 8.772
   * - rca_top_1300
     - 5.988
     - 11.270
     - 1.791
     - 19.049
     - 18.913

The registers drew most of the logic power. In the slice the banks' merge
buffers took 1.79 mW and the writeback queue 1.19 mW; in the top the region
table took 2.38 mW, each half merge 1.33, the broadcast 1.20 and each head
queue 1.03, none of it gated. The clock network is the tree's own buffers,
whose load is the flops' clock pins.

The base top had 47,391 placed logic cells against 26,310 synthesized. Of
the 21,089 that the flow added, 14,060 were slew and load buffers
(load_slew), 9,737 of them added by the repair on global routes, 2,496 hold
buffers, 1,823 setup buffers, 1,020 wire length buffers, 711 and 314 port
buffers and 498 clock buffers. The base slice had 34,742 against 27,259
synthesized: 5,444 cells of logic that setup repair rebuilt (in place of
4,627 synthesized cells), 4,841 hold buffers, 633 slew buffers, 399 setup
buffers, 252 port buffers and 540 clock buffers.

Causes and fixes
================

Buffers against crosstalk
-------------------------

The repair on global routes reported 9,734 nets "into or over blocks that
need sharper edges" and 13 ahead of set or reset pins, and inserted 10,841
buffers in 9,883 nets at the base top. These are the layout tool's cures
against crosstalk from the slices' wires below the top's M7 wires. Sign-off
times without crosstalk and no limit asks for them, so the layout sessions
now leave them out (team tools README, section 4). A trial layout of the
released top with the cures off routed with 2,236 slew buffers in place of
14,060, setup +2.1 ps and hold +11.0 ps, with no router violation.

Hold buffers on scan inputs
---------------------------

At the released slice, 1,230 hold chains ended on scan inputs between the
region shadow's own flops and 905 between the banks' flops. The chains
were stitched by location alone, so consecutive flops stood behind
different clock gates, whose trees are built apart, and almost every step
of the chain needed a hold buffer. The flops behind one gate now follow
each other in their chain at the place of their mean (flow/scan_chains.tcl).
A trial layout of the released slice routed with 1,987 hold buffers in
place of 4,961.

The hold buffers at the half merges' FIFO entry D pins sit behind the
entry's own feedback term, its QN through the load multiplexer, which is
the shortest path to the pin. The hold repair pads the D pin, which the
setup path from the slice's wb_valid shares. These buffers stay: the
10 ps hold margin beyond the 8 ps uncertainty covers the flat timing's
reading of hold, and the gate on the registered write pointer leaves the
multiplexer in place.

Port buffers and the layout budgets
-----------------------------------

The 711 input and 314 output port buffers stay, as do the cells that the
layout budgets need: the base is laid out at the pin revision's 442 ps
fabric and 433 ps egress budgets (the slice at its 517 ps fabric budget),
the 1.3 GHz grade at 407.7 and 400.0 ps, because a pin revision with a
frozen tree and untouched slices takes its margin from them. They are a
class of their own in the tables of section 4.

Leaves of the top's tree in the north strip
-------------------------------------------

The first whole run of the new base top failed the port skew at SS: the
eight fabric event flops in the north strip stood 28 to 49 ps ahead of the
port registers' mean of 544.9 ps, against at most 41.7 ps. Each sits on a
leaf of its own whose wire crosses the slices on M7, far faster than the
M5 that the tree builder prices. The clock tree stage of the tops now reads
the arrivals on a trial global route and gives a leaf more than 20 ps ahead
of the mean a buffer ahead of its registers. The eight leaves were
delayed, and the top's register spread at SS fell from 49.0 to 22.4 ps.

Clock gating
============

RTL changes
-----------

Two RTL changes were made, each with the breakdown of section 1 as its
reason (commits 038bc2e and 00b4c49). The Seward-RCA Specification, section
15, lists the gates, their enables and the ungated groups.

* The top: 82 gates hold 4,949 of its 6,931 register bits (80 on clk, 2 on
  hclk): the region table's entries, state and error, the half merges'
  FIFO entries on the registered write pointer alone, the head queues'
  entries and read select, the broadcast's source word, the egress skid
  pair, the close engine's queue, epoch and mark, the error log, three
  event counts, the sequence's acknowledge, the register crossing and the
  AHB-Lite write and read data.
* The slice: 58 gates more, 130 in all (98 at BANKS = 2): the merge
  buffer's key and mask registers of each entry, the banks' skid, update
  and initialization registers, the walker's set, the writeback queue's
  entries and skid, and the front's skid.

Each gate loads exactly when its registers loaded before. The locked bench
passed at every level, and side-by-side runs of the new and the released
RTL matched every port and every changed register group on every edge of
all 12 bench runs, at the top (259 groups) and in all eight slices (294
groups). ``make check-clock-gates`` holds every gate of each final netlist
to a test enable on scan_en's buffer tree and a clock from the level's own
tree, and ``make ungated-registers`` writes the table of the flops that no
gate feeds, by class.

Added cells by class
====================

The cells that the flow added to the base levels are counted below by the
kind that their names give, in release 1.2's final layouts and in release
1.3's (placed logic cells, without taps, row ends, fill, decaps, SRAMs and
slices).

.. list-table:: Added cells of the base levels
   :header-rows: 1

   * - Class
     - rca_slice 1.2
     - rca_slice 1.3
     - rca_top 1.2
     - rca_top 1.3
     - Cause and fix
   * - Slew and load buffers (load_slew)
     - 633
     - 528
     - 14,060
     - 2,236
     - crosstalk cures at the top, left out (section 2.1)
   * - Wire length buffers (max_length, wire)
     - 0
     - 0
     - 1,139
     - 13
     - the same cures
   * - Hold buffers (hold)
     - 4,841
     - 1,482
     - 2,496
     - 3,837
     - scan chains across gated trees in the slice, fixed (section 2.2);
       at the top, paths between gated and ungated groups
   * - Setup buffers (rebuffer)
     - 399
     - 995
     - 1,823
     - 1,167
     - timing repair, kept
   * - Rebuilt logic (remap)
     - 5,444
     - 3,966
     -
     -
     - setup repair of the slice's cones, kept
   * - Port buffers (input, output)
     - 252
     - 252
     - 1,025
     - 1,060
     - one for each port, kept (section 2.3)
   * - Clock buffers (clkbuf)
     - 540
     - 769
     - 498
     - 890
     - the trees behind the new gates, and eight leaf delays at the top
   * - Placed logic cells
     - 34,742
     - 32,537
     - 47,391
     - 35,383
     -

At the top the hold buffers rose by 1,341. Of the hold chains in the new
top, the largest groups end on the D pins of the east head queue's gated
entries (300 chains from its own flops) and of the east half merge's (159),
and on the queue's load logic from the merge (347): paths between flops on
the trees behind gates and flops on the free tree, whose arrivals differ by
up to the tree's 27 ps spread at SS. They were read but not removed in this
release. The slice's clock buffers rose with its 58 new gates, each with a
small tree behind it.

The derivative's and the speed grade's tops came to 34,526 and 36,176
placed logic cells, against 48,207 and 47,283.

Layouts
=======

Base and derivative
-------------------

The base and the derivative were laid out with the changes above (commits
e1b7b39 to 2bf29fe) and gave the flow figures below at SS (setup) and FF
(hold), with no overflow and no router violation.

.. list-table:: Flow figures of the new layouts
   :header-rows: 1

   * - Level
     - Setup
     - Hold
     - Register arrival at SS
   * - rca_slice
     - +27.9 ps
     - +10.2 ps
     - spread 37 ps
   * - rca_top
     - +25.0 ps
     - +11.8 ps
     - 561.7 to 588.9 ps
   * - rca_top_eco
     - +32.7 ps at the revision's budgets
     -
     - frozen
   * - rca_slice_b2
     - +38.6 ps
     - +13.9 ps
     - spread 30 ps
   * - rca_top_b2
     - +8.2 ps
     - +10.7 ps
     - 403.2 to 437.5 ps

Two layouts of the base were made before these. The first kept the base
slice's floorplan rule, which sets the outline from the cells at exactly
62%: the gates brought the cells just over the released core, the slice
grew to 381.51 um and the top with it, which a drop-in may not do. Its
whole runs passed at the slice (SIGNOFF PASS, 62.70 mW) and failed the
top's port skew (section 2.4), and were not kept. The second, on the
released outline, overflowed one M3 edge at the keep-out's north-east
corner by one track, with free tracks left; the base top's M3 now keeps all
of its tracks.

Speed grade 1300
----------------

The gates grew the 1.3 GHz slice's cells from 4,618 to 4,652 um², and its
floorplan grew by three rows. The base's pins then stood 0.81 um inside the
north edge under the abstract's obstructions, and the top's global route
overflowed by 67 tracks along the slices' north edges. The released outline
rule of the base (section 3.1) keeps the base's outline at 62.1%.

On that outline the slice missed setup in the flow by 12.2 ps and the top
by 22.0 ps. Three changes were tried in turn:

1. Hold margin 0 in the slice (the fabric address into the head register
   carried five hold buffers, 128 ps): M2 overflowed by one and then two
   tracks, and it was dropped.
2. A region over the front-end strip for u_front's cells, which sat beside
   bank 0, 100 um from their fabric pins: the top's worst fabric inputs came
   to +0.45 ps, the slice to −27.6 ps, its worst ends slice_id into the
   check's ungated error registers, clocked about 35 ps ahead of the gated
   registers. Kept.
3. A buffer ahead of every leaf more than 20 ps ahead of the tree's mean:
   −40.9 ps, since it delayed merge leaves that launch onto close paths.
   Dropped. A buffer ahead of the error registers' two leaves alone gave
   +5.65 ps in the flow (top +0.78 ps), and was kept.

The slice's whole run on that layout failed two items: setup at SS by
1.7 ps (slice_id[1] into u_check.err_region[1], 3 of 14,500 ends) and the
port skew at SS, where the delayed error registers stand 43 ps after the
port registers' mean against at most 38.5 ps. The two pull against each
other, since the error registers are port registers: a later clock helps
the setup and breaks the skew. The run was stopped once both had failed,
and the top's whole run was not made (an earlier start was stopped by the
machine's memory). Both stand in signoff/pending. What limits the slice is
the path from slice_id, a strap that the top ties on each copy, through the
range compare into the error registers: it has 282.7 ps inside the slice
at the spine's 461.5 ps budget, and the error registers sit between the
fabric front in the north and the spine in the south. The next attempts are
a budget for slice_id that follows from its being tied at the top, with the
error registers' clock left on the tree, or a gate for the error registers
on their registered valid, which would put them on the gated trees' timing.

Whole runs
==========

The whole runs of release 1.3's layouts with ``--record`` are listed below
(sign-off at SS for setup and FF for hold; own logic is the level's power
less its SRAMs' or slices').

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold
     - Power
     - Own logic, release 1.2 and 1.3
     - IR drop
   * - rca_slice
     - SIGNOFF PASS, 28 checks
     - +34.0 ps, +6.4 ps
     - 62.82 mW
     - 8.08, 3.74 mW (−54%)
     - 0.55%
   * - rca_slice_b2
     - SIGNOFF PASS, 28 checks
     - +35.0 ps, +13.8 ps
     - 32.17 mW
     - 4.79, 2.63 mW (−45%)
     - 0.42%
   * - rca_top_b2
     - SIGNOFF PASS, 29 checks
     - +18.9 ps, +10.2 ps
     - 265.96 mW (291.7 in release 1.2)
     - 17.10, 8.60 mW (−50%)
     - 1.18%

The derivative's own breakdown agrees with sign-off within −0.56% at the
slice and +0.68% at the top. At the base slice it reads 3.654 mW against
sign-off's 3.737 mW, −2.20%, and ``make power-breakdown-rca_slice`` fails:
its combinational part is 0.1 mW under sign-off's. The script's timer
keeps no activity on the 5,998 pins that only SRAM outputs feed, although
the activity file names them, while sign-off's run annotates every pin;
with the logic at under half of release 1.2's, that gap alone is over 2%.
It was not mended in this release and stays a failing check; the slice's
target is met by sign-off's own figure with a wide margin. At the two-bank top the flat clock skew read
by sign-off is 35 ps and the port skew 17 ps; the mutant check gave 29 of
30 and 19 of 20, with the survivors of the mutant record.

The project's own checks were run on the base's and the derivative's new
layouts (make flat-timing, equiv, scan-shift, check-floorplan, eco-checks,
view-checks, own-checks-b2 and view-checks-b2) and all pass. Their main
figures against release 1.2's are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Flat setup, hold (base, SS and FF)
     - +5.7 ps, +10.5 ps
     - +33.4 ps, +10.3 ps
   * - Flat insertion, skew at SS (base)
     - 540 ps, 84 ps
     - 633.5 ps, 47.3 ps (limits 650 and 120 ps)
   * - Flat insertion, skew at FF (base)
     - 334 ps, 73 ps
     - 382.2 ps, 33.7 ps
   * - Pin revision, fabric inputs at 442 ps, egress at 433 ps (flat)
     - +1.7 ps, +54.2 ps
     - +20.4 ps, +40.2 ps
   * - Pin revision against its base
     - 0 clock cells changed, 229 of 1,421 allowed
     - 0 of 972 clock cells changed, 484 disturbed of 1,061 allowed
   * - SLVT share (base top, two-bank top)
     - 15.9%, 17.1%
     - 4.9%, 13.0%
   * - Two-bank flat setup, hold; insertion, skew at SS
     - +17.0 ps, +11.7 ps; 452 ps, 59 ps
     - +8.2 ps, +10.2 ps; 469.2 ps, 62.6 ps

The flat insertion of the base grew by 94 ps at SS: each gate's tree adds a
gate delay and its own buffers at the leaves, and the eight delayed leaves
of the top follow the tree's later mean. It leaves 16.5 ps of the 650 ps
allowed.
