==================================
Run record: the speed grade 1300
==================================

.. sectnum::

The speed grade rca_slice_1300 / rca_top_1300 is the base's function at
BANKS = 4 closed at 769.2 ps at SS (0.63 V, 100 C). This record gives its
first synthesis, each placed and routed layout with its worst paths, the
changes made between layouts with their reasons, and the closure. The
layouts were made with ``make slice-1300-views top-1300-gds`` at eight
threads (detailed routing at its pinned eight), on one machine of 15 cores
and 47 GB. Slacks in sections 2 and 3 are the flow's own, at SS, from the
layout stage's reports; the top's flow times the fabric port at 407.7 ps
and the egress at 400.0 ps (the layout budgets), the slice's at its own
budgets. Sign-off figures are in section 6.

First synthesis
===============

The clock was 769.2 ps from the first run. Both levels were synthesized
from the base's RTL under the speed grade's level names, with the speed
grade's constraints, at SS with LVT and SLVT cells.

.. list-table:: First synthesis at 769.2 ps (commit 808eb62)
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Standard-cell area
     - Worst slack before repair
     - The base's cells
   * - rca_slice_1300
     - 27,118
     - 6,634
     - 4,618 um² (flops counted as their scan twins)
     - −52.8 ps (ideal clock, wires by fan-out)
     - 27,267
   * - rca_top_1300, own logic
     - 26,227
     - 6,877
     - 4,454 um²
     - −28.7 ps
     - 26,318

The speed grade's synthesis came out no larger than the base's: its
standard cells need a core 379.35 um high at 62%, the base's height, so the
slice keeps the base's outline (Seward-RCA Specification, section 14.4).

Layouts
=======

Layout 1: the base's flow at 769.2 ps
-------------------------------------

The files of commit 808eb62 without its two layout changes of layout 2
(the pin lists and the scan outputs' slew limit), made before that commit:
the base's floorplans and settings, the speed grade's constraints, and
pins placed by the pin placer as in the base.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed (ideal clock)
     - After the tree
     - Routed
     - Worst routed path
   * - rca_slice_1300
     - +2.9 ps
     - −18.7 ps
     - −5.0 ps (2 ends)
     - slice_id[0] to u_check.err_region[1]
   * - rca_top_1300
     - +24.2 ps
     - −4.2 ps
     - −76.3 ps (5 ends)
     - u_slice_6/scan_out[4] to scan_out[52]

Placed setup was within 5% of the period (38 ps) at both levels with no
overflow, so both went on to the tree and routing. Two causes were read
from the routed paths:

* The top's five misses were its scan outputs in functional mode, timed at
  the nominal 76.9 ps. The slice's chain 4 ends at a flop in the front-end
  strip (u_shadow.g_region[17].entry_base[11]) and its QN ran through one
  BUFx3 and an unbuffered wire of 350 um to the south edge: 360 ps of slew
  at the pin, and the slice's abstract carried 37 fF on the pin (the base's
  14.5 fF). The top's timing model of the slice then gave 527 ps from clk
  to scan_out[4] before the top's 20 buffers around the keep-out to
  scan_out[52], west of it.
* The slice's two misses ran from slice_id on the south edge to the error
  registers of the check in the north strip. Its pins stood where the pin
  placer put them for the speed grade's netlist, and 237 of the slice's 271
  signal pins and 930 of the top's 1,109 differed from the base's.

Layout 2: the base's pins, scan outputs buffered
------------------------------------------------

Commit 808eb62: both levels take the base's signal pins from lists written
from the base's released final DEFs (scripts/base_pins.py), so that a chip
floorplan takes either grade, and the slice's repair holds each scan output
to 60 ps of slew. The slice's global routing then overflowed M2 by one track over
2.3 um in bank 2's logic at y = 217 um (118% of what detailed routing can
fill there), and the route stage stopped.

Layout 3: M2 kept back 15% in the slice
---------------------------------------

Commit 901a3ce: the slice's global routing keeps back 15% of M2 rather than
the base's 20% (the rest of the slice uses under a tenth of M2).

.. list-table::
   :header-rows: 1

   * - Level
     - Placed (ideal clock)
     - After the tree
     - Routed setup
     - Routed hold at FF
     - Router violations
   * - rca_slice_1300
     - −8.1 ps
     - −13.6 ps
     - +4.0 ps
     - +13.3 ps
     - 0
   * - rca_top_1300
     - +46.2 ps
     - +0.2 ps
     - +1.1 ps
     - +11.6 ps
     - 0

The slice's placed utilization is 63.2% (the floorplan check's figure, from
the placement DEF); its final design area is 16,695 um² of 26,555 um²
(65%). The top has 320,439 instances with fill; the slice 83,523.

Worst paths of the routed layouts
=================================

``make worst-paths-1300`` times each level alone, setup at SS and hold at
FF, at the base's budgets, as the final stage does. The five worst setup
ends of each level are below, with their causes.

.. list-table:: rca_slice_1300, setup at SS
   :header-rows: 1

   * - Slack
     - Path
     - Cause
   * - +4.0 ps
     - fab_ntf_addr[12] to u_front.head_addr[12]
     - The fabric address into the head register through its load mux,
       which the plan named: the port's 482.7 ps budget leaves 261.5 ps in
       the slice, and the pin's input buffer and wire down the north strip
       take most of it.
   * - +4.9 ps
     - fab_ntf_addr[18] to u_front.head_addr[18]
     - The same path on another bit.
   * - +10.3 ps
     - fab_ntf_addr[11] to u_front.head_addr[11]
     - The same path.
   * - +11.8 ps
     - fab_ntf_addr[20] to u_front.head_addr[20]
     - The same path.
   * - +13.7 ps
     - slice_id[0] to u_check.err_epoch[1]
     - The slice-number compare of the check, from the south edge to the
       error registers in the north strip, at the spine's 461.5 ps budget.
       The top ties slice_id to the copy's number, so the path is timed
       only at the slice.

The slice's read-modify-write loop (SRAM clock-to-output, merge and mask
update into the SRAMs' inputs) is not among the five.

.. list-table:: rca_top_1300, setup at SS
   :header-rows: 1

   * - Slack
     - Path
     - Cause
   * - +1.1 ps
     - u_slice_2/wb_valid to u_west_merge.fifo_entry_0[189]
     - A slice's writeback valid, delivered at the spine's 461.5 ps budget,
       into the half merge's write enable, which fans out to every bit of
       the FIFO entry through a buffer tree; five hold buffers (112 ps) at
       the entry's D pin guard its hold from the shift path.
   * - +5.2 ps
     - u_broadcast.trunk_word[45] to u_broadcast.branch_word[45]
     - The region-state broadcast's trunk register to a branch register
       across the spine.
   * - +7.2 ps
     - u_slice_5/wb_valid to u_east_merge.fifo_entry_1[161]
     - As the first, at the east half merge.
   * - +7.8 ps
     - u_slice_5/wb_valid to u_east_merge.fifo_entry_1[132]
     - The same path.
   * - +8.3 ps
     - u_slice_5/wb_valid to u_east_merge.fifo_entry_1[81]
     - The same path.

The top's 32-bit event and error counters (+24.2 ps placed in layout 1,
u_regs.ev_wb_q[31]), hl_wb_ready into the egress skid enables and the
merge arbiter into the sequence counter are not among the five. The worst
hold ends are scan shift paths (SI pins): +13.3 ps in the slice
(u_front.skid_addr[6] to u_wbq.g_queue[0].block[1][5]) and +11.6 ps at the
top (u_east_merge.fifo_entry_1[107] to fifo_entry_0[97]).

The paths that the plan named
-----------------------------

Each path that the plan named as close at 769.2 ps is listed below with its
worst slack in layout 3, timed as ``make worst-paths-1300`` times (each
level alone, SS, the base's budgets, the final stage's extraction).

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack
     - Worst ends
   * - The slice's read-modify-write loop (SRAM clock-to-output into the
       SRAMs' inputs)
     - +72.2 ps
     - g_bank[3] tag SRAM rd_out[82] to its mask SRAM's wd_in[103]
   * - The fabric address into the head register through its load mux
     - +4.0 ps
     - fab_ntf_addr[12] to u_front.head_addr[12]
   * - The top's 32-bit event and error counters
     - +22.1 ps
     - u_regs.ev_evict_q[0] to u_regs.ev_evict_q[31]
   * - hl_wb_ready into the egress skid enables
     - +41.2 ps
     - hl_wb_ready to u_egress.skid_pair_q[105]
   * - The region-state broadcast
     - +5.1 ps
     - u_broadcast.trunk_word[45] to branch_word[45]
   * - The merge arbiter into the sequence counter
     - +35.4 ps
     - u_sequence.next_q[0] to next_q[31]
   * - A slice's writeback into the half merges (not named by the plan)
     - +1.1 ps
     - u_slice_2/wb_valid to u_west_merge.fifo_entry_0[189]

RTL changes
===========

None. No placed or routed path at 769.2 ps called for one: every miss of
sections 2.1 to 2.3 had its cause in the layout (an unbuffered scan output,
pin places, one track of M2), and each was fixed there.

Closure by class
================

.. list-table::
   :header-rows: 1

   * - Class
     - Seen
     - Cause and fix
   * - Setup, scan outputs of the top in functional mode
     - −76.3 ps, 5 ends (layout 1)
     - The slice's unbuffered scan-out wires; the slice's repair holds its
       scan outputs to 60 ps of slew. +122.5 ps at sign-off in layout 3
       (u_slice_7/scan_out[3] to scan_out[59]).
   * - Setup, slice_id into the check's error registers
     - −5.0 ps, 2 ends (layout 1)
     - Pin places of the pin placer's own; the base's pins, which put
       slice_id where the base's layout has it. +13.7 ps in layout 3.
   * - Global-route overflow
     - 1 track on M2 in the slice (layout 2)
     - M2 kept back 15% rather than 20% in the slice. No overflow at
       either level in layout 3.
   * - Hold, DRC, electrical, IR, antennas, clocks
     - none at either level
     - Nothing to fix. Antennas: the kit has no antenna rules.

No violation was left after layout 3, so no ECO stage on the routed
databases was needed or written.

Sign-off and own checks
=======================

Whole sign-off runs with ``--record`` on the layouts of layout 3 (commit
901a3ce): ``signoff run signoff/rca_slice_1300.toml -j 8`` and then
``signoff run signoff/rca_top_1300.toml -j 12``, whose levels check read
the slice's run.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS
     - Hold at FF
     - Static drop
     - Time
   * - rca_slice_1300
     - SIGNOFF PASS, 28 checks
     - +6.6 ps (fab_ntf_addr[12] to u_front.head_addr[12])
     - +13.0 ps
     - 0.55% VDD, 0.57% VSS (at most 1%)
     - 1,024 s
   * - rca_top_1300
     - SIGNOFF PASS, 29 checks, levels on the slice's PASS
     - +18.2 ps (u_slice_5/wb_valid to u_east_merge.fifo_entry_1[161])
     - +11.5 ps
     - 1.48% VDD, 1.36% VSS (at most 2%)
     - 2,034 s

The slice draws 72.7 mW and the top 600.9 mW on the workload run at TT.
The DRC deck ran on a sample of windows, as in every release (55 of the
slice's 273). LVS traces metal and vias to the cells' pins, since the kit
has no LVS deck.

The speed grade's own checks on the same layouts, each with its bad case
failing as it must (``make own-checks-1300 view-checks-1300 handoff-1300``
and ``make check-cases-1300``):

* four-state reset check: PASS from an unknown start and two random starts;
* scan shift: PASS, 8 chains of the slice and 71 of the top;
* flat timing at the sign-off budgets, SS and FF in both modes: PASS, setup
  +3.6 ps, hold +11.6 ps at FF, fabric inputs +72.4 ps, fabric ready
  +58.8 ps, egress +104.4 ps, clk insertion 597 ps at SS and skew 64 ps;
* flat timing at the layout budgets: PASS, fabric inputs +10.9 ps at
  407.7 ps, egress +27.5 ps at 400.0 ps; the fabric ready outputs, held to
  346.2 ps as the base's revision holds them, would be 2.7 ps short at
  407.7 ps, which a revision of this grade that raised them would need to
  recover (a fabric ready output is a register in the slice's north strip
  through the top's fabric strip buffer);
* equivalence of both final netlists with the RTL: PASS;
* floorplan check: PASS (utilization 63.2%, channels 10.03 um, keep-out
  clear of cells, wires, pins and supply shapes, SLVT 10.6% and 16.6%);
* the base's pins: PASS, 271 and 1,109 signal pins as the base's;
* the top's abstract against its DEF and its three timing models against
  flat timing: PASS, every arc within 3 ps;
* hand-off: 27 files in build/handoff_1300.
