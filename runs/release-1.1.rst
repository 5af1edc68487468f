=============================
Run record: release 1.1 runs
=============================

.. sectnum::

Release run
===========

Release 1.1 was judged by ``make signoff-b2-release`` at commit 6a7e7b7,
in a fresh clone beside the specification's lock folder with an empty build
folder, on one machine of 15 cores and 48 GB. The target builds the slice,
judges it beside the top's layout, then judges the top beside the
derivative's own checks, hand-off, view checks, bad cases and the checks of
the base's inputs and the derived copies. Both configurations ran at the
release bars, in which no item may be open, with the lock and record
checks passing. signoff/pending is empty.

.. list-table:: Verdicts of the release run
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS, hold at FF
   * - rca_slice_b2
     - SIGNOFF PASS, 29 checks
     - +52.8 ps, +11.7 ps
   * - rca_top_b2
     - SIGNOFF PASS, 30 checks, levels on the slice's PASS
     - +25.1 ps, +11.5 ps

Every project check of ``make signoff-b2`` passed: 116 base inputs as in
release 1.0.1, 25 derived copies as written, the four-state reset check,
scan shift through 8 and 71 chains, flat timing in 4 runs, equivalence of
both final netlists, the floorplan check of both levels, the bank occupancy
(16 banks above 0.6 beside 7.366 a cycle), the top's abstract and its three
timing models. Every bad case failed as it must. The run took 4,444 s
(74 minutes): 2 minutes for the slice's build, 19 minutes for the slice's
judgment with the top's layout of 4 minutes beside it, and 53 minutes for
the top's judgment with the checks of 6 minutes beside it.

The final DEFs of both levels are the ones judged in the whole runs, byte
for byte (rca_slice_b2 87df3b35..., rca_top_b2 fcbd50a0...). Of the 27
hand-off files, all but the two GDS files are the same as those written in
the working build, and the GDS files differ only in the time stamps of
their library and cell records.

First synthesis
===============

The derivative was synthesized at both levels from its own package
(BANKS = 2) at commit 0a028b3, with the base's synthesis script and
settings. The counts are given below beside the base's. The slice lost 27%
of its cells at synthesis, not the third that the plan assumed, because the
front end, counters, region shadow and writeback queue do not depend on the
bank count. The specification's figure was corrected to about 24,000
placed instances a slice (Seward-RCA Specification, section 13.6).

.. list-table:: Cells at first synthesis and placed
   :header-rows: 1

   * - Level
     - Synthesis
     - Base, synthesis
     - Placed, final
     - Base, placed
   * - rca_slice_b2
     - 20,018
     - 27,267
     - 24,381
     - 34,742
   * - rca_top_b2, own logic
     - 26,120
     - 26,318
     - 48,207
     - 47,391

Layout
======

The slice's outline follows from its first synthesis at 62%: a core of
67.446 × 214.110 um, with the front-end strip 32.96 um and the
writeback-queue strip 12.15 um high around two 84.5 um bank rows. The die is
69.606 × 216.270 um (15,054 um²). The top is 631.044 × 303.480 um
(191,509 um²), eight slices in one row under a 10 um fabric strip with 10 um
channels and a 75 um spine. Both levels routed with no overflow and no
router violation. A layout of both levels takes about six minutes.

Three layout runs were made. The first gave a top whose floorplan check
failed ahb_west: four AHB-Lite pins lay at 76.0 um on a west edge whose
south quarter ends at 75.9 um, because the lower die's quarter falls below
the spine's top (76.1 um), where the base's script bounds them. The
derivative's floorplan copy now bounds the host-link and AHB-Lite pins to
the lower of the two. The second layout passed every own check and the
slice's whole run, and the top's whole run failed electrical: 16 slice
scan_out pins at 395 ps of slew at SS against 320 ps. Each slice drives
its scan outputs over up to 140 um from the chains' last flops to its south
edge, which passed at the slice's own 10 fF load (310 ps) but not with the
top's wire behind it. The derivative's placement copy now holds the slice's
scan outputs to 250 ps, and the third layout passes the top's electrical
check. The two changes are in scripts/derive_b2.py, which writes the
derivative's copies, and touch no base file.

.. list-table:: Figures of the three layouts, setup at SS and hold at FF, by the flow's timing unless named
   :header-rows: 1

   * - Layout
     - Slice alone
     - Top alone
     - Flat
     - Result
   * - First
     - +57.96, +11.91 ps
     - +33.91, +12.00 ps
     - +33.9, +11.9 ps
     - floorplan check fails ahb_west
   * - Second
     - the first's slice
     - +40.0, +11.9 ps in its whole run
     - +33.9, +11.9 ps
     - top whole run fails electrical (395 ps)
   * - Third
     - +52.8, +11.7 ps
     - +25.1, +11.5 ps
     - +17.0, +11.7 ps
     - every check passes

Whole sign-off runs
===================

The whole runs of both levels were made with ``--record`` on the third
layout, the slice first, since the top's levels check reads the slice's
verdict.

.. list-table:: Whole runs with --record
   :header-rows: 1

   * - Figure
     - rca_slice_b2
     - rca_top_b2
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - Setup at SS, hold at FF
     - +52.8 ps, +11.7 ps
     - +25.1 ps, +11.5 ps
   * - Die area (goal)
     - 15,054 um² (17,000)
     - 191,509 um² (210,000)
   * - Placed cells
     - 24,381
     - 48,207
   * - Static IR drop (limit)
     - 0.52% (1%)
     - 1.26% (2%)
   * - Power
     - 34.3 mW
     - 291.7 mW, each slice at its own run's 34.3 mW
   * - Coverage, lines and branches
     - 99.6%, 99.1%
     - 99.1%, 98.4%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - Gate-level runs
     - 24 of 24
     - 24 of 24
   * - DRC
     - 0 judged markers
     - 0 judged markers

The sign-off command's DRC deck runs on a random sample of windows, about a
fifth of each die, and does not judge the rules that stock ASAP7 blocks
also break. LVS traces metal and vias to the cells' pins, with no device
extracted. The SRAM figures rest on the kit's typical-only SRAM view.

Own checks
==========

The project's own checks were run on the third layout with ``make
own-checks-b2 view-checks-b2 handoff-b2 worst-paths-b2``, and every one
passes. Their bad cases (``make check-cases-b2``) each fail as they must.

.. list-table:: Own checks of the derivative
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset check
     - PASS from an unknown start and two random starts, 1,144 clk and 287
       hclk edges
   * - Scan shift
     - PASS, 8 chains of the slice and 71 of the top
   * - Flat timing, SS and FF, func and shift
     - PASS, 4 runs. Setup +17.0 ps at SS, hold +11.7 ps at FF; fabric
       inputs +115.4 ps and ready outputs +127.5 ps at 375 ps, egress
       +161.4 ps at 350 ps; clk insertion 452 ps and skew 59 ps at SS
       (270 ps and 47 ps at FF)
   * - Equivalence of the final netlists
     - rca_slice_b2 and rca_top_b2 proved equal to the RTL with scan held
       off
   * - Floorplan check
     - PASS at both levels: slice 63.4% placed, 2 tag and 2 mask SRAMs;
       channels 10.03 um; keep-out free of cells, wires, pins and supply
       shapes; fabric port i above slice i, host link east and AHB-Lite
       west within the south quarter; SLVT 1.9% and 17.1%
   * - Bank occupancy
     - PASS, 16 banks between 0.876 and 0.962 beside random 7.37 a cycle
   * - Top abstract
     - PASS, 1,109 signal pins as in the final DEF, M9 supply straps, no
       obstruction or pin over the keep-out
   * - Top timing models
     - PASS at SS, TT and FF, 2,152 arcs each, within 1.02 ps of flat
       timing and at most 0.03 ps optimistic
   * - Base inputs and derived copies
     - PASS, 116 files as in release 1.0.1 and 25 copies as written

Worst paths
===========

``make worst-paths-b2`` (scripts/worst_paths.tcl) times each level alone as
its final stage does, at the base's budgets, and lists the five worst ends
of every path group. The flat paths are those of ``make flat-timing-b2``
(slow_func.paths for setup and fast_func.paths for hold). The worst ends on
the third layout are given below, in ps.

.. list-table:: Five worst setup ends at SS and hold ends at FF
   :header-rows: 1

   * - Level
     - Side
     - Slacks
     - Ends
     - Cause
   * - slice
     - setup
     - +53.08 to +58.32
     - fab_ntf_addr[36, 9, 3, 38, 20] to u_front.head_addr
     - Fabric address input at the slice's 517 ps budget, through the
       port buffer, two hold buffers and the head register's load mux
   * - slice
     - hold
     - +12.07 to +12.14
     - scan links in the merge buffers, the writeback queue and the range
       check
     - A flop's QN straight to the next flop's SI, just above the flow's
       10 ps hold repair margin
   * - top
     - setup
     - +17.03, +19.67, +22.97, +23.89, +24.42
     - u_error_log.increment_q[0] to count_q[7, 10, 20, 2];
       u_regs.writeback_count_q[0] to ev_wb_q[31]
     - The 32-bit error count and WRITEBACK event counter carry chains
   * - top
     - hold
     - +11.73 to +12.15
     - u_broadcast.branch_word scan links
     - Scan links, as at the slice
   * - flat
     - setup
     - +17.03, +19.67, +20.84, +22.97, +23.89
     - the top's counters, and hl_wb_ready to u_egress.skid_pair_q[224]
     - The counters as at the top, and the egress ready input at its
       333 ps budget fanning out to the skid register's enables
   * - flat
     - hold
     - +11.73 to +12.07
     - the top's broadcast links, and the slice's scan links in every slice
     - Scan links

The causes are the base's (the run record of the closure of both levels,
section Worst paths): input ports at their budgets, 32-bit counters and scan
links. The counters can only be shortened by splitting their carry over two
cycles, an RTL change that the frozen RTL doesn't take for a positive
margin. A hold buffer on a scan link would add about 10 ps at no setup
cost, and the slice's fabric address paths would gain about 20 ps without
their second hold buffer, each at the price of a new layout of a level
that meets its targets, so neither was made. On the first layout the top's
worst paths were the WRITEBACK-eviction counter (+33.91 ps) and the tag
window compare in u_sequence (+36.91 ps). The third layout's placement of
the spine differs, so the error count's chain took the first place.

Hand-off
========

``make handoff-b2`` writes 27 files into build/handoff_b2 with a SHA256SUMS
list: GDS, netlist, DEF and pin table of each level, SPEF at three corners,
SDC by mode under the derivative's names, the slice's LEF and Liberty at
SS, TT and FF, and the top's LEF and Liberty at SS, TT and FF. The cells are
rca_slice_b2 and rca_top_b2, and the libraries rca_slice_b2_<corner> and
rca_top_b2_<corner>, so that a chip library can't mistake them for the
base's. The checks of release 1.0.1 pass on the top's views (``make
view-checks-b2``).

Landing checks
==============

The landing checks (``bash scripts/ci.sh``) run the derivative's function
groups after the base's at each level, the checks of the base's inputs and
the derived copies, and the derivative's flow through routing with its
early constraint runs and own checks. ``.ci/run`` in a fresh clone of
commit efc2ef8 with an empty HOME gave 20 passed and 0 failed in 57
minutes, with the top's whole run beside it on the machine. The later
commits up to the release change records, documents and runs/signoff.csv
only. The base's layouts were rebuilt there to their released checksums
(released_layouts). An earlier local run, with all four function runs side
by side, saw the sign-off command's mutant prover lose its work file on the
base's top (a FileNotFoundError in the command itself), so the derivative's
function runs now follow the base's.

Open items
==========

- The sign-off command's bench refuses a bind, so the bank occupancy runs
  in a build of the project's own (``make bank-occupancy-b2``), not in the
  sign-off bench.
- Two mutants survive in the slice's draw, #24 in rca_slice_counters.sv
  and #112 in rca_slice_bank.sv, with no test written for them
  (runs/derivative-function.rst, section 5).
- The random rate at two banks, 7.37 a cycle, is far above the goal of
  3.92, because a bank takes one update every two cycles and two banks
  give a slice up to one a cycle. The goal keeps the requirement's banks/4.
- DRC is judged on a sample of windows, and LVS traces metal only, as for
  the base.
