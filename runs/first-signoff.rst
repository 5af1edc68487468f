====================================================
Run record: first whole sign-off runs of both levels
====================================================

Three whole runs of the sign-off command were made on routed layouts: slice
run 1 (layout of commit 8b87ff0), slice run 2 (commit 8397cbb) and top run 1
(commit 224339f). The slice's RTL did not change between run 2 and top run 1.

Slice run 1
===========

Twenty-four checks passed. Three failed::

  fail port_buffers: 4 ports meet logic with no buffer or pad between:
       cl_region[2], cl_region[3], slice_id[0], wk_valid
  error run: with no mutant on, run test=errors of rca_tb does not pass on
       the RTL as Yosys reads it
  fail synth/test=workload: fails from seed2, seed3, ones: %Error:
       rca_head_queue.sv:92: Assertion failed in rca_tb.dut.u_east_queue

The flow now buffers every switching port. The gate-level runs failed at the
first clock edge from a random start, where the registered reset copies were
still set while the synchronizer was already clear. The copies at the top and
in each slice now clear together with the synchronizer (commit ff8e736). The
bench's errors run was made independent of the start state by its author.

Slice run 2 and top run 1
=========================

.. list-table:: Whole sign-off runs
   :header-rows: 1

   * - Check
     - Slice run 1
     - Slice run 2
     - Top run 1
   * - electrical
     - FAIL (4 port buffers)
     - PASS
     - PASS
   * - slack (setup, hold)
     - +32.9, +7.1 ps
     - +22.9, +12.4 ps
     - +13.8, +10.4 ps
   * - mutants
     - ERROR
     - FAIL, 23 of 30 (26 needed)
     - PASS
   * - gatesim
     - FAIL, every random start
     - FAIL, seed2 only
     - FAIL, synthesized netlist, seeds 1 and 2
   * - ir
     - PASS, 0.50%
     - PASS, 0.48%
     - PASS, 1.36%
   * - drc, lvs, routing
     - PASS
     - PASS
     - PASS

The remaining gate-level failure also fires at the first clock edge, on an RTL
assertion of the level that is simulated as RTL. The slices' reset inputs were
then tied to scan_mode as well (commit 079ca41), so that each slice's copy sees
a falling edge when scan_mode drops, and the bench drops rst_n and scan_mode
at time 0 (commit 224339f). A small model of the reset chain passed from eight
random starts after that change, but the whole agent still fails from one
start at each level, so the cause lies elsewhere and is not found. The top's
final netlist passes from every start.

Top run 1 also failed on three pending rows that no longer had a failure
under them and on two structure items, an output that is constant by design
(hl_wb_kind[1]) and 30 AHB input bits that no register reads. Both are now
listed under [[allow]] with their reasons, and the stale rows are gone.
