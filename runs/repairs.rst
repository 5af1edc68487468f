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

The two-bank top's first layouts failed the port skew at SS: the
fabric-event registers on the north edge above slices 0 to 2 came 45 to 51
ps after the port registers' mean (at most 41.7 ps). Buffers on leaves that
the trial route put 20 to 36 ps ahead of the mean had made it worse, and
without them the routed registers still spread over 73 ps. That top now
buffers a leaf only when it is 40 ps ahead and bounds its tree to 20 ps of
skew, which gave a spread of 28.6 ps.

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
     - −7.9 ps
     - +12.3 ps
     - 21.7 ps

The 1.3 GHz top's first layout on the final slice stopped in its route
stage on a global-routing overflow after repair (one M2 edge of 15 tracks
under the slices' south edges); that top now keeps all of M2. ``make
check-eco`` on the pin revision: clock tree and registers unchanged, 384 of
33,307 logic instances disturbed (999 allowed), all of them moved, 249 of
them fill runs.

Whole runs
==========

Each level was judged by a whole sign-off run with ``--record`` on the
layouts above, the slice before its top, at four or five cores each with
up to four runs side by side on one machine of 15 cores and 47 GB. Three
runs were lost on the way and started again: two slice runs and the pin
revision's run were ended by the machine's memory when four runs shared
it, and the 1.3 GHz slice's first run failed on its two stale pending
rows and then on the sdc check's zero budget. The base slice, the
two-bank slice and the base top were judged with the bench as it was before
the steps of section 2; the two-bank top and the 1.3 GHz slice had them.

.. list-table:: Whole runs of the repaired layouts
   :header-rows: 1

   * - Level
     - Commit
     - Verdict
     - Setup at SS, hold at FF
     - Power, IR drop
     - Mutants (all, control)
   * - rca_slice
     - 85c40dd
     - SIGNOFF PASS, 28 checks
     - +27.3 ps, +12.6 ps
     - 62.76 mW, 0.53%
     - 29 of 30, 20 of 20
   * - rca_slice_b2
     - 85c40dd
     - SIGNOFF PASS, 28 checks
     - +57.6 ps, +5.8 ps
     - 32.17 mW, 0.41%
     - 29 of 30, 20 of 20
   * - rca_top
     - 0401928
     - SIGNOFF PASS, 29 checks
     - +42.3 ps, +11.9 ps
     - 511.41 mW, 1.27%
     - 29 of 30, 18 of 20
   * - rca_top_b2
     - ba94975
     - SIGNOFF PASS, 29 checks
     - +8.0 ps, +12.0 ps
     - 266.24 mW, 1.18%
     - 29 of 30, 18 of 20
   * - rca_slice_1300
     - 3ddbd74
     - stopped after 20 checks had passed (section 7)
     - +11.4 ps, +9.0 ps
     - not judged
     - not judged
   * - rca_top_eco, rca_top_1300
     - 
     - not made (section 7)
     - 
     - 
     - 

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

Not done
========

The 1.3 GHz top is not closed. Its layout on the final slice misses setup
at SS in the flow (-7.9 ps) and in the sign-off's timing (-8.8 ps, run with
``--only slack,clocks,electrical`` and stopped before clocks reported), on
u_regs.closed_q into the 32-bit counter ev_closed_q (2 of 15,041 ends), and
29 pins are over the 320 ps slew limit, the worst 346 ps on the inputs of
the flow's slew buffers. The slice's 290 ps placement limit is the first
candidate for the top as well. No whole run of the 1.3 GHz top was made,
and its own checks (``make own-checks-1300 view-checks-1300``) were not run
on the final layouts.

The 1.3 GHz slice's whole run on its final layout was stopped after 20
checks had passed, lock, placement, grid, size, structure, design, equiv,
lvs, rtl, electrical, parasitics, corners, slack (+11.4 ps at SS, hold
+9.0 ps at FF), crossings, macros, exceptions, constrained, clocks, sdc and
coverage, so that the two tops' DRC could finish in the session. Its
bench, routing, gate-level runs, mutants, power, IR and DRC were not judged
on this layout.

The pin revision's whole run was ended by the machine's memory when four
runs shared it and was not made again in the time left; its own checks
pass. The function groups of the base slice, the two-bank slice and the
base top were not run again with the bench's repair steps; the landing
checks run lock, design, bench, coverage and mutants at every level with
them.
