=========================================
Run record: repairs of release 1.2's RTL
=========================================

.. sectnum::

Four defects of the RTL that every level shares and one of the top's
constraint reasons were repaired together, so that every level was laid
out and signed off once more: rca_slice, rca_top and its pin revision
rca_top_eco, rca_slice_b2 and rca_top_b2, rca_slice_1300 and rca_top_1300.
The repairs build on the RTL and flow of release 1.3's power and area
recovery (runs/power-recovery.rst), which has had no release run. This
record gives each defect with its cause and repair, the tests that show it,
the changes that followed from the repairs, the new layouts and their whole
runs, and what was left unchecked.

Defects and repairs
===================

.. list-table:: Defects, causes and repairs
   :header-rows: 1

   * - Defect
     - Cause
     - Repair
   * - A slice's end marker could leave before an early eviction of the
       walked epoch, so CLOSED did not wait for that WRITEBACK's
       acknowledgement, and in busy traffic a WRITEBACK came after its
       CLOSED
     - The queue's marker waited only for walk records in the banks'
       queues, and a bank's walk counted as done while an eviction of the
       walked region and parity waited in its eviction register
     - rca_slice_wbq.sv: a queued entry (head or second) of the walk's
       region and parity holds the marker. rca_slice_bank.sv: such a
       record in the eviction register holds the bank's walk open
   * - A notification of the open epoch accepted during the closing
       epoch's walk was marked late, and refused with ERR_LATE if it still
       waited when its own epoch closed
     - The late mark was taken from one bit a region that the walk sets
       whatever its parity
     - rca_slice_shadow.sv keeps the parity of the walk that has begun in
       each region entry, and the port register and skid entry of
       rca_slice_front.sv take the mark only when it equals their epoch's
       bit 0
   * - The drain procedure's clear of IRQ_STATUS.drain_request also cleared
       the request of the next queued close, so a control that waits for
       the interrupt never wrote its DRAIN and every later close hung
     - drain_request was a plain write-one-to-clear bit set by a one-cycle
       pulse
     - rca_regs.sv: a clear of bit 1 has no effect while STATUS.drain_wait
       is high
   * - The top's reset copies and each slice's registered copy cleared
       asynchronously with the synchronizer, so the synchronous resets of
       the ready and valid outputs could switch inside a clk edge's window
     - Commit ff8e736 made them clear asynchronously for a random-start
       failure, which runs/gatesim-start.rst later traced to the
       testbench's start-up order
     - rca_reset_tree.sv and the slices' level files: plain flops on clk
   * - Two crossing reasons said that the request's data is held from
       before the request rises and that the read data is set before the
       acknowledge
     - The AHB slave loads the data at the edge at which the request rises,
       and the crossing sets ok, read data and acknowledge at one clk edge
     - Reasons in every top's sign-off configuration, the SDC comments of
       both grades and the RTL comment give the true reason: each side
       samples the data only after its two-flop synchronizer has passed
       the qualifier, and the one-period maximum delay bounds the wires

Tests
=====

The sign-off's design check allows twelve bench runs, and the bench has
twelve, so each new test is a step inside an existing run. Each step was
run on the RTL before its repair and failed with the message below, and
passes on the repaired RTL. The twelve runs pass at rca_top, rca_slice_b2
and rca_top_1300. The steps add 9,762 clk cycles, about 1 to 1.5 s of the
runs' time.

.. list-table:: Steps added to the bench
   :header-rows: 1

   * - Run and step
     - What it checks
     - Message before the repair
   * - test=evict, marker_evict_queue
     - An early eviction of the closing epoch waits in bank 0's writeback
       queue when the walk ends, and the host acknowledges up to the tag
       before its WRITEBACK. CLOSED must wait for that WRITEBACK's ACK.
     - CLOSED region 5 epoch 98 before tag 1176 was acknowledged (1175)
   * - test=evict, marker_evict_register
     - The same with the record in bank 0's eviction register, behind
       bank 0's full queue
     - CLOSED region 5 epoch 99 before tag 1196 was acknowledged (1195),
       with only the queue's half of the repair
   * - test=evict, late_mark_open
     - A notification of the open epoch waits in port 1's skid entry
       through the closing epoch's walk and through its own close, while
       the egress is stepped one pair at a time. It must be written back
       before its CLOSED, with no error logged.
     - CLOSED region 5 epoch 101 tag 1285 before a WRITEBACK of line
       003a4e8529, with the marker repaired
   * - test=r1_cpl_overtake, drain_clear
     - Two CLOSEs queued. After the DRAIN write of the first, the control
       clears drain_request only once the second close waits for its DRAIN
       write. IRQ_STATUS must read 0x3 with ahb_irq high, and the second
       close must complete after its DRAIN write.
     - register 014 reads 00000001, expected 00000003
   * - test=reset_clk, reset_phase
     - rst_n alone falls 30% into a clk cycle with the agent idle, and 70%
       into one with a WRITEBACK held. No ready or valid output may change
       at the next clk edge, and the agent must restart.
     - fab_ntf_ready ff to 00, fab_cpl_ready ff to 00, hl_dlg_ready 1 to 0
       at the next edge

The reference model changes only for the repaired rule: a write of
IRQ_STATUS bit 1 has no effect while the close under way waits for its
DRAIN write.

The sign-off bench may not name the agent's hierarchy, so reset_phase
watches the ports alone. A reset copy whose change reaches no output at the
next edge is not seen, and metastability cannot be simulated. In the marker
steps, records that wait in two banks of one slice leave by round robin,
not in the order that the model predicts, so the model's exact eviction
order is not checked in those two steps; the line accounting, the
acknowledgement check and the watched line are.

One more step answers a mutant that survived the whole runs of both tops
(section 5): test=evict, late_mark_ended. Region 11 is revoked, which walks
its epoch (B6), and delegated again at B8, an epoch of the same parity,
before any other region is walked. With the egress held, each of the eight
ports takes blocks of region 11 until two notifications of B8 wait in its
port register and skid entry, and then B8 is closed. Those notifications
are not late, so each line must be in a WRITEBACK of B8 before its CLOSED,
and ERR_COUNT must read 0. The model predicts no eviction order during the
step, so that a lost line shows as a line unreported at CLOSED. With the
mutant applied by hand to a copy of the RTL (begin_walk of entry 11 with
walk_start inverted, in slice 2 at the top and in the slice at the slice
level), the step fails at rca_top ("CLOSED region 11 epoch 184 tag 1466
before a WRITEBACK of line 00c75ed157"), at rca_top_b2 and at the slice
level ("CLOSED region 11 epoch 184 with 2 lines unreported"). It adds 2,751
cycles to test=evict. It exercises region entry 11 alone, so the same
mutant in another entry would still survive. The step follows a revoke,
not a close: a notification held in a slice through a whole close could
not be reached by ports alone, because the walk's marker leaves only behind
the slice's own queued records, and those pop the bank that holds the
notification.

Changes that followed
=====================

With the reset copies plain flops, the first clk edges of a run see the
start state. The RTL's assertions then fired at the first edge: in the
four-state check from the unknown and both random starts (552, 18 and 28
failures, all at 417 ps), and in the sign-off's netlist runs of the slice
from every random and all-ones start, on the top's RTL assertions
(rca_half_merge.sv:184, rca_head_queue.sv:125). Both benches now turn the
assertions off at time zero and on once the first reset has been held for
its minimum length.

The 1.3 GHz slice had missed setup at SS by 1.7 ps from slice_id into the
check's error registers at the spine's 461.5 ps budget, and a clock buffer
that delayed those registers broke the port skew limit. The top ties
slice_id to each copy's number, so the pins take a budget of their own, a
tenth of the period (76.9 ps), and the clock buffer is gone. The sign-off's
sdc check refuses a zero input delay, which the first attempt used.

The two-bank top's first layout failed the sign-off's port skew at SS:
fabric-event registers on the north edge came 51.2 ps after the port
registers' mean (at most 41.7 ps). Buffers on leaves that the trial route
put 20 to 36 ps ahead of the mean had made it worse, and without them the
routed registers of the second layout still spread over 73 ps in the
flow's report (that layout's clocks check was stopped before it reported).
That top now buffers a leaf only when it is 40 ps ahead and bounds its tree
to 20 ps of skew, which gave a spread of 28.6 ps and a port skew of
27.0 ps in its whole run.

The 1.3 GHz top's layout on the final slice missed setup at SS by 8.8 ps
in the sign-off's timing, from u_regs.closed_q into the 32-bit count
ev_closed_q. The placer had put closed_q by the egress, 400 um east of the
clock gate and the count that it feeds, and repair strung six large
inverters along the wire into the count's carry chain. The base places it
beside them. That top's settings now add closed_q to the region at the AHB
end. The same layout had 29 pins over the 320 ps slew limit at SS (334 to
346 ps), the inputs of buffers behind one buffer of the scan_en tree that
repair after the tree had sized down from BUFx5 to BUFx2, within the limit
in the flow's own estimate. The speed grade's load hook now holds that top
to 290 ps of slew in every stage's repair, as the slice is held in
placement. The slice's inputs changed with the hook, and it was rebuilt to
the same final DEF and views.

Layouts
=======

Every level was laid out from synthesis with the default thread counts
(four, and eight for detailed routing), the slices first, and the pin
revision by its ECO stage on the new base top. The figures below are the
flow's own final reports at SS (setup, the spread of the registers' clock
arrival) and FF (hold). Global routing had no overflow and detailed
routing no violation at any level.

.. list-table:: Final layouts, flow reports
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Clock arrival spread at SS
   * - rca_slice
     - +32.0 ps
     - +12.9 ps
     - 35.7 ps
   * - rca_top
     - +31.1 ps
     - +12.0 ps
     - 29.0 ps
   * - rca_top_eco
     - +30.8 ps
     - +12.0 ps
     - 28.2 ps
   * - rca_slice_b2
     - +56.0 ps
     - +10.2 ps
     - 32.3 ps
   * - rca_top_b2
     - +12.9 ps
     - +12.0 ps
     - 28.6 ps
   * - rca_slice_1300
     - +4.3 ps
     - +10.1 ps
     - 42.2 ps
   * - rca_top_1300
     - +0.6 ps
     - +12.6 ps
     - 27.5 ps

The 1.3 GHz top took three layouts on the final slice. The first stopped in
its route stage on a global-routing overflow after repair (one M2 edge of
15 tracks under the slices' south edges), and that top now keeps all of
M2. The second missed setup at SS (−7.9 ps in the flow) and the slew limit
(section 3). The third, on commit 9149466, is the one above; its worst
setup paths at SS are the fabric port registers into the slices' inputs
and a slice's fab_cpl_ready, the speed grade's known paths. ``make
check-eco`` on the pin revision: clock tree and registers unchanged, 384 of
33,307 logic instances disturbed (999 allowed), all of them moved, 249 of
them fill runs.

Whole runs
==========

Each level was judged by a whole sign-off run with ``--record`` on the
layouts above, the slice before its top, at three or four cores each with
up to four runs side by side on one machine of 15 cores and 47 GB. The
first runs of the base slice, the two-bank slice and the base top (commits
85c40dd and 0401928) passed with the bench as it was before the steps of
section 2; those three levels were then judged again with them. Runs
lost on the way: two slice runs and the pin revision's first run were ended
by the machine's memory when four runs shared it, the 1.3 GHz slice's first
run failed on its two stale pending rows and then on the sdc check's zero
budget, and its second was stopped after 20 checks to leave the machine to
the tops' DRC. The table gives the last run of each level. The bench column
says which steps of section 2 the run had: the five repair steps, and
late_mark_ended as well.

.. list-table:: Whole runs of the repaired layouts
   :header-rows: 1

   * - Level
     - Commit
     - Bench
     - Verdict
     - Setup at SS, hold at FF
     - Power, IR drop
     - Mutants (all, control)
   * - rca_slice
     - 9149466
     - repair steps
     - SIGNOFF PASS, 28 checks
     - +27.3 ps, +12.6 ps
     - 62.76 mW, 0.53%
     - 29 of 30, 20 of 20
   * - rca_top
     - eb471d0
     - with late_mark_ended
     - SIGNOFF PASS, 29 checks
     - +42.3 ps, +11.9 ps
     - 511.41 mW, 1.27%
     - 29 of 30, 19 of 20
   * - rca_top_eco
     - ddb2b60
     - repair steps
     - SIGNOFF PASS, 30 checks
     - +27.8 ps, +11.9 ps
     - 511.39 mW, 1.27%
     - 29 of 30, 18 of 20
   * - rca_slice_b2
     - eb471d0
     - with late_mark_ended
     - SIGNOFF PASS, 28 checks
     - +57.6 ps, +5.8 ps
     - 32.17 mW, 0.41%
     - 29 of 30, 20 of 20
   * - rca_top_b2
     - ba94975
     - repair steps
     - SIGNOFF PASS, 29 checks
     - +8.0 ps, +12.0 ps
     - 266.24 mW, 1.18%
     - 29 of 30, 18 of 20
   * - rca_slice_1300
     - 9149466
     - repair steps
     - SIGNOFF PASS, 28 checks
     - +11.4 ps, +9.0 ps
     - 68.15 mW, 0.50%
     - 29 of 30, 20 of 20
   * - rca_top_1300
     - 9149466
     - repair steps
     - SIGNOFF PASS, 29 checks
     - +19.7 ps, +12.4 ps
     - 555.41 mW, 1.38%
     - 29 of 30, 17 of 20

The pin revision's frozen check found no change to its tree or registers,
with 135 cells disturbed (0.41%). Its DRC took 10,258 s. The 1.3 GHz
slice was rebuilt from 9149466 to the same final DEF as the layout of
3ddbd74. The 1.3 GHz top's whole run took 10,839 s for DRC and draws
555.41 mW, against 600.9 mW in release 1.2.

Project checks
==============

On the new layouts of the base and its pin revision, ``make own-checks
eco-checks view-checks`` passed: the four-state reset check, scan shift
through all chains of both levels, flat timing at SS and FF in both modes
of the base and of the pin revision at its budgets (base: setup +37.5 ps
at SS, hold +12.0 ps at FF, 613.0 ps of insertion and 63.4 ps of skew at
SS; revision: fabric inputs +29.6 ps at 442 ps, egress +71.9 ps at 433 ps,
hold +3.8 ps at FF on an egress output), equivalence of the slice's, the top's
and the revision's final netlists with the RTL, the floorplan checks of the
base and the revision, ``check-eco``, and the top's abstract and three
timing models of both revisions. ``make own-checks-b2 view-checks-b2``
passed on the two-bank layouts, with flat timing at SS of +12.9 ps setup,
+30.9 ps hold, 533.4 ps of insertion and 54.6 ps of skew, and +10.5 ps
hold at FF. The four-state check passed at every bank count and grade, and
the clock-gate and ungated-register checks passed on the final netlists of
the base, its revision and the two-bank levels.

On the 1.3 GHz grade's final layouts (the top's third), ``make
own-checks-1300 view-checks-1300`` passed: the four-state check from the
unknown and both random starts, scan shift through the slice's 8 and the
top's 71 chains, flat timing at SS and FF in both modes (setup +13.5 ps at
SS, hold +10.1 ps at FF, 622.3 ps of insertion and 61.2 ps of skew at SS;
fabric inputs +80.9 ps, fabric ready +45.7 ps and egress +119.4 ps at the
interface budgets; fabric inputs +19.4 ps at 407.7 ps and egress +42.5 ps
at 400.0 ps at the layout budgets), equivalence of both
final netlists with the RTL, the floorplan checks, both levels' pins
against the base's lists, the top's abstract and its three timing models
(every arc within 3 ps). ``make check-cases-1300`` failed every bad input,
as it must. The fabric ready outputs, held to 346.2 ps in both budget sets,
would be 15.8 ps short at 407.7 ps (2.7 ps in release 1.2), a figure that
flat timing reports and does not judge; a revision of this grade that
raised them would have that to recover.

Not done
========

Only the base top's and the two-bank slice's whole runs had the bench's
last step, late_mark_ended. The pin revision, the two-bank top and the
1.3 GHz levels were judged with the five repair steps alone. With the new
step, ``signoff run --only design,bench`` passed at rca_top, rca_slice,
rca_top_b2, rca_slice_b2 (16 or 15 runs each), rca_slice_1300,
rca_top_1300 and rca_top_eco. The mutant checks of the levels whose whole
run had the repair steps alone were not made again with it, so survivor 102
(99 at the two-bank top) stands in the records of the pin revision, the
two-bank top and the 1.3 GHz top.

The step exercises region entry 11 alone. The model's message for a
changed eviction order prints its text as a number (two format strings
joined in one argument), which makes that failure hard to read wherever it
fires; the step turns the model's eviction order off rather than change
the model. All twelve runs of the top's bench took 39.9 s of processor
time on the loaded machine, against the sign-off's advice of 40 s.

Release 1.3's own goals (its power and area targets and its release runs)
are outside this record; runs/power-recovery.rst gives their state.
