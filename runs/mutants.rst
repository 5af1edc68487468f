=========================
Run record: mutant checks
=========================

The sign-off command's mutant check was run on the bench of commit d54afd2
and again after the tests of commit 25519d4 (runs in build/try/slice_mut and
build/mut2). It draws 30 mutants over all modules and 20 more in control
logic at each level.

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

The tests added for the slice check the in-flight counter's near-full
boundary on port 0 (ready high with 1,020 writes of one counter in flight,
low by 1,023), close and then revoke every region number with a write of the
closing epoch on every port at the drain step and a late one after the walk
began, and hold closing-epoch writes in the port register and its skid entry
across the walk command.

These survivors have no test yet and stay listed as weaknesses of the bench:

- rca_slice_bank.sv:197, the walker's forced slot in four (a walk under a
  saturating load on one bank).
- rca_slice_merge.sv:166, which merge-buffer entries belong to the walk.
- rca_slice_bank.sv:540 and 541, the walker's pending compare on region and
  parity.
- rca_slice_wbq.sv:76, the writeback queue's region reset value (caught at
  the top, not at the slice).
- rca_ahb_slave.sv:133, ack_ok in the slave's ready register, not yet
  examined for a difference at the ports.
- rca_slice_check.sv:79, one bit of the region size in the range check.
- rca_slice_bank.sv:260, init_active in the mask SRAM's enable.
- rca_slice_front.sv:68, head_valid in the port register's load.
