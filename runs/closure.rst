=================================
Run record: closure of both levels
=================================

The first complete pass left three rows in signoff/pending (gate-level runs
at each level, and the top's levels check behind the slice's verdict) and
eight mutants without a test. The specification's outline goals on die area
joined the limits at the same time. This record gives each class of miss
before and after, and the worst paths that remain at each level.

Runs
====

.. list-table:: Runs named in this record
   :header-rows: 1

   * - Name
     - What was run
     - Commit
   * - slice run 2, top run 1
     - Whole sign-off runs of the first pass
     - 8397cbb, 224339f
   * - slice run 4
     - Whole sign-off run of the slice, SIGNOFF PASS
     - 36bb75f
   * - top run 2
     - Whole sign-off run of the top. Every check passed, and the run
       failed only on the pending row of levels, under which nothing failed
     - 2aa9b4f
   * - flat
     - ``make flat-timing`` on the layouts of slice run 4 and top run 2
     - e390aa9
   * - clean run
     - ``make signoff`` in a fresh clone with an empty build folder
     - 450e619

Before and after
================

.. list-table:: Misses by class
   :header-rows: 1

   * - Class
     - Before
     - After
     - Cause and fix
   * - Gate-level runs from random starts
     - slice seed2 failed on both netlists; top seeds 1 and 2 failed on the
       synthesized netlist
     - 24 of 24 at each level (slice run 4, top run 2)
     - The reset nets computed from rst_n and scan_mode never fell in the
       first time step. The bench now drops them 1 ps in (runs/gatesim-start.rst).
   * - Top levels check
     - open behind the slice's verdict
     - passes on slice run 4's PASS (top run 2)
     - follows from the row above
   * - Die area goals
     - not in the limits
     - slice 26,555 um2 of 27,000; top 295,783 um2 of 300,000
     - the outline was already within them
   * - Mutant survivors without a test
     - eight (slice 28 of 30 and 17 of 20, top 28 and 17)
     - none; slice 30 of 30 and 20 of 20, top 29 of 30 and 19 of 20, the
       two left shown equivalent
     - new bench steps and one proof (runs/mutants.rst)
   * - Rows in signoff/pending
     - three
     - none
     -

Clean run
=========

``make signoff`` ran in a fresh clone of commit 450e619 with an empty build
folder. It rebuilt both levels and the pin revision from the RTL, and the
final DEF of each came out byte for byte equal to the one that the runs
above judged. Its verdicts::

  SIGNOFF PASS rca_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rca_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF FAIL rca_top_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
  ERROR record: runs/signoff.csv has no row for rca_top_eco: run once with --record, and commit it

Every check of the pin revision passed but record, which had no figures of
the revision to compare with yet. They were written afterwards by a run of
the figure checks with --record (see the release record), and a second
clean run was not made. The project's own checks all passed in the same
run: four-state reset check (three starts), scan shift through 8 and 71
chains, flat timing in four corner and mode runs, equivalence of both
levels' and the revision's final netlists, the floorplan check of both
levels and of the revision, and the revision's comparison with its base.
The run took 124 minutes.

The bench of that commit holds the new mutant tests, so bench, gate-level
runs, coverage and mutants passed with them at both levels there.

Margins
=======

The margins of the first pass were kept. Neither level's layout changed
between the first pass and these runs, so the figures are equal.

.. list-table:: Slack by level, in ps
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Run
   * - rca_slice
     - +22.9
     - +12.4
     - slice run 4
   * - rca_top
     - +13.8
     - +10.4
     - top run 2
   * - flat
     - +5.7
     - +10.5
     - flat

Worst paths
===========

The five worst setup endpoints at the slice all start at input ports that
the port budgets time against a register's clock (517 ps for the fabric
notification, 500 ps for slice_id). The notification address passes two
hold buffers (38 ps and 25 ps) that repair the same port's fast-corner hold,
an input buffer and the head register's two-level load mux::

  0.0229 fab_ntf_addr[26] -> u_front.head_addr[26]
  0.0265 fab_ntf_addr[2]  -> u_front.head_addr[2]
  0.0283 slice_id[2]      -> u_check.err_region[2]
  0.0309 slice_id[2]      -> u_check.err_epoch[3]
  0.0311 slice_id[2]      -> u_check.err_epoch[2]

The slice_id paths run through the range check's region compare, ten cells
deep. Both kinds are the expected cost of a port register behind a
fabric-side budget of over 60% of the period.

At the top and flat, the five worst setup endpoints are the event counters
of the register block, each a 32-bit accumulator (ev_wb_q plus a 2-bit count
of the cycle's writebacks). Synthesis maps the carry as a chain of 24 OR and
NAND levels::

  top   0.0138 u_regs.writeback_count_q[0] -> u_regs.ev_wb_q[31]
  top   0.0162 u_regs.evict_count_q[0]     -> u_regs.ev_evict_q[31]
  top   0.0179 u_regs.ntf_count_q[0]       -> u_regs.ev_ntf_q[31]
  flat  0.0057 u_regs.writeback_count_q[0] -> u_regs.ev_wb_q[31]
  flat  0.0095 u_regs.evict_count_q[0]     -> u_regs.ev_evict_q[31]

Flat timing reads them 8 ps worse because the launch register's clock
arrives 57 ps after the capture register's (483 ps against 426 ps), of
which reconvergence returns 50 ps. A faster adder needs a change to the
RTL (splitting the carry over two cycles), which the frozen RTL does not
allow for a path that meets timing, so none was made.

The worst hold endpoints at every level sit at the repair margin of 10 ps
(slice merge and tag registers, the east merge FIFO's shift at the top).

Not run
=======

Flat timing and the five worst flat paths were read on the layouts of slice
run 4 and top run 2, which equal the clean run's.
