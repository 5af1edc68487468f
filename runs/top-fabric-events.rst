===========================================
Run record: fabric event count at the top
===========================================

Cause
=====

The first placement of the top (run first-place-top) missed by 212 ps, with
a total of -1,420 ps over eight endpoints. Every failing path ran from a
fabric notification port on the north edge to the EV_NTF event register in
the spine, a slice height away, in one cycle::

  442.0  442.0 v input external delay
  474.1  975.5 v rebuffer25563/Y (BUFx6f_ASAP7_75t_SL)
   31.0 1006.5 v u_fabric_events._16_/Y (AND3x1_ASAP7_75t_SL)
                -222.8   slack (VIOLATED)

The wire crosses a 10 um channel between slices that has no rows, so the
placer can put no repeater on it.

Fix
===

The accepted-notification bit of each port is registered in a new unit
(rca_fabric_events) fenced into the lower half of the 10 um strip above the
slices, and the spine's event register samples that copy a cycle later. The
event register has no reset, because the nearest reset copy is in the spine
and the slices hold their ready low in reset, so the bit reads zero after
the first edge of any reset. Two attempts came before it. Unfenced, the new
register was placed in the spine and the miss stayed at 222.8 ps. Fenced but
with a reset, it missed by 184.7 ps on the reset copy's wire instead. A fence
over the whole strip left the repair buffers no free rows, and detailed
placement failed, so the fence takes the strip's lower half.

Result
======

.. list-table:: Top placement at SS, ideal clocks
   :header-rows: 1

   * - Run
     - Worst slack (ps)
     - TNS (ps)
   * - first-place-top
     - -212.4
     - -1,420.2
   * - unfenced event register
     - -222.8
     - -1,476.3
   * - fenced, with reset
     - -184.7
     - -764.6
   * - top-fabric-events
     - -23.5
     - -87.5

The remaining misses are scan links that the stitching drew from the spine
to the fabric strip and back (u_regs.ntf_q to u_fabric_events), timed in
functional mode through the scan input. Clock trees, routing and hold were
not run in this record.
