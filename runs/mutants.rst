=========================
Run record: mutant checks
=========================

The sign-off command's mutant check was run on the bench of commit d54afd2,
again after the tests of commit 25519d4 (runs in build/try/slice_mut and
build/mut2), and again after the tests of commit ab59939. It draws 30
mutants over all modules and 20 more in control logic at each level.

.. list-table:: Mutants caught
   :header-rows: 1

   * - Level
     - Bench
     - All modules (bar 26)
     - Control logic (bar 14)
   * - rca_slice
     - d54afd2
     - 23
     - 20
   * - rca_slice
     - 25519d4
     - 28
     - 17
   * - rca_top
     - d54afd2
     - 28
     - 17
   * - rca_top
     - 25519d4
     - 28
     - 17
   * - rca_slice
     - ab59939
     - 30
     - 20
   * - rca_top
     - ab59939
     - 29
     - 19

The tests added for the slice check the in-flight counter's near-full
boundary on port 0 (ready high with 1,020 writes of one counter in flight,
low by 1,023), close and then revoke every region number with a write of the
closing epoch on every port at the drain step and a late one after the walk
began, and hold closing-epoch writes in the port register and its skid entry
across the walk command.

The survivors of the mutant check of commit 25519d4 were answered as
follows, with the level whose draw holds each. Each test named is a step of
the run given, and "caught" gives the run in which the mutant check of
commit ab59939 saw the first failure.

.. list-table:: Survivors of 25519d4
   :header-rows: 1
   :widths: 26 30 44

   * - Mutant
     - Change
     - Answer
   * - rca_slice_bank.sv:197 (slice)
     - The walker's forced slot in four lost: it takes idle slots only
     - close_load, bank_load_walk: slice p loads bank p % 4 at its full
       rate in bursts while region 20 is walked, and CLOSED must follow the
       DRAIN write within 2,048 cycles plus half the records and 200 (2,036
       measured). The mutant's walker gets no slot on the loaded bank.
       Caught (close_load, seed 3).
   * - rca_slice_merge.sv:166 (slice)
     - One merge-buffer entry's parity compare inverted: that entry holds
       the walk for the open epoch and not for the closing one
     - evict, stopped_bank_open_walk (region 18): bank 3 of slice 5 is
       stopped behind the held egress with the closing region's new open
       epoch in all four merge-buffer entries; with the egress held 2,212
       cycles past the DRAIN write, CLOSED must follow the release within
       half the waiting records and 200 (30 measured). Caught (evict).
       bank_load_walk does not catch it, since the one entry is free for a
       cycle in each round.
   * - rca_slice_bank.sv:540 (slice)
     - The entry register's region compare inverted
     - close_load, bank_load_walk: slices 4 to 7 load their bank with
       region 21, whose open epoch has the closing epoch's parity, so the
       mutant holds the walker in its drain step while the load runs.
       Caught (close_load, seed 3).
   * - rca_slice_bank.sv:541 (slice, region compare stuck at 0)
     - The bank's skid entry no longer holds the walk
     - evict, stopped_bank_walk: a write of region 14's closing epoch is
       taken and completed before DRAIN and waits in the skid entry of bank
       3 of slice 0, stopped behind the held egress under merge-buffer,
       entry-register and E1 entries of other regions. It must be written
       back before CLOSED; the mutant's walk passes its set first. Caught
       (evict).
   * - rca_slice_bank.sv:541 (top, parity compare stuck at 1)
     - The skid entry holds the walk for the open epoch too
     - evict, stopped_bank_open_walk (region 16): bank 2 of slice 2 stopped
       with the new open epoch in its skid entry (28 cycles from release to
       CLOSED measured). Caught (evict).
   * - rca_slice_wbq.sv:76 (slice)
     - Entry 0's region of bank 1's queue no longer loads when the queue
       moves, so a record takes the region of the one before it
     - evict, evict_held_egress: 14 evicting notifications of regions 25
       and 10 in turn go to bank 1 of every slice behind the held egress,
       and each WRITEBACK must carry its own region. Caught (evict).
   * - rca_ahb_slave.sv:133 (top)
     - HREADYOUT stays low one hclk cycle after the acknowledge returns:
       one more wait state on every OKAY access
     - reset_ahb, idle_access_waits: 20 reads and 20 writes, each with the
       crossing idle, stepping through the phases of the two clocks. A read
       must take three wait states and a write four (one more allowed in 4
       of 20 where a clk edge meets an hclk edge); all 40 were exact.
       Caught (reset_ahb).
   * - rca_slice_check.sv:79 (top)
     - here_size[0] inverted in care[27], the compare with 43
     - Equivalent: 43 is odd, so a size and the size with bit 0 inverted
       lie on the same side of it, and care[27] never changes.
       tests/formal/run_check_care.sh proves that the slice's check and the
       mutated copy give the same outputs in every cycle (k-induction,
       PASS); the same harness fails at care[26] and care[20], where bit 0
       matters. Kept listed as proved, not caught.
   * - rca_slice_bank.sv:260 (top)
     - init_active dropped from the mask SRAM's enable: the mask words are
       not cleared after rst_n
     - Equivalent, by the argument below. Kept listed, not caught.
   * - rca_slice_front.sv:68 (top)
     - The port register loads only when the check does not hold it, so a
       notification taken while the register is empty and E1 waits is lost
     - close_load, bank_load_walk: the bursts leave the port register empty
       while E1 waits for the loaded bank, and the next notification is
       taken into it. The mutant drops it, so a WRITEBACK lacks its line.
       Caught (close_load).

rca_slice_bank.sv:260 changes no output. With init_active out of mask_ce,
the mask SRAM is not enabled while the tags are cleared (read_go and
upd_valid stay low during the clear), so its words keep what they held;
outside the clear mask_ce is unchanged. A mask word's way reaches an output
only while the way is valid: a hit merges into it, an eviction record is
kept only for a full set (evict_valid follows evict = !any_hit & full, so
first_old names a valid way), and a walk record takes only the ways of
walk_match, which are valid. Every way is invalid after the clear, and a
way becomes valid only through a fill at E5, which writes the way's whole
mask (upd_mask) into the mask SRAM in the same cycle as its tag; a walk
clears valid bits only and writes no mask. So every mask that an output
can read was written after the clear, and the cleared contents are never
read. The tool's proof does not finish at the top level, where the mutant
stays a survivor; at the slice level the same line's '!upd_walk' mutant is
set aside by rule.

The mutant check of commit ab59939 caught every drawn mutant at the slice
(30 of 30 and 20 of 20, besides those proved equivalent or set aside by the
tool). At the top its only survivors are rca_slice_check.sv:79 and
rca_slice_bank.sv:260, both shown equivalent above (29 of 30 and 19 of 20).
The added steps lengthen the bench from about 156,000 to 179,000 cycles
(close_load 14,465, evict 19,714, reset_ahb 9,824); its twelve runs took
14.1 s together in the sign-off bench of commit ab59939.

Release 1.1.1
=============

The two-bank derivative's slice draw left two survivors in release 1.1:
number 24 at rca_slice_counters.sv:63 (dec_valid stuck at 1 in the down
term of region 14 at parity 1) and number 112 at rca_slice_bank.sv:543
('!upd_walk' inverted in bank 0's local_pending). Release 1.1.1 answers
both with new steps of the bench, which is now one file for every level,
and the mutant check was run again at all four levels with the function
groups of the sign-off command, four runs side by side at three jobs each,
on the bench and RTL of commit 8b93b17, which the release keeps.

.. list-table:: Mutants caught with the bench of release 1.1.1
   :header-rows: 1

   * - Level
     - All modules (bar 26)
     - Control logic (bar 14)
     - Besides those caught
   * - rca_slice
     - 30
     - 20
     - 2 and 4 proved equivalent, 1 set aside
   * - rca_top
     - 29
     - 19
     - 1 and 1 proved equivalent, 1 set aside; survivors
       rca_slice_check.sv:79 and rca_slice_bank.sv:260, both shown
       equivalent above
   * - rca_slice_b2
     - 30
     - 20
     - 2 and 1 proved equivalent, 2 set aside
   * - rca_top_b2
     - 30
     - 20
     - 1 and 3 proved equivalent, 1 set aside

.. list-table:: Former survivors of the derivative's slice draw
   :header-rows: 1
   :widths: 30 40 30

   * - Mutant
     - Test that kills it
     - Run that showed it
   * - 24, rca_slice_counters.sv:63
     - errors, counted_burst: 24 writes a port at each region's current
       epoch ahead of every close and revoke of the region sweep, with
       completions 4 to 40 cycles late, and ERR_COUNT unchanged after them
     - rca_slice_b2 mutant check: caught by test=errors (ERR_COUNT 0x101
       against 0xE0)
   * - 112, rca_slice_bank.sv:543
     - evict, walk_after_drain: the walk's drain bound of 218 cycles from
       hl_wb_ready high to the WRITEBACK (Seward-RCA Specification,
       section 4.6)
     - rca_slice_b2 mutant check: caught by test=evict (217 cycles)

Before these runs, the same two changes were put into copies of the RTL by
hand at both bank counts (number 24 also at region 3 and parity 0, at four
banks), and each was caught by the same run. The unchanged design passed
all twelve runs at 833.3 ps at both bank counts. At 769.2 ps, with the
four-bank design and a placeholder bound that failed the evict run at its
drain step, the other eleven runs passed and the drain step gave 218
cycles, against 217 for number 112; the evict run's steps after it were
not run at that period.

Speed grade 1300
================

The speed grade's RTL is the base's under its own level names, and its
bench and reference model are the locked ones, which the release may not
change. The mutant check ran with the function groups of the sign-off
command (lock, design, bench, coverage and mutants) on each level at
769.2 ps: rca_slice_1300 at six jobs and rca_top_1300 at four, side by side,
at commit 808eb62 (the RTL and bench of the release).

.. list-table:: Mutants caught at 769.2 ps with the locked bench
   :header-rows: 1

   * - Level
     - All modules (bar 26)
     - Control logic (bar 14)
     - Besides those caught
   * - rca_slice_1300
     - 30
     - 20
     - 2 and 4 proved equivalent, 1 set aside
   * - rca_top_1300
     - 29
     - 18
     - 1 and 1 proved equivalent, 1 set aside; survivors 30
       (rca_slice_check.sv:79), 98 (rca_slice_bank.sv:260) and 106
       (rca_slice_front.sv:68)

Numbers 30 and 98 are the base top's two survivors, shown equivalent above.
Number 106 is the base top's former survivor rca_slice_front.sv:68
(head_valid stuck at 1 in '!head_valid' of u_slice_7's head_load): the
port register loads only when E1 does not wait, so a notification taken
while the register is empty and E1 waits for its bank is lost. At 833.3 ps
the step bank_load_walk of test=close_load catches it (release 1.1.1:
29 of 30 and 19 of 20 at rca_top, with 30 and 98 the only survivors). At
769.2 ps no run of the locked bench reaches the case. The RTL there is the
base's, unchanged.

Why no run reaches it at 769.2 ps was not traced cycle by cycle. A likely
reason, from reading the step: bank_load_walk loads one bank of each slice
in bursts of 12 notifications with 4 idle cycles, 16 cycles that are a
multiple of the walker's one slot in four on that bank, so whether a burst's
first notification is taken while E1 waits with the port register empty is
fixed by the phase at which the walk begins. The walk begins after a DRAIN
write that crosses from hclk, which is 4.0 clk cycles at 833.3 ps and 4.33
at 769.2 ps, so that phase differs. The bench is locked in this release, so
the survivor stays listed here, in the README and in the closing record; a
step that varies the burst's phase against the walker's slots would answer
it once the bench may change.

Release 1.3
===========

The mutant checks of release 1.3 ran in the whole runs of the gated RTL
(commits 00b4c49 and later), with the locked bench. The pin revision's
counts come from its run on the first layout of release 1.3 (the grown
outline, power-recovery record section 4.1), whose RTL and bench were the
same. The bars hold at every level judged so far; the counts are given
below.

.. list-table::
   :header-rows: 1

   * - Level
     - Of 30
     - Control, of 20
     - Survivors
   * - rca_slice
     - 29
     - 20
     - 30 (rca_slice_walker.sv:92)
   * - rca_slice_b2
     - 29
     - 20
     - 17 (rca_slice_walker.sv:92)
   * - rca_top
     - 29
     - 19
     - 29 (rca_slice_check.sv:79), 100 (rca_slice_bank.sv:292)
   * - rca_top_eco
     - 29
     - 19
     - 29 (rca_slice_check.sv:79), 100 (rca_slice_bank.sv:292)
   * - rca_top_b2
     - 29
     - 19
     - 29 (rca_slice_check.sv:79), 107 (rca_slice_wbq.sv:113)

The survivors at the walker invert bit 5 of the walker's set register,
which now loads behind its clock gate (u_set_gate) on each drain and each
granted scan step. With the bit inverted the walk still visits every set of
the bank once, in another order, and the bench checks the blocks that a
walk writes back and the walk's bounds, not the order of sets within a
walk; that this is why no run tells them apart was reasoned from the RTL,
not traced. The check's survivor (here_size inverted in its range compare)
and the bank's (init_active dropped from the mask SRAM's enable) are the
base top's two survivors shown equivalent above, rca_slice_check.sv:79 and
rca_slice_bank.sv:260, the latter now at line 292. Neither line was
changed by the gating.

The derivative top's survivor 107 holds 'count == 0' at 1 in the load of
the writeback queue's first entry, so that a push would load the first
entry with a record already queued. That entry now stands behind its gate
(u_first_gate), whose enable is a possible pop or a record into an empty
queue: when a push finds one record queued and no pop comes, the gate is
closed and the wrong load never reaches the register. The gate's enable
shadows the load condition there, which is why no run of the locked bench
can tell the two apart; it was reasoned from the RTL, not proved. The bench
is locked in this release, so no test was added for this survivor or the
walker's.

Repairs of release 1.2's RTL
============================

The whole runs of the repaired layouts drew the mutants again. The table
gives the last whole run of each level (runs/repairs.rst, section 5) and
the bench that it had: the steps for the four repaired defects, and the
step late_mark_ended as well.

.. list-table:: Mutant checks of the repaired layouts' whole runs
   :header-rows: 1

   * - Level
     - Bench
     - All (of 30)
     - Control (of 20)
     - Survivors
   * - rca_slice
     - repair steps
     - 29
     - 20
     - 30 (rca_slice_walker.sv:92)
   * - rca_slice_b2
     - with late_mark_ended
     - 29
     - 20
     - 17 (rca_slice_walker.sv:92)
   * - rca_top
     - with late_mark_ended
     - 29
     - 19
     - 29 (rca_slice_check.sv:79), 100 (rca_slice_bank.sv:292)
   * - rca_top_eco
     - repair steps
     - 29
     - 18
     - 29 (rca_slice_check.sv:79), 100 (rca_slice_bank.sv:292), 102
       (rca_slice_shadow.sv:117)
   * - rca_top_b2
     - repair steps
     - 29
     - 18
     - 29 (rca_slice_check.sv:79), 99 (rca_slice_shadow.sv:117), 107
       (rca_slice_wbq.sv:113)
   * - rca_slice_1300
     - repair steps
     - 29
     - 20
     - 30 (rca_slice_walker.sv:92)
   * - rca_top_1300
     - repair steps
     - 29
     - 17
     - 29 (rca_slice_check.sv:79), 100 (rca_slice_bank.sv:292), 102
       (rca_slice_shadow.sv:117), 107 (rca_slice_front.sv:72)

Survivors 30, 17, 29, 100 and the two-bank top's 107 are those of release
1.3 above. The 1.3 GHz top's survivor 107 holds head_valid at 1 in the
front's head_load term (!head_valid), the port register's load without its
empty term, which is the speed grade's survivor of release 1.2 at
rca_slice_front.sv:68 under the line numbers of the repaired front; no run
reaches it at 769.2 ps.

Survivor 102 of the base top, survivor 99 of the two-bank top, inverts
walk_start in one region entry's begin_walk term in slice 2's shadow
(walk_start & (wk_q_region == r), region entry 11). That entry then takes a
walk's begin, and its parity, in every cycle without walk_start while the
registered walk-region input names it, and keeps its walk begun after the
walk's close has completed. The repair steps, late_mark_open among them,
did not reach it. The bench's step late_mark_ended (test=evict) holds a
notification of region 11 in every slice into its own close after the
region's walk has ended, and fails on this mutant applied by hand at the
top, the two-bank top and the slice level (runs/repairs.rst, section 2).
In the base top's whole run with that step (commit eb471d0), the
sign-off's mutant check drew the same mutant, number 102, and test=evict
caught it: control 19 of 20. The pin revision, the two-bank top and the
1.3 GHz top were not judged again with the step, so their records keep it
as a survivor.
