=============================
Run record: release 1.0 runs
=============================

The sign-off command was run with ``--release`` on each configuration, on
the layouts that the clean run of runs/closure.rst rebuilt byte for byte.
A release run applies the release bars, in which no item may be open, and
compares its figures with runs/signoff.csv. signoff/pending is empty.

.. list-table:: Release runs
   :header-rows: 1

   * - Configuration
     - Commit
     - Verdict
     - Setup at SS, hold at FF
     - DRC windows
   * - rca_slice
     - 41da8a6
     - SIGNOFF PASS, 29 checks
     - +22.9 ps, +12.4 ps
     - 55 of 273
   * - rca_top
     - 4f7a039
     - SIGNOFF PASS, 30 checks
     - +13.8 ps, +10.4 ps
     - 602 of 3,008
   * - rca_top_eco
     - a208722
     - SIGNOFF PASS, 31 checks
     - +4.95 ps, +10.35 ps
     - 602 of 3,008

The pin revision's figures were first written to runs/signoff.csv by two
runs of its figure checks with --record (bench, size, placement, routing,
power, slack, sdc, exceptions and frozen, then constrained, goals and
frozen), because a release run compares and can't record (commit a208722).

The commits between 41da8a6 and a208722 change only the Makefile's hand-off
targets, the integration notes, a pin table writer and its case, and the
run records, so each run judged the same RTL, bench, constraints and
layouts. The verdict lines::

  SIGNOFF PASS rca_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rca_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rca_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

What the runs leave out
=======================

The DRC deck runs on a sample of 10 um windows (a fifth of the die, drawn
at random), as the command does at every run. The top's 17 rules that stock
blocks also break (429,711 markers) are not judged. LVS traces metal and
vias to the cells' pins, with no device extracted, because the kit has no
LVS deck. Every SRAM figure rests on the typical-only SRAM Liberty view.
Flat timing and the scan shift simulation were run on the base, not on the
pin revision.
