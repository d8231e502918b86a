Top closure, seventh round: repeaters on the strip nets, leaves within one region, route blockages over the slices' open strips
==============================================================================================================================

This round answers the four items that r18's sign-off left at the top: ten data pins over the slew limit on the dispatcher's job word, one register clock pin at 111.1 ps of slew in the south port band, two route markers in slice 1's open edge strip, and -5.05 ps of setup on three tracker endpoints. The RTL is r17's (``50b5d18``) and the netlists are r18's; the flow is that of commits ``271520b`` and ``0a3d4cc``. The top was rebuilt from detailed placement (its synthesis, floorplan and global placement are r18's, unchanged in content), routed, taken through the ECO and final stages, the hand-off and the sign-off; the slice is r18's.

Changes and what each gained
----------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Result
   * - Every net that holds a strip buffer gets repeaters, so that no wire runs more than 100 um inside one open region, and a wire that leaves its region starts within 20 um of the region's edge (``flow/strip_buffers.tcl``)
     - r18: the job word's nets ran 247 um along the stretch from the dispatcher's BUFx4 to the strip buffer at its north end; the driver's slew was 152 ps, and design repair, which judges a net by its driver's slew and its length, passed them by at placement (456 ps at the far pin), at global route (375 ps) and after routing (628.9 ps at SS, 10 pins in sign-off). A run of ``repair_design`` on r18's global-route database, alone, found 6 slew violations and left these nets as they were
     - 124 repeaters on 3,115 strip nets; no strip buffer's input over the limit at detailed placement (r18: 14 over 320 ps there), none of any pin at global route (r18: 7)
   * - A register whose clock leaf stands in another open region moves to the nearest leaf of its own region, right after the tree is built (``flow/srch_top_cts.tcl``)
     - r18: ``clknet_leaf_379_clk_regs``, driven from the channel between slices 0 and 1, reached ``u_report_out/skid_data[10]_reg`` in the south port band across slice 0, 125 um of leaf wire on a BUFx24 that could grow no more: 111.1 ps of clock-pin slew at TT
     - 6 registers moved (two report registers, a tracker register, a sample register and two isolation registers, which get a branch of their own later in the stage), none left; the stage's slack is r18's (-94.33 ps after the tree, the north band's sample registers on their late branch)
   * - Setup is repaired 10 ps past zero at global route, hold repair keeps that margin, and setup is repaired once more after hold (``flow/srch_top_global_route.tcl``)
     - r18 ended global route at +0.06 ps and read -10.30 ps on its routed, extracted wires; with the margin on setup alone, a hold buffer on the merge unit's turn register took that path from +10.01 to -4.07 ps (this round's first global route)
     - global route +6.32 ps setup, +9.91 ps hold, no slew, capacitance or fanout violation, no overflow
   * - The top's detailed route blocks M2 to M6 over the strips of each slice's outline that its abstract leaves open, while it runs (``flow/srch_top_detail_route.tcl``), and removes the blockages before the database is written
     - r18: two M6 markers between the clock branch ``clknet_port_476`` and slice 1's abstract in its east strip; the global route gives those strips no capacity, but the detailed router does not keep to it
     - see the detailed route below

Top: placement to global route
------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Worst path
   * - detailed placement
     - +0.70
     - 0
     - -11.52
     - as r18: the AHB address to the register file
   * - clock tree, with repair
     - -94.33
     - -429.0
     - +8.55
     - as r18: ``u_sample/chip_valid_reg`` to the write queue
   * - global route, first (setup margin on setup repair alone)
     - -4.07
     - -4.1
     - +9.91
     - ``u_merge/turn[0]_reg`` to ``u_merge/word[30]_reg`` through the hold buffer ``u_merge/hold15214``
   * - global route
     - +6.32
     - 0
     - +9.91
     - the tracker's state register to its code registers

Global route has no overflow in either run.

Top: detailed route
-------------------

The first detailed route (r19a) ran with blockages on M2 to M6 over all three open strips of each slice's outline (0.54 um at its west and east sides, 0.247 um along the edge away from its pins). Its markers after each pass were 57,405, 2,483, 1,480, 303, 237, 235, 231, 225, 225, 225, 221 and 219 (r18: 16,058, 2,236, 1,444, 136, 81, 36, 36, 9, 9, 9, 8 and 2). The report after the tenth pass held 221: 121 shorts, 64 spacing, 22 cut spacing and 14 end-of-line markers, most of them on M3, M5 and M7 in the 0.576 um between the core's west edge and the slices, where the vertical wires that had used the strips now crowded, and at the slices' edges, between blockages and wires. The run was stopped after 1 h 15 min. The route (r19b) then ran with a blockage on M6 alone over the west and east strips, where r18's two markers stood; M6 runs east to west, so within a 0.54 um strip it carries only jogs.

r19b's markers after each pass were 16,000, 2,099, 1,229, 61, 7, 5, 2, 2 and 0: the route ended clean after nine passes, in about 56 minutes of passes at twelve threads (peak memory 25.5 GB).

Top: ECO and final
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - routed, extracted, before the ECO
     - -9.25
     - -82.7
     - -5.47
   * - after the ECO
     - +0.25
     - 0
     - -0.51 (one endpoint; the second hold round found no swap)

The ECO swapped 45 cells (40 on clock branches, one slew driver, the rest on setup and hold paths); the SLVT share was 10.7%, and no slew, capacitance or fanout violation was left.

What was not done
-----------------

The machine that held r19's databases was replaced before the sign-off run, so r19 has no sign-off run, no power-cycle simulation and no flat timing; its figures above are the flow's own reports. The hold endpoint that the ECO left was not traced. Both levels were then rebuilt from a clean checkout with r19's flow and an ECO step for such hold endpoints (run record r20).
