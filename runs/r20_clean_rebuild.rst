Clean rebuild: both levels from an empty build folder on a new machine
=====================================================================

The machine that held r19's databases was replaced, and the build folder was empty. This run is ``make -k -j3 signoff SIGNOFF_ARGS=--record`` from the checkout of commit ``1fd14c0`` (r19's flow), with the ECO's trial swaps for hold endpoints of commit ``f286a65`` committed before the run reached that stage. It is the clean ``make signoff`` that the closure asks for. Nothing was copied into the build folder by hand.

What it has reached
-------------------

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - four-state reset check (``xcheck``), RTL and synthesized netlist
     - ``XCHECK PASS 3000 cycles, outputs and slice links known after reset``, both
   * - scan shift (``scan-sim``), stitched netlists
     - ``SCAN PASS 2 chains`` (slice), ``SCAN PASS 11 chains`` (top)
   * - slice, synthesis to GDS and views
     - 21,892 cells after synthesis, as r18
   * - slice sign-off (recorded)
     - ``SIGNOFF PASS srch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``; setup +22.7 ps, hold +7.4 ps; the 15 figures it wrote to ``runs/signoff.csv`` are r18's, unchanged
   * - top, detailed placement
     - setup +0.70 ps, hold -11.52 ps before the tree; 124 repeaters on 3,115 strip nets (as r19)
   * - top, clock tree
     - 6 registers moved to a leaf of their own region, 0 left; hold +8.55 ps after repair (as r19)
   * - top, global route
     - setup +6.32 ps, hold +9.91 ps, no overflow (as r19, to the picosecond)
   * - top, detailed route
     - running when this record was written: 16,000 and 2,099 markers after the first two passes and the third under way, pass for pass r19b's (which went on to 0 after nine passes); the first pass took 43 minutes and the second 64 at twelve threads

The placer, the tree stage, the global router and the detailed router repeat r19 exactly at the same thread counts, so the run confirms that the flow rebuilds r19's top from committed files alone.

Time
----

On this machine the detailed route's first two passes took 107 minutes at twelve threads, where r19b's whole route, all nine passes, took about an hour on the machine before it. A session that starts on a new machine therefore cannot take the top from synthesis through its sign-off: the synthesis and the slice took 50 minutes, the top to global route 95, and the top's route more than 2 hours. The ECO's trial swaps for hold have not run yet.
