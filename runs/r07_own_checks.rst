Scan chains and the project's own checks
========================================

The chains were stitched after placement by ``flow/scan_stitch.tcl``, by clock domain, cut along the strip into equal chains and ordered nearest-neighbour from the ``scan_in`` pin. A change of clock branch costs as much as 20 um of wire, which gave the slice 33 lockup latches instead of 1,117 for about 20% more scan wire. The reset synchroniser's two asynchronous flops are left out, and every synchroniser's first stage sits directly ahead of its second.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains (flops)
     - Lockup latches
   * - slice
     - 2,192 and 2,191
     - 22 and 12
   * - top, ``clk``
     - 3,943 and 3,943
     - 72 and 100
   * - top, ``hclk``
     - 89
     - 2

.. list-table::
   :header-rows: 1

   * - Check (make target)
     - Result
     - Seen to fail on
   * - ``scan-sim``, slice
     - PASS, both chains, 1.5 min in Icarus
     - a chain broken by hand: "marker after 2191 flops, 2192 expected"
   * - ``scan-sim``, top with four slice copies
     - PASS, all eleven chains, 30 min
     - one chain broken in ``u_slice2`` only: chain 7 fails, the other ten pass
   * - ``xcheck``, RTL and synthesized netlists
     - PASS
     - a copy of ``srch_pwr`` without the ``pm_sleep_ack`` reset
   * - ``vt-share``
     - slice 13.6% (final), top 14.5% (after stitching)
     - an all-SLVT netlist, 99.9%
   * - ``bumps``
     - 5 VDD, 10 VDDS, 15 VSS on the 50 um array
     - one VDD bump moved to VDDS
   * - ``clock-tree``, slice final
     - insertion 255 to 349 ps; skew 93.7 ps, FAIL against 88.9 ps
     - 
   * - ``power-cycle``, synthesized netlists
     - FAIL
     - 
   * - ``flat-timing``
     - not run, no routed top
     - 

The power-cycle simulation failed with no unknown injected at all, while the RTL passed, so the first causes lie in the design's reset coverage, not in the bench. Three registers of each tracker set (``fraction``, ``delay_phase``, ``finger_antenna``) had no reset, and in sets that never received a finger they drove ``hold_valid`` and ``square_valid`` unknown, and ``rpt_valid`` by 1,988 ns. They are now reset. With that patched in a local synthesis, slice 1 (the job with a skip of two chips) still held unknown job and mask registers at 2,121 ns after taking a known job word, and the unknown reached ``pk_valid`` at 2,865 ns. That cause is not found yet.
