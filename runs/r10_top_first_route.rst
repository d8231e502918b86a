Top: global route without overflow, clock tree and first detailed route
=======================================================================

The first global route of the top overflowed by 133,958 over the inner slices (r06). The router blocks the highest layer of its range over a macro that obstructs every layer below it, which left M7, the only layer the top may use over a slice, with no track there. With M8 in the range and its capacity set to zero, M7 stays open over the slices and nothing is routed on M8. M7's straps now stand 16.2 um apart, twice their first spacing, since M7 carries every top wire that crosses a slice. On the placed top of this RTL:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              585282        220589           37.69%             0 /  0 /  0
   M7             1016499        243443           23.95%             0 /  0 /  0
   M8                   0             0            0.00%             0 /  0 /  0
   Total          3310490        826440           24.96%             0 /  0 /  0

After the clock tree and timing repair the route again had no overflow (M7 at 24.5%).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Area (um2, utilisation)
   * - detailed placement, ideal clocks
     - -55.24
     - 
     - -9.75
     - 
   * - clock tree, repaired
     - -52.21
     - -3,179
     - +9.90
     - 55,656 (85%)
   * - global route, repaired
     - -26.66
     - -1,462
     - +9.96
     - 55,723 (86%)

Two problems of the top show in these paths and are open.

The clock tree delays the whole register tree by a chain of ten delay buffers (about 250 ps) at its root, so that the top's registers meet the slices' own insertion behind their clock pins. The top's registers are clocked 650 to 790 ps after the clock pin, with a spread of about 150 ps in the bulk. At the top alone the slices' clock pins stand early by their own insertion, so skew is judged flat, with the slices, in ``make flat-timing``.

The report link's ``rpt_ready`` enters at the south edge and reaches the output registers of ``u_report``, which the placer put in the stretch, 290 um north, across slices 2 and 3: -52 ps after the tree. A region that held ``u_report`` in the south port band was tried on a copy of the floorplan. Global placement did not keep the module's cells in the band (their mean height came out at 65 um), and timing repair at detailed placement stood at -97 ps on the merge, so the trial was stopped and is not in the flow.

The first detailed route of the top ended its first pass with 15,091 violations, most of them end-of-line keep-outs on M2 and spacing on M3, at 86% utilisation (cells and macros over the core), after 52 minutes on eight threads. The second pass stood at 4,792 violations at 90% of the die after another 58 minutes, when the run was stopped because the RTL changed (the power-cycle resets); the top's route has to be repeated on the new RTL.

On this build the scan shift simulation passed through all eleven chains at the top (3,943, 3,943 and 89 flops, and 2,192 and 2,191 in each slice copy) and through both chains of the slice, and the four-state reset check passed on the RTL and on both synthesized netlists.
