=============================================
Run record: gate-level runs from a random start
=============================================

The sign-off command runs every bench case on the synthesized and the final
netlist of a level, with the other level as RTL, from three random start
states and from all ones. In slice run 2 (commit 8397cbb) seed2 failed on
the slice's netlists, and in top run 1 (commit 224339f) seeds 1 and 2 failed
on the top's synthesized netlist. Every failure came at the first clock edge,
on an RTL assertion of the level that was simulated as RTL::

  rca_tb: test close_load, seed 1, clk 0.8333 ns
  [0] %Error: rca_head_queue.sv:92: Assertion failed in rca_tb.dut.u_east_queue: 'assert' failed.

Diagnosis
=========

The failing run was repeated from its command file, and the simulator's
generated model was read for the order of the first time step. The
simulator randomizes every variable, runs the static initializers, records
the value of each edge-sensitive signal, then runs the initial blocks and
only then computes the combinational nets for the first time.

The bench set rst_n and scan_mode to 0 in its initial block. For rst_n, a
variable with an initializer of 1, this is a falling edge. The synchronizer's
output ``rst_sync_n = stage2 | scan_mode`` and the slices' reset inputs
``slice_rst_n = slice_copy_n | scan_mode`` are nets, and their recorded
value is the random one. Where that value was 0 and the synchronizer's
second stage started at 0, the net was first computed as 0 and never fell.
The registered reset copies behind it (top_rst_n, slice_copy_n), which clear
on its falling edge, kept a random 1 until the first clock edge cleared them
synchronously. At that edge the assertions sampled the copies before the
edge, so ``disable iff (rst_n !== 1'b1)`` did not hold them off, and they
judged random register contents.

A probe in a copy of the old bench (RTL at both levels, the same random
start) printed the reset chain after the first time step and just before the
first clock edge. Seed 2 starts with the second stage at 0, and top_rst_n
keeps its random value into the edge, where the east head queue's count
starts at 12 of its 8 entries; seeds 1 and 3 start with the stage at 1 and
pass::

  seed 1  probe t0: rst_n=0 scan_mode=0 stage2=1 rst_sync_n=1 top_rst_n=1010
          probe edge1 (preponed): top_rst_n=0000 rst_sync_n=0 east_queue.rst_n=0 count_q=3
  seed 2  probe t0: rst_n=0 scan_mode=0 stage2=0 rst_sync_n=0 top_rst_n=1011
          probe edge1 (preponed): top_rst_n=1011 rst_sync_n=0 east_queue.rst_n=1 count_q=12
          [0] %Error: rca_head_queue.sv:92: Assertion failed in rca_tb.dut.u_east_queue

The failure followed the RTL side only because the netlists' reset flops are
cell models whose clear acts on the level, while an RTL ``always_ff`` with
``negedge`` in its list acts on the edge. The two reset-chain changes of
commits ff8e736 and 224339f had not touched this start-up order.

Fix
===

The bench now keeps rst_n, ahb_hresetn and scan_mode at 1 through the first
time step and drops all three 1 ps later (commit 36bb75f). The first clock
edge comes at half a period (417 ps) and the first hclk edge at least 100 ps
in, so every reset flop is cleared asynchronously before any clock edge. No
assertion is disabled, no seed is left out, and the reset tests keep their
lengths and timing, since the number of clock edges inside each reset is
unchanged.

Before and after
================

.. list-table:: Gate-level runs from random starts
   :header-rows: 1

   * - Run
     - Slice netlists
     - Top netlists
   * - Slice run 2 and top run 1, before the fix
     - FAIL, seed2 (36 of 48 runs passed)
     - FAIL, synthesized netlist seeds 1 and 2
   * - Repeat of the failing slice runs, close_load, workload and errors
       from seeds 1 to 3 on the slice's final netlist
     - all nine pass
     - not run
