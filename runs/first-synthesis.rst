=====================================
Run record: first synthesis and BANKS
=====================================

Both levels were synthesized at full size at the SS corner with LVT and SLVT
cells, registers kept and the SRAMs as macros (runs first-synthesis-slice and
first-synthesis-top in the run table).

.. list-table:: Synthesized size
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2)
     - Planned
   * - rca_slice, BANKS = 4
     - 27,436
     - 6,628
     - 15,144
     - 35,000
   * - rca_slice, BANKS = 2 (area only, no constraints)
     - 18,283
     -
     -
     - 35,000
   * - rca_top, own logic
     - 26,178
     - 6,867
     - 3,952
     - 25,000

The specification sets BANKS to the value whose slice comes nearer 35,000
cells. Four banks give 27,436 and two give 18,283, so BANKS stays 4 and the
agent tracks 64 MB. The slice estimate of 35,000 was high by about a fifth.
Nothing was added to reach it. After the scan swap, taps and repair the
placed slice holds 32,502 instances and the placed top 34,505, about 294,500
for the agent.

The BANKS = 2 count comes from an unconstrained synthesis of the slice alone
and is an area figure only.
