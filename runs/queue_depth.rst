Write-queue depth at the first synthesis
========================================

The full RTL at commit b2cf795 was synthesized at the slow corner three times, with ``WQ_DEPTH`` set to 4, 5 and 6 in a copy of the RTL (``make synth`` with the copy's files, one build folder each). The flow's synthesis keeps every register.

.. list-table::
   :header-rows: 1

   * - ``WQ_DEPTH``
     - Cells
     - Registers
     - Area (um2, macros included)
     - Estimated slack at 12.207 ns
   * - 4
     - 18,552
     - 6,808
     - 3,086,973
     - 0.16 ns
   * - 5
     - 19,926
     - 7,128
     - 3,099,833
     - 0.02 ns
   * - 6
     - 21,037
     - 7,448
     - 3,112,944
     - 0.04 ns

Each entry adds 320 registers (eight banks of a 9-bit address and a 30-bit word, plus occupancy) and about 1,200 cells. The plan sets the depth within 4 to 6 nearest the planned 33,000 cells, so ``WQ_DEPTH`` is 6. No depth of the range comes near 33,000, because the first count of the plan (30,000 cells before scan, tree and repair) was high.

The reference model's sweep (``make sweep``, model/sweep_summary.txt) gives the figure 1000 for every N and M at depths 4, 5 and 6 in both steppings with ``TEST.QUEUE_HOLD`` low, above the accepted floor of 600. With the hold set at depth 4 the worst figures are 785 (stepping A) and 727 (stepping B). The hold was not swept at depth 6.
