Top closure, third round: the link changes, rebuilt on a new machine
====================================================================

This round made the sample link's input path end in the north port band, gave the top's clock tree and flow the fixes that r14 asked for, and rebuilt both levels from the committed files on a machine with an empty build folder. The top is not signed off. The figures come from the flow as of commit ``bdbb27a``.

The slice, rebuilt
------------------

The slice was rebuilt from its RTL, whose synthesized netlist came out byte for byte as before. Its whole sign-off run (``signoff run signoff/srch_slice.toml --record``) ends ``SIGNOFF PASS srch_slice: 28 passed``, and the figures that it wrote to ``runs/signoff.csv`` equal the recorded ones, so the slice of r11 and r13 was reproduced exactly.

Changes and what each gained
----------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Result
   * - The write queues count from the registered accepted-word flag, and ``smp_ready`` chooses between two room flags by the cycle's acceptance (RTL)
     - r14: ``smp_valid`` to the queues' counts in the stretch, -40.6 ps at SS
     - bench 15 of 15; the path is gone
   * - The ready register's choice as one kit gate (OA21) beside it, and its accept gate, fixed under ``smp_ready`` (RTL, floorplan)
     - written as a multiplexer, synthesis folded ``smp_valid`` into the room logic, which then crossed the strip twice: -106.0 ps at SS after detailed placement
     - the path is gone
   * - Two copies of the reset synchroniser's last flop, one in each port band, gate ``smp_ready`` and ``rpt_valid`` (RTL, floorplan)
     - the one register in the stretch reached ``rpt_valid`` -29.5 ps late at SS after detailed placement
     - the path is gone; detailed placement ends at +2.54 ps setup with ideal clocks
   * - Scan stitching finds a synchroniser's second stage through up to six cells
     - placement's repair put a buffer between ``u_pm_sync``'s stages, and stitching stopped
     - stitched as before
   * - A buffer after each scan output's test-mode gate; each isolation register on a clock branch of its own; the clock nets that cross a slice at twice the spacing; design repair after global route 40% under the slew limit; the grid's narrow M7 pieces at the east edge removed (flow)
     - r14's open items: 3 scan outputs driven by their gates, 169.6 ps of clock-pin slew on the isolation registers, 35 of 41 fF of a slice's gate feed in coupling, 22 pins over the slew limit, 2 markers of V7.M7.EN.1
     - see the figures below
   * - A tie cell for each load, and every strip buffer that drives a wire across a slice grown to BUFx12f, both before global route (flow)
     - the first global route of this round: the reset copies' set pins at 617 and 398 ps of slew (one TIEHI in the stretch), and 8 strip-buffer inputs at 320 to 379 ps, each driven by a BUFx6f across slice 1
     - no pin over the slew limit at global route (1,226 strip buffers grown, 56 tie cells added)
   * - The ECO stage's clock step swaps one private cell at a time and undoes a swap that moves its group away from the mean; a slew step swaps the drivers of loads over 320 ps to a faster flavour (flow)
     - r14: the flavour step moved whole branches at once and overshot
     - see the ECO below

Placement, tree and global route
--------------------------------

Setup at SS and hold at FF (ps) at each stage of the recorded run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - detailed placement (ideal clocks)
     - +2.54
     - 0
     - -9.32
     - -319.8
   * - clock tree, with repair
     - -33.60
     - -1,171.2
     - +8.70
     - 0
   * - global route, first version of the stage
     - -27.82
     - -92.7
     - +9.68
     - 0
   * - global route, with ties and strip drivers (recorded)
     - -36.27
     - -773.7
     - +9.76
     - 0

The tree stage took 25 minutes on four threads. It balanced the four slices' gate branches to 602.9 to 612.1 ps against the top's mean of 610.5 ps at SS (estimated wires), and left 28 of the port-register groups more than 12 ps off the mean, up to 55 ps late. Its hold repair, with the test inputs free, inserted 5,955 hold buffers. Global route has no overflow on any layer, and after the ties and strip drivers no pin is over the slew limit.

Every failing setup path at global route runs from ``smp_valid`` to the sample link's 64 data registers, through their load enable (``smp_valid`` and ``smp_ready``)::

   clock network delay (reference register, late)    648.39
   input external delay                               400.00   1048.39
   six hold buffers on the smp_valid wire             214.2
   enable fanout (BUFx3, BUFx3) and AND3, AO21        164.1
   data arrival                                               1476.88
   clock network delay (data register, early)         593.33   1482.33
   uncertainty 25.00, setup 16.72                              1440.61
   slack (VIOLATED)                                            -36.27

The input budget counts from the mean clock arrival, taken late at launch and early at capture, which costs 55 ps of the cycle under the 5% derates. The hold buffers come from the other side: at FF the port registers' clocks arrive 25 to 42 ps after the reference (356 to 373 ps against 331 ps at global route), so every path from the port must be at least about 95 ps long at FF, and the hold repair put that delay on the shared ``smp_valid`` wire ahead of the enables' fanout, where the data registers' setup pays twice as much for it at SS. The register enable itself is the cause: ``data`` is read only in the cycle after an accepted word, so it may load whenever ``smp_ready`` is high, and ``smp_valid`` would then reach only the flags under its pin.

That change was judged on a branch beside the route, from the same flow (commit ``bdbb27a``) and the same thread counts. With the sample link's change alone, the worst setup after the tree moved to ``rpt_ready``, which reaches the report stage's 64 skid enables the same way (-57.8 ps at SS). The skid entry may likewise load whenever it is empty, since it fills only in a cycle that loads it anyway and is read only while full. With both changes (bench 15 of 15):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - detailed placement (ideal clocks)
     - +1.06
     - 0
     - -8.23
     - -325.7
   * - clock tree, with repair
     - -42.01
     - -842.6
     - -100.09
     - -2,622.2
   * - global route
     - -0.12
     - -0.27
     - +7.82
     - 0

After the tree the worst setup ran from the report stage's empty flag to the report unit's holding register in the stretch, and the tree stage's hold repair stopped at -100.1 ps into slice 3's link registers with setup failing (``Unable to repair all hold checks within margin``); global route's repair mended both. Two slices' gate branches were left 15 ps off the mean (slices 0 and 3 at 627.3 and 625.8 ps against 610 ps), and 27 port groups more than 12 ps off. Global route has no overflow, and four strip-buffer inputs at 325 to 341 ps of slew, not yet traced. The change is on main as commit ``b80de5d``; the branch's databases through global route stand in for main's in the build folder, and its detailed route has not run.

Detailed route
--------------

Detailed routing ran on twelve threads from the global route above, and was stopped during its twelfth pass after 2 h 21 min, not clean:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - Violations
     - 17,493
     - 2,540
     - 1,669
     - 110
     - 55
     - 52
     - 52
     - 45
     - 45
     - 45
     - 43
     - 43

r14 had 10,937 violations after the first pass and none after the sixth. Here each later pass took 6 to 7 minutes and the count stayed in the forties. The router's report after the tenth pass places all 43 at slice 1's south edge, within 0.25 um of y = 497.88 um: 27 on M5 (shorts with VDD and spacing), 7 on M6, 6 on M4 and 3 on M3, between the slice's obstruction and the nets that reach its south pins (``raw_pk_data`` and the strip nets that feed ``bc_state``). Two changes of this round put more wire there than r14 had: the strip drivers grown to BUFx12f at the stretch's north edge, 1.35 um below the slice, and the clock nets that cross a slice at twice the spacing. The top's grid has a VDD strap on M6 across the whole width at y = 497.44 to 497.73 um, 0.15 um below the slice, and a VDD strap on M5 that ends there; the markers lie in that gap, where the nets reach the slice's south pins on M3 and M4, and the M5 shorts are with the end of the M5 strap. Read from the global-route database: seven strip buffers in a window of 1.6 by 3 um below one marker, five of them grown to BUFx12f. Which change crowds the gap has not been traced. So there is no routed database, ECO, final database or sign-off run of r15, and the top's figures in the README stay those of r14.

Own checks on this round's netlists
-----------------------------------

``make scan-sim`` (the scan shift through every chain of the placed netlists, two in the slice and eleven at the top) and ``make xcheck`` (the four-state reset check on the RTL and the synthesized netlists) pass on the netlists of the recorded run. On the RTL of ``b80de5d``, ``make xcheck`` passes on the RTL and its synthesized netlists, and ``signoff run --only lock,design,bench,coverage,mutants`` passes all five groups, with the same four mutant survivors as before (the code generator's now numbered 32).

Open, for the next round
------------------------

- Slice 1's south edge in detailed route: trace the 43 markers to the strip drivers or the clock nets' spacing, and route again.
- The detailed route of the top with the link enables of ``b80de5d`` (-0.12 ps setup and +7.82 ps hold at global route), once slice 1's south edge routes clean.
- The port registers' clock arrival at FF, 25 to 42 ps after the mean where it is 16 to 50 ps at SS: their branches are wire-dominated, so they scale differently between the corners.
