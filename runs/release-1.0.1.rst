===============================
Run record: release 1.0.1 runs
===============================

.. sectnum::

Release run
===========

Release 1.0.1 was judged by ``make signoff-release`` at commit 55fd4a8, in
a fresh clone with an empty build folder, on one machine of 15 cores and
48 GB. The target builds the slice, then judges it beside the layouts of
the top and the pin revision, then judges the top and the revision side by
side with the project's own checks. Every configuration ran at the release
bars, in which no item may be open, and compared its figures with
runs/signoff.csv. signoff/pending is empty.

The run was made twice on the same commit. The first clone lay away from
the specification's lock folder, so the sign-off command's lock check had
nothing to compare and was not applicable in all three configurations. The
second clone lay beside it, so that the lock was compared in the run
itself, and the second run is the release run of record. Both gave the
same verdicts, figures and layouts.

.. list-table:: Verdicts of the release runs
   :header-rows: 1

   * - Configuration
     - First run
     - Second run
     - Setup at SS, hold at FF
   * - rca_slice
     - SIGNOFF PASS, 28 checks, lock not applicable
     - SIGNOFF PASS, 29 checks, lock passes
     - +22.9 ps, +12.4 ps
   * - rca_top
     - SIGNOFF PASS, 29 checks, lock not applicable
     - SIGNOFF PASS, 30 checks, lock passes
     - +13.8 ps, +10.4 ps
   * - rca_top_eco
     - SIGNOFF PASS, 30 checks, lock not applicable
     - SIGNOFF PASS, 31 checks, lock passes
     - +5.4 ps, +10.4 ps at 442 and 433 ps budgets

The verdict lines of the first run::

  SIGNOFF PASS rca_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rca_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS rca_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The verdict lines of the second run::

  SIGNOFF PASS rca_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rca_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rca_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both runs rebuilt the final DEFs byte for byte as runs/released-layouts.sha256
lists them (``make check-layouts`` in each run)::

  eb0092a127c3895c7d2f3904e5b36f71421654c173065675a804c6717008ba8b  rca_slice/7_final.def
  7f236828d94595df5405d7bd7f84d832726fa8185ca35d85f5264882e556cf90  rca_top/7_final.def
  71456174066df30862f50f215b6695279adbcf8fcaca179bd63f94eb0b44ec55  rca_top_eco/7_final.def

The record check passed in each configuration (19 figures of the slice, 20
of the top, 21 of the revision within 2% of runs/signoff.csv).

Time
====

The first run took 4,902 s (82 minutes) and the second 5,017 s (84
minutes). The first run's steps are given below, from the clone's logs; the
second's differ by a minute or two each.

.. list-table:: Steps of the first run
   :header-rows: 1

   * - Step
     - Time
   * - Slice from RTL to GDS and views
     - 2 minutes (synthesis 14 s, placement 15 s, tree 66 s, routing 24 s)
   * - Layouts of the top and the revision, beside the slice's judgment
     - 6 minutes (the top's routing 92 s, the ECO 13 s)
   * - Slice judgment
     - 20 minutes (DRC 17 minutes, mutants 20 minutes, side by side)
   * - Project checks, beside the top's judgments
     - 10 minutes
   * - Top and revision judgments, side by side at 6 jobs each
     - 59 minutes (DRC 59 minutes in each)

The slowest step is the DRC deck of each top, which alone took 3,519 s
(rca_top) and 3,527 s (rca_top_eco) with both running at once. The memory
in use, sampled once a minute from 16 minutes into the two top judgments to
their end, peaked at 29 GB of 48. The earlier clean
``make signoff`` of commit 450e619, with the configurations one after the
other, took 124 minutes on the same kind of machine.

Project checks
==============

Every project check passed in both runs, and every bad case failed as it
must. The lines below are from the first run's check log, and the second
run's gave the same figures.

.. list-table:: Project checks in the first release run
   :header-rows: 1

   * - Check
     - Result
   * - ``check-layouts``
     - PASS: the three final DEFs rebuilt from the clean checkout equal
       runs/released-layouts.sha256 (base of release 1.0, revision of
       release 1.0.1)
   * - ``four-state``
     - PASS, unknown start and two random starts
   * - ``scan-shift``, ``scan-shift-eco``
     - PASS, 8 chains in the slice and 71 at the top, in both revisions
   * - ``flat-timing``
     - PASS, 4 runs: setup +5.7 ps and hold +27.6 ps at SS, hold +10.5 ps
       at FF; fabric inputs +67.7 ps at 375 ps, ready +90.2 ps, egress
       +137.9 ps at 350 ps; clk insertion 540.2 ps and skew 84.2 ps at SS
   * - ``flat-timing-eco``
     - PASS, 4 runs: setup +1.7 ps at SS (fabric inputs at 442 ps), ready
       +91.2 ps at 375 ps, egress +54.2 ps at 433 ps, hold +27.6 ps at SS
       and +10.5 ps at FF; clk insertion 540.2 ps and skew 84.2 ps
   * - ``equiv``, ``top-eco-equiv``
     - PASS, the slice's, the top's and the revision's final netlists equal
       to the RTL
   * - ``check-floorplan``, ``check-floorplan-eco``
     - PASS: slice utilization 63.1% at placement; SLVT 10.4% in the slice
       and 15.9% in both tops on the final DEFs; no cell, wire, via, pin or
       supply shape in the keep-out of either top
   * - ``check-eco``
     - PASS: 0 of 498 clock cells and 0 of 6,877 registers changed, 512
       disturbed instances of the 1,421 allowed (283 of them fill)
   * - ``handoff``, ``handoff-eco``
     - 27 and 28 files, with the top's LEF and Liberty at three corners
   * - ``check-lef``
     - PASS on both revisions: 1,109 signal pins, VDD and VSS on M9, 13
       obstruction layers, none over the keep-out
   * - ``check-model``, ``check-model-eco``
     - PASS at SS, TT and FF: 2,152 arcs of 1,109 pins each, every arc
       within 3 ps and at most 2 ps optimistic
   * - ``check-cases``
     - Every bad case failed as it must (floorplan, keep-out wire,
       four-state, scan shift, flat timing, equivalence, ECO clock tree,
       ECO pin side, pin table, LEF pin and keep-out, model arc, layout
       checksum)

What the runs leave out
=======================

In the first run the lock check was not applicable, as described above;
the second run compared the lock. The DRC deck runs on a sample of 10 um
windows drawn at random, a fifth of each die (55 of the slice's 273
windows, 602 of 3,008 at each top). The
markers of the rules that stock blocks also break (29,565 in 10 rules in
the slice, 429,711 and 429,938 in 17 rules at the two tops) are not judged.
LVS traces metal and vias to the cells' pins, with no device extracted,
because the kit has no LVS deck. Every SRAM figure rests on the
typical-only SRAM Liberty view. The models and the flat timing read the
same extraction at SS and FF, since one set of RC rules serves both.
