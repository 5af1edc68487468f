===============================
Run record: release 1.1.1 runs
===============================

.. sectnum::

Release runs
============

Release 1.1.1 was judged by two clean runs at commit 5007516, each in a
fresh clone beside the specification's lock folder with an empty build
folder, on one machine of 15 cores and 48 GB: ``make signoff-b2-release``
from 15:03, and ``make signoff-release`` from 15:49, started once the
derivative's top judgment was under way so that the two tops' judgments of
the base did not meet it. Both ran at the release bars, in which no item
may be open, with the lock and record checks passing. signoff/pending is
empty.

.. list-table:: Verdicts of the release runs
   :header-rows: 1
   :widths: 22 40 38

   * - Configuration
     - Verdict
     - Setup at SS, hold at FF
   * - rca_slice
     - SIGNOFF PASS, 29 checks
     - +22.9 ps, +12.4 ps
   * - rca_top
     - SIGNOFF PASS, 30 checks, levels on the slice's PASS
     - +13.8 ps, +10.4 ps
   * - rca_top_eco
     - SIGNOFF PASS, 31 checks
     - +5.4 ps, +10.4 ps at the 442 and 433 ps budgets
   * - rca_slice_b2
     - SIGNOFF PASS, 29 checks
     - +52.8 ps, +11.7 ps
   * - rca_top_b2
     - SIGNOFF PASS, 30 checks, levels on the slice's PASS
     - +25.1 ps, +11.5 ps

The verdict lines::

  SIGNOFF PASS rca_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rca_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rca_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS rca_slice_b2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rca_top_b2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every project check of both runs passed, and every bad case failed as it
must. ``make signoff-b2-release`` ran the checks of the build inputs (156
files as released, 560d1a7) and of the 24 derived copies, the derivative's
four-state reset check, scan shift through 8 and 71 chains, flat timing in
4 runs (setup +17.0 ps at SS, hold +11.7 ps at FF, clk insertion 451.8 ps
and skew 58.7 ps at SS), equivalence of both final netlists, the floorplan
check of both levels, the bank occupancy (16 banks above 0.6 beside 7.366
a cycle), its hand-off of 27 files with the abstract and the three timing
models checked, and seven bad cases. ``make signoff-release`` ran
``make check-layouts``, which built the derivative's layouts in the same
clone and found all five final DEFs equal to the released ones, and the
base's own checks, the pin revision's checks, the hand-off of both
revisions with the view checks, and twelve bad cases.

The derivative's run took 3,941 s (66 minutes): 18 minutes for the slice's
build and judgment with the top's layout beside it, and 47 minutes for the
top's judgment with the own checks beside it. The base's run took 5,274 s
(88 minutes): 26 minutes for the slice's build and judgment with the
layouts of the top and the pin revision beside it, and 62 minutes for the
two tops' judgments side by side, with the checks of 13 minutes beside
them. The memory in use, sampled every 30 s over both runs, peaked at 41 GB
of 47 at 16:20, in the base's run, while its two tops were judged and its
checks built the derivative's layouts for ``make check-layouts``. The two
runs met only while the derivative's top and the base's slice were judged.

The final DEFs of the derivative's run are those of release 1.1 byte for
byte (rca_slice_b2 87df3b35..., rca_top_b2 fcbd50a0...), as are all five
of the base's run, checked by ``make check-layouts`` there.

Function runs
=============

The sign-off command's function groups (lock, design, bench, coverage,
mutants) were run with ``--record`` at every level on the bench and RTL of
commit 8b93b17, four runs side by side at three jobs each, with their
output outside the repository. The figures that they record did not move,
so runs/signoff.csv is unchanged by them. The verdict of each is SIGNOFF
PARTIAL, the verdict of a run limited by ``--only``, with every group
passing.

.. list-table:: Function runs at 8b93b17
   :header-rows: 1
   :widths: 16 14 16 18 18 18

   * - Level
     - Bench
     - Coverage, lines and branches
     - Mutants, all modules (bar 26)
     - Mutants, control (bar 14)
     - Mutant check
   * - rca_slice
     - 15 of 15
     - 99.6%, 99.1%
     - 30 of 30
     - 20 of 20
     - 710 s
   * - rca_top
     - 16 of 16
     - passes
     - 29 of 30
     - 19 of 20
     - 1,220 s
   * - rca_slice_b2
     - 15 of 15
     - 99.6%, 99.1%
     - 30 of 30
     - 20 of 20
     - 581 s
   * - rca_top_b2
     - 16 of 16
     - passes
     - 30 of 30
     - 20 of 20
     - 1,063 s

At the derivative's slice, number 24 (rca_slice_counters.sv:63) is caught
by test=errors and number 112 (rca_slice_bank.sv:543) by test=evict, the
two survivors of release 1.1 (runs/mutants.rst, release 1.1.1). The top's
two survivors are those of every earlier draw of the base's top,
rca_slice_check.sv:79 and rca_slice_bank.sv:260, both shown equivalent in
runs/mutants.rst.

The gate-level group was also run alone on rca_top and on rca_slice_b2
with the new bench, before the release runs: 24 of 24 at each.

Bench changes by run
====================

The bench is one file for every level from this release on. tb/rca_tb.sv
takes the module under test from the define RCA_DUT in each design list
and counts banks through BANKS. Before the new steps were added, each of
the twelve runs printed the same lines as the released benches' at both
bank counts. Two runs gained a step, and the ten others run exactly as
before: the same cycles, records and closes, and the same figures.

.. list-table:: Runs of the bench at rca_slice (four banks) and rca_slice_b2 (two banks)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - Change
     - Four banks, cycles and closes before and after
     - Two banks, cycles and closes before and after
   * - test=errors
     - counted_burst before each close and revoke of the region sweep:
       24 writes a port at the region's current epoch with completions 4
       to 40 cycles late, then ERR_COUNT must not have moved
     - 51,891 and 67, then 58,039 and 67
     - 51,891 and 67, then 58,039 and 67
   * - test=evict
     - walk_after_drain at the end: the walk's drain bound of 218 cycles
       on bank 0 of slice 0, with one close of region 20
     - 19,714 and 9, then 21,777 and 11
     - 19,698 and 9, then 21,761 and 11
   * - The ten others
     - none
     - unchanged
     - unchanged

The workload run, whose activity gives the power and IR figures, is one
of the ten. The bench's twelve runs took 23.5 s of simulator time at four
banks and 16.8 s at two in the sign-off command's bench group, against 40
s for all of them.

The drain step measured 218 cycles from the first cycle of hl_wb_ready high
to the WRITEBACK at both bank counts, and 218 again at a clk period of
769.2 ps at four banks. With the walker's E5 term inverted in bank 0 it was
217 in each case. Its log line at four banks::

  walk_after_drain: egress ready at cycle 16469, WRITEBACK of line 0051e1900d at 16687, 218 cycles later (bound 218)

Layouts
=======

No layout input changed. runs/released-layouts.sha256 now also lists the
derivative's final DEFs of release 1.1 (rca_slice_b2 87df3b35...,
rca_top_b2 fcbd50a0...), and ``make check-layouts`` checks all five
levels. runs/base-inputs.sha256 was written again by ``make base-inputs``
from commit 560d1a7, whose build inputs the release keeps: 156 files of
the base and the derivative.

Landing checks
==============

The landing checks (``.ci/run``, which runs ``bash scripts/ci.sh``) were run
at commit c9555fb in a fresh clone with an empty HOME and build folder:
20 passed, 0 failed, in 2,625 s. The released-layout step now follows the
derivative's flow and passed on all five final DEFs.

Not run and open items
======================

No RTL, constraint or layout input changed in this release, so the formal
proofs and the protocol models (``make model``) were not run again. The
reference model is unchanged.

The whole bench was not run at the speed grade's clock period of 769.2 ps
with the final bound: a run at that period before the bound was set passed
eleven runs and gave the drain step's 218 cycles, and the evict run's
steps after it were not reached (runs/mutants.rst, release 1.1.1).

As in the earlier releases, the sign-off command's DRC deck runs on a
random sample of windows, about a fifth of each die, and the markers of the
rules that stock ASAP7 blocks also break are not judged. LVS traces metal
and vias to the cells' pins with no device extracted. The bank occupancy
runs in the project's own build (``make bank-occupancy-b2``), since the
sign-off command's bench refuses a bind.

The base top's draw keeps its two survivors, rca_slice_check.sv:79 and
rca_slice_bank.sv:260, which are shown equivalent (the first by a proof,
the second by argument) and have no test. No other mutant of the four
draws survives.
