======================================================
Run record: function checks of the two-bank derivative
======================================================

The two-bank derivative (rca_slice_b2, rca_top_b2) is the base's RTL at
BANKS = 2, tested by the base's bench written for two banks (a copy,
tb/rca_tb_b2.sv, until release 1.1.1 made the bench one file). The sign-off
command's function groups (lock, design, bench, coverage, mutants) were run
at both levels at commit 94e858f, four jobs each, side by side. Every group
passes at both levels, both rate goals are met, and coverage and mutants
reach the bars that the base is held to. The proofs of the close ordering
and of the range check's equivalent mutant pass at two banks. The later
commits up to 51901bb change no input of these runs.

1. Runs
=======

The runs are listed below with their output folders under build/v_b2/.

.. list-table:: Function runs at commit 94e858f
   :header-rows: 1
   :widths: 52 18 14 16

   * - Command
     - Output
     - Verdict
     - Time
   * - ``signoff run signoff/rca_top_b2.toml --only
       lock,design,bench,coverage,mutants -j 4 --out build/v_b2/top_function``
     - top_function
     - PARTIAL, 5 of 5 passed
     - 13.4 min
   * - ``signoff run signoff/rca_slice_b2.toml --only
       lock,design,bench,coverage,mutants -j 4 --out build/v_b2/slice_function``
     - slice_function
     - PARTIAL, 5 of 5 passed
     - 8.1 min

PARTIAL is the verdict of a run limited by --only. The verdict lines::

  SIGNOFF PARTIAL rca_top_b2 (not signed off): 5 passed; not run: gatesim, size, ...
  SIGNOFF PARTIAL rca_slice_b2 (not signed off): 5 passed; not run: gatesim, size, ...

2. Bench runs
=============

Each of the twelve runs ends in BENCH PASS at both levels, as listed below.
The slice level is tested through the top, as rca_tb.dut.u_slice_0 to
u_slice_7.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - rca_top_b2
     - rca_slice_b2
   * - test=workload, test=workload +seed=2
     - PASS, PASS
     - PASS, PASS
   * - test=stream
     - PASS
     - PASS
   * - test=r1_cpl_overtake
     - PASS
     - PASS
   * - test=close_load, test=close_load +seed=3
     - PASS, PASS
     - PASS, PASS
   * - test=reset_clk, test=reset_ahb, test=reset_both
     - PASS, PASS, PASS
     - PASS, PASS, PASS
   * - test=errors
     - PASS
     - PASS
   * - test=egress_half
     - PASS
     - PASS
   * - test=evict
     - PASS
     - PASS

The bench check finds the clocks applied at 0.834 ns (clk) and 3.334 ns
(hclk), and rst_n low for 0.05% to 2.5% of a run.

3. Figures
==========

The bench's figures are the same at both levels (one RTL, one bench). They
are given below with the base's at four banks from runs/signoff.csv. Where
two runs print a figure, the sign-off figure is the first run's and the
other is given after it.

.. list-table:: Bench figures, runs top_function and slice_function
   :header-rows: 1
   :widths: 34 14 30 22

   * - Figure
     - Goal
     - Two banks
     - Base, four banks
   * - bench_stream_ntf_per_cycle
     - 7.99
     - 8.0000
     - 8.00 (goal 7.99)
   * - bench_random_ntf_per_cycle
     - 3.92
     - 7.3735 (seed 2: 7.3780)
     - 8.00 (goal 7.84)
   * - bench_close_walk_ntf_per_cycle
     - 3.92 (bench)
     - 5.7453 (seed 3: 5.6432)
     - 7.9964
   * - bench_revoke_walk_ntf_per_cycle
     - 3.92 (bench)
     - 5.7106 (seed 3: 5.6320)
     - 7.9897
   * - bench_egress_half_records_per_cycle
     - 1.95 (bench)
     - 2.0000
     - 2.00

The random rate is 0.92 a slice, well above the planned 0.5, because the
workload drives every port at full rate and the banks run near saturation
(section 7).

4. Coverage and mutants
=======================

Coverage and mutants at both levels are given below against the base's
figures (README, slice run 4 and the mutant check of commit ab59939) and
the bars (90% of lines and branches, 26 of 30 and 14 of 20 mutants).

.. list-table:: Coverage and mutants
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - rca_slice_b2
     - 99.64% (558 of 560)
     - 99.13% (228 of 230)
     - 29 of 30
     - 19 of 20
   * - rca_slice
     - 99.6%
     - 98.7%
     - 30 of 30
     - 20 of 20
   * - rca_top_b2
     - 99.10% (1,216 of 1,227)
     - 98.37% (484 of 492)
     - 30 of 30
     - 20 of 20
   * - rca_top
     - passes
     - passes
     - 29 of 30
     - 19 of 20

The items not covered are the same as in the base's last reports under
build/signoff at both levels, which also give the same counts: the walker's
and the AHB slave's case defaults, the shadow's final else, and at the top
the close engine's slot wait and default, the error count's saturation, the
register crossing's start branch and the sequence stage's lane count with
room for one record.

Besides those caught, the slice's draw held two mutants proved equivalent
in all modules and one in control logic, and two set aside by rule
(rca_slice_bank.sv:258 and :260, RAM enables). The top's draw held one
proved equivalent in all modules, three in control logic and one set aside
(rca_slice_bank.sv:230).

5. Surviving mutants
====================

The slice's draw at commit 94e858f left two survivors, listed below. Both
were answered in release 1.1.1 with new steps of the bench, which is now
one file for every level (tb/rca_tb.sv, with the level named by a define
in each design list). The mutant check of that bench, run with the
function groups at every level (runs/release-1.1.1.rst, section 2), catches both.

.. list-table:: Survivors of the slice's draw at 94e858f
   :header-rows: 1
   :widths: 26 38 36

   * - Mutant
     - Effect
     - Test that now kills it
   * - 24 (all modules), rca_slice_counters.sv:63: dec_valid stuck at 1
       in the down term of region 14, parity 1
     - The counter's register is clocked only when the region's gate
       opens, so the mutant acts where an increment of region 14 at an odd
       epoch meets a completion port that still holds region 14 and an odd
       epoch from its last completion (dec_region and dec_epoch load
       whenever the port is ready, and the bench holds the last
       completion's fields while valid is low). Up and down cancel and the
       increment is lost.
     - +test=errors, counted_burst in the region sweep: before each close
       and each revoke of every region, 24 writes a port at the region's
       current epoch (both parities of all 32 regions) with completions 4
       to 40 cycles late, after which ERR_COUNT must not have moved. The
       mutant reads 0x101 against 0xE0. Caught (errors).
   * - 112 (control), rca_slice_bank.sv:543: '!upd_walk' inverted in
       local_pending of bank 0
     - In its drain step the walker no longer waits for a merge write of
       the closing epoch at E5. It leaves the drain step one cycle early
       when that write is the last thing pending. The write still lands
       before the walker's first read, so no record is lost, and only the
       walk of bank 0 starts one cycle sooner.
     - +test=evict, walk_after_drain: bank 0 of slice 0 stopped behind the
       held egress with one write of region 20's closing epoch as the only
       merge-buffer entry and the walk at the slice. From the first cycle
       of hl_wb_ready high, the line's WRITEBACK must come no sooner than
       218 cycles (Seward-RCA Specification, section 4.6). The unchanged
       design gives 218 at both bank counts and at 833.3 and 769.2 ps, the
       mutant 217. Caught (evict).

6. Proofs and protocol models
=============================

The proofs of the two-bank package were run with tests/formal/run_b2.sh and
tests/formal/run_check_care_b2.sh (scratch folder build/formal_b2, commit
766b6fd, whose proof inputs are those of 94e858f). The base's two scripts
were run after them at 94e858f, in build/formal. The verdicts are given
below.

.. list-table:: Proofs
   :header-rows: 1
   :widths: 34 22 22 22

   * - Task
     - Expected
     - Two banks
     - Base
   * - prove (close ordering, R10)
     - PASS
     - PASS, 117 s
     - PASS, 75 s
   * - reach
     - PASS
     - PASS, 20 s
     - PASS, 25 s
   * - no_window (must fail close_after_ack)
     - FAIL
     - FAIL, 20 s
     - FAIL, 21 s
   * - check_care_bit0, care[27] (k-induction)
     - PASS
     - PASS, under 1 s
     - PASS, under 1 s

The reference model (model/rca_ref_model.sv) takes BANKS, BANK_BITS and
BANK_LSB from the package, so it follows the derivative's package in its
bank select, its per-bank sets and its CONFIG value. The protocol models in
model/murphi have no bank count: pipeline.m holds one bank of one slice and
message.m holds no banks. They were run with ``make -C model/murphi`` into
build/v_b2/model, and all four runs gave the figures of their README
(message 16,449,196 states in 76 s, pipeline 1,453,056 in 10 s,
pipeline_eviction 24,272,866 in 215 s, and the counterexample's lost write).

7. Bank occupancy
=================

A bank's update is a read at E4 and a write at E5, and the bank starts no
read in a write cycle, so it takes at most one update every two cycles. The
bank occupancy is the number of tag SRAM write cycles (ce_in and we_in
high) in the workload's measurement window divided by half the window's
cycles, so 1.0 is a saturated bank. tb/rca_bank_occupancy.sv measures it
with a tap bound into every fakeram_256x128 instance (slice and bank taken
from the instance name) and a report bound into rca_tb, which prints one
line a bank after FIGURE random_ntf_per_cycle::

  FIGURE random_ntf_per_cycle 7.3660
  FIGURE bank_occupancy_s0_b0 0.8910
  FIGURE bank_occupancy_s0_b1 0.9020
  ...

The figures below come from the simulator at commit 94e858f, with the RTL
and bench of designs/rca_top_b2.json, tests/four_state/rca_icg_cell.sv for
the clock gate cell and tb/rca_bank_occupancy.sv, top rca_tb. ``make
bank-occupancy-b2`` runs the same build at seed 1 and fails unless the
bench passes, all sixteen banks are reported, each above 0.6 (a bank that
takes one update in four cycles reads 0.5) and the random rate meets 3.92.
It gave the seed 1 column again. The simulator's own seed sets the bench's
random sequence, and the bench's +seed plusarg alone left the run
unchanged, so the second run was also given seed 2 there.

.. list-table:: Bank occupancy in the workload window (bank 0, bank 1)
   :header-rows: 1
   :widths: 20 40 40

   * - Slice
     - Seed 1, random 7.3660
     - Seed 2, random 7.3160
   * - 0
     - 0.8910, 0.9020
     - 0.9370, 0.8980
   * - 1
     - 0.8900, 0.9140
     - 0.8890, 0.9140
   * - 2
     - 0.9260, 0.8970
     - 0.9190, 0.8930
   * - 3
     - 0.9270, 0.9090
     - 0.8710, 0.9190
   * - 4
     - 0.9620, 0.9220
     - 0.8950, 0.9190
   * - 5
     - 0.8760, 0.9180
     - 0.9470, 0.8950
   * - 6
     - 0.9180, 0.9300
     - 0.9110, 0.9030
   * - 7
     - 0.9200, 0.9040
     - 0.9170, 0.8790

Every bank is busy, between 0.87 and 0.96 with a mean of 0.913 (seed 1).
Half the sum over the sixteen banks is 7.30 updates a cycle against 7.37
notifications, the rest merging into waiting entries. The sign-off
command's bench runs with an earlier form of the monitor in their lists
(section 8), which differed only in its end-of-run message, gave 0.880
to 0.957, mean 0.913, beside random_ntf_per_cycle 7.3735.

The monitor was seen to fail on bad inputs:

* With the tap's bind removed, so that no bank is watched, the workload
  run ends in ``BENCH FAIL workload: bank occupancy: no tag SRAM found to
  watch`` and a fatal error, without BENCH PASS. ``make
  bank-occupancy-b2-case`` makes this copy with
  tests/cases/bank_occupancy_no_tap.sh and must fail.
* With we_in fed from ce_in, every enabled cycle counts as a write, and the
  run reports 1.75 to 1.92 for every bank (mean 1.83), impossible for a
  bank that takes one update in two cycles.

8. Not done and open items
==========================

The occupancy monitor is not in the bench lists of designs/rca_top_b2.json
and designs/rca_slice_b2.json. With it there (runs top_function_with_monitor
and slice_function_with_monitor, commit 766b6fd) the bench passed 16 of 16
and 15 of 15 items and printed the occupancy lines, but the design check
failed at both levels::

  fail bench/inside: 2 places where the bench reaches inside the design:
  tb/rca_bank_occupancy.sv:161 bind fakeram_256x128, tb/rca_bank_occupancy.sv:162 bind rca_tb

The check refuses every bind, the one into the bench's own top included,
and the bench itself cannot change, so the monitor runs in a build of its
own, ``make bank-occupancy-b2``, which ``make signoff-b2`` runs among the
derivative's own checks.

Gate-level runs were not part of these runs; they pass in the whole runs
of both levels (runs/release-1.1.rst). The survivors of section 5 were open
in release 1.1 and are caught from release 1.1.1 on.

9. Earlier runs
===============

The first runs were made at commit 0a028b3, before the derivative's bench
was written for two banks (commit 3b1c99f). There the bench failed four
runs at the slice (build/v_b2/slice_function_0a028b3): close_load and
close_load +seed=3 against the four-bank random goal of 7.84 (5.7453 and
5.6432), egress_half against the four-bank floor of 4,000 records (2,049),
and evict, whose stopped-bank steps name banks 2 and 3. Coverage and
mutants could not run. signoff/rca_top_b2.toml could not be read there
(its feed point file did not exist yet). The runs of section 1 replace
these.
