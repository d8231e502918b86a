First synthesis and the lane count
==================================

The slice was synthesised at 16 lanes with the project's flow (Yosys, ASAP7 LVT and SLVT, flops mapped to cells with a scan twin, clock gates inserted), and again at 8 lanes, to set ``LANES`` nearest the statement of work's 25,000 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - 16 lanes
     - 8 lanes
   * - transform
     - 9,024
     - 6,580
   * - energy and best of 64
     - 7,539
     - 4,042
   * - Walsh bank control
     - 5,127
     - 2,939
   * - despreader
     - 4,189
     - 2,247
   * - code generator
     - 2,125
     - 2,123
   * - profile and peak scan
     - 1,922
     - 1,963
   * - job control
     - 829
     - 829
   * - slice total
     - 31,010
     - 20,978

At 16 lanes the slice is 6,010 cells over the estimate, at 8 lanes 4,022 under, so ``LANES`` was set to 8. About 4,760 of the 16-lane cells are inverters behind the QN outputs of the scan-twin flops, which the scan flops need anyway. The hypothesis interval doubles to 32 cycles, and the throughput goal scales it back to 16 lanes. Registering the job port later added 220 cells (21,198).

The top synthesised to 41,604 cells against its estimate of 17,000. The registers with fifteen 32-bit counters (5,596), the block table with its two 72-bit read multiplexers (4,049), the merge with its four peak queues and sixteen candidates (6,808) and the tracker with four despreader sets of about 1,890 cells each (13,260 in all) account for the difference. Eight sets would have cost another 7,600 cells, so the tracker uses four and replays each block twice as often. The planned sizes were corrected in the plan. Neither level was padded or cut.

Not checked here: timing, which the placement runs judge.
