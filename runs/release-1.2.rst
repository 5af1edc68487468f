===============================
Run record: release 1.2 runs
===============================

.. sectnum::

Release run
===========

Release 1.2 was judged by ``make signoff-1300-release`` at commit 7195eba,
in a fresh clone beside the specification's lock folder with an empty build
folder, on one machine of 15 cores and 47 GB. The target builds the speed
grade's slice to GDS and its views, judges it beside the top's layout, then
judges the top beside the speed grade's own checks, hand-off, view checks,
bad cases and the checks of the released inputs and the derived copies.
Both configurations ran at the release bars, in which no item may be open,
with the lock and record checks passing. signoff/pending is empty.

.. list-table:: Verdicts of the release run
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS, hold at FF
   * - rca_slice_1300
     - SIGNOFF PASS, 29 checks
     - +6.6 ps, +13.0 ps
   * - rca_top_1300
     - SIGNOFF PASS, 30 checks, levels on the slice's PASS
     - +18.2 ps, +11.5 ps

Every project check of ``make signoff-1300`` passed: 192 build inputs as
listed from 29a85a6, 21 derived copies as written, the four-state reset
check, scan shift through 8 and 71 chains, flat timing in 4 runs at the
sign-off budgets and 4 at the layout budgets, equivalence of both final
netlists, the floorplan check of both levels, the base's pins at both
levels, the top's abstract and its three timing models, and the hand-off
of 27 files. Every bad case failed as it must. The run took 5,711 s
(95 minutes): the slice's build and views, the slice's judgment (29 checks,
the last ending 30 minutes after the start) with the top's layout beside
it, then the top's judgment of 65 minutes, whose DRC deck ended at 3,922 s
and its mutant check at 3,011 s at six jobs, with the checks of 8 minutes
beside it. The figures of both runs lie within 2% of runs/signoff.csv,
written by the whole runs of runs/speed-1300.rst (record: 20 of 20 at the
top).

The final layouts of the release run are those of the whole runs of
runs/speed-1300.rst byte for byte (the flow gave the same DEFs at four
threads a stage as at eight):

.. code-block:: text

   49f75df492a577ef5e03469098afde931ca81b0f6a8cf39a6ac131d7b8a5464b  rca_slice_1300/7_final.def
   1e8cd6a87fc6c368229fedfe891756bc7fcdbfdd6025a5cc8b34cfc4a88b38a6  rca_top_1300/7_final.def

They are not yet in runs/released-layouts.sha256, which the base's
Makefile reads and which release 1.2 leaves as released; a later release
can add them there.

The base and the derivative
===========================

The base, its pin revision and the two-bank derivative were not judged
again. Their build inputs are unchanged since release 1.1.1's release run
but for one file, and the two checks below show it.

* ``make check-base-inputs`` in the release clone: PASS, 192 files as
  listed from 29a85a6.
  Against release 1.1.1's list (156 files from 560d1a7), the only file
  that changed is ``GNUmakefile``: its new last line includes
  ``speed1300.mk`` and its banner comment names that file. speed1300.mk
  adds rules for the speed grade's targets and its build folders
  (build/rca_slice_1300, build/rca_top_1300 and the speed grade's check
  folders) alone, and defines no variable or target of the Makefile or of
  derivative.mk, so no released level's build reads anything new.
  signoff/pending is unchanged (empty).
* ``make check-layouts`` in the same clone, which built the base, the pin
  revision and the derivative again: PASS, the final DEFs of rca_slice,
  rca_top, rca_top_eco, rca_slice_b2 and rca_top_b2 are the released ones
  byte for byte. Its first call stopped before the pin revision with "No
  rule to make target 'build/rca_top/7_final_slow.spef'": the revision's
  stamp names the base top's SPEF, which the final stage writes but no
  rule names, and make had looked for it before the stage ran. A second
  call, with nothing changed, built the rest and passed (9 minutes for
  both). The base's Makefile is a released input and was not changed. In
  CI, and in release 1.1.1's ``make signoff-release``, the check runs after
  the top's build, so the SPEF is there.

Landing checks
==============

``HOME=/tmp/empty_home bash .ci/run`` in another fresh clone of 7195eba,
run beside the release run: 25 passed, 0 failed in 3,503 s (58 minutes),
the speed grade's function groups, flow through placement and early
constraint runs included.
