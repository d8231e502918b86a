r23: flavour recovery on the routed databases of both levels
=============================================================

Release 1.3 recovers leakage at both levels by threshold flavour, on the routed database, as a stage after the last timing repair. Synthesis maps to LVT and SLVT only, and the top's ECO stage steps cells faster where setup needs it. At release 1.2 SLVT was 14.2% of the slice's cells and 10.8% of the top's, yet most cells have tens of picoseconds of setup slack at SS. Per cell at TT, an SLVT cell leaks about twelve times as much as its LVT twin, and an LVT cell about ten times as much as its RVT twin. In the slice's routed database the 3,436 SLVT cells gave 29.5 of the 53.3 uW of cell leakage at TT, and the 4,383 LVT flops 11.8 uW.

The kit's R, L and SL cells of one function and strength share their outline and pins, so a swap leaves every wire in place and needs no routing. The goal is cell leakage (``leakage_power_mw`` less 0.1289 mW for each SRAM) at most 0.80 times release 1.2's at each level, with setup at least +10 ps in sign-off at SS.

Method
------

``flow/recover.tcl`` runs as ``5_3_recover`` after the slice's detailed route and as ``5_4_recover`` after the top's ECO stage (``flow/recover.mk``). Each level's final stage now reads its result. The stage extracts the routed database in a session of its own and times it at SS, FF and TT. It then makes four passes, SLVT to LVT first and LVT to RVT second, each first with a guard of 30 ps and then of 5 ps. A pass swaps every data-path cell whose worst setup slack at SS clears 10 ps by the guard. Clock buffers, inverters and clock gates on the clock network and latches are left alone. After each timing update the stage takes cells back until these rules hold:

- Every swapped cell keeps 10 ps of setup at SS on every path through it.
- Every endpoint keeps its setup at SS, or 10 ps, whichever is less.
- Every endpoint keeps its hold at SS, FF and TT, or 5 ps, whichever is less.
- No net that a swapped cell drives has a slew above 288 ps, 90% of the library's limit, and no new slew or capacitance violator appears.
- At the slice, each port keeps its worst setup and hold slack on the rising and the falling edge, so that the timing views on which the top was closed stay as they are.

A setup path that fell short gives back its swapped cells with the largest estimated saving first, until the saving covers the shortfall. The saving is 12% or 16% of the cell's delay on the path, from the least ratio between flavours of the kit's cells at SS. Hold and port failures give back every swapped cell that can have moved the path: cells on it, other loads of its nets, registers on the clock nets of its ends, and drivers of its cells' other inputs two levels back. A pin takes the worst slew of all its arcs, so these side inputs move a path too. A closing session on the written database times it afresh and fails the stage if any rule is missed.

Slice
-----

``make THREADS=4 -o build/srch_slice/5_2_route.odb build/srch_slice/6_final.odb`` ran at commit ``3787ac1`` on a copy of the slice's routed database of release 1.2. The recovery stage took 3 min 54 s and the final stage 35 s. The stage's own lines:

.. code-block:: text

   pass 1, SL to the next flavour, guard 30 ps: 3384 swapped, 57 taken back after 2 checks in 6 s; setup +10.19 ps, hold +7.38 ps
   pass 2, SL to the next flavour, guard 5 ps: 107 swapped, 99 taken back after 5 checks in 6 s; setup +10.19 ps, hold +7.38 ps
   pass 3, L to the next flavour, guard 30 ps: 20329 swapped, 3844 taken back after 10 checks in 63 s; setup +10.16 ps, hold +8.88 ps
   pass 4, L to the next flavour, guard 5 ps: 5226 swapped, 4790 taken back after 17 checks in 46 s; setup +10.04 ps, hold +9.00 ps
   recover: 17663 cells swapped in 4 passes
   recover: cell leakage at SS 0.416730 to 0.115736 mW (0.278)
   recover: cell leakage at TT 0.053303 to 0.011290 mW (0.212)
   recover: 17663 swapped cells keep 10.0 ps of setup, and every margin holds

``signoff run signoff/srch_slice.toml --only slack,electrical,clocks,power`` ran on release 1.2's final slice (before) and on the final stage's database with the recovery (after). Both runs end ``SIGNOFF PARTIAL``, with all four checks passing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells (SLVT, LVT, RVT)
     - 3,436, 19,129, 1,614 (14.2% SLVT)
     - 114, 5,517, 18,548 (0.5% SLVT)
   * - stage, cell leakage at SS
     - 0.4167 mW
     - 0.1157 mW (0.278)
   * - stage, cell leakage at TT
     - 0.0533 mW
     - 0.0113 mW (0.212)
   * - sign-off ``leakage_power_mw``
     - 0.4461 mW
     - 0.3995 mW
   * - sign-off, cells' part (less 3 x 0.1289 mW)
     - 0.0594 mW
     - 0.0128 mW (0.216)
   * - sign-off ``power_mw``
     - 26.76 mW
     - 26.37 mW
   * - sign-off setup, SS (func)
     - +22.74 ps
     - +10.04 ps (``u_profile_unit/scan_slot_reg`` to the clock gate ``u_profile_unit/_2950_``)
   * - sign-off hold, SS, FF, TT (func)
     - +19.33, +7.44, +13.71 ps
     - +24.17, +8.28, +16.59 ps
   * - sign-off hold, least of both modes
     - +7.44 ps
     - +8.24 ps (shift, FF)
   * - sign-off worst slew, SS
     - 246.5 ps (``fanout1310/A``)
     - 246.7 ps (``fanout1310/A``)
   * - sign-off clock-pin slew, TT; clock skew
     - 30.9 ps; 49.7 ps
     - 30.6 ps; 49.6 ps

The stage's own session gives setup +21.20 ps before, where sign-off gives +22.74 ps, and +10.04 ps after, as sign-off does.

The slice's slow view was written again from the recovered final database (``flow/timing_model.tcl`` with the release's slews) and compared with release 1.2's. The clock-to-output arcs of all 59 outputs are unchanged. Of the 239 inputs with setup and hold arcs, only ``rst_n`` moved: its setup arc is at most 0.42 ps larger on the falling edge at one input slew and 0.13 ps smaller on the rising edge, and its hold arcs are up to 2.8 ps smaller. The clock tree path is up to 0.19 ps earlier, since RVT flops load the clock less. The top's recovered database, timed at SS with either view, has the same worst setup into the slices' pins (+3.16 ps), out of them (+252.31 ps) and into their ``rst_n`` (+32.63 ps).

A first version held only the worse edge of each port. There ``rst_n``'s setup arc grew by 5.3 ps on the rising edge, which is why both edges are now held. In another run the slice's port setting did not reach the stage, since a make variable declared both private and exported is not exported. That run swapped 18,801 cells and reached 0.184 of the cell leakage at TT, so holding the ports costs about 1,100 swaps.

Top
---

The top was run by hand at commit ``3787ac1`` with the stage's command line on release 1.2's final top (the ECO ``wake_irq`` database, whose cells are those of ``5_3_eco`` plus fill), timed with release 1.2's slice views. It took 10 min 5 s on 4 threads.

.. code-block:: text

   endpoints under the margins: 15 for setup at SS, 30 for hold
   pass 1, SL to the next flavour, guard 30 ps: 5421 swapped, 180 taken back after 5 checks in 29 s; setup +0.82 ps, hold +0.74 ps
   pass 2, SL to the next flavour, guard 5 ps: 833 swapped, 618 taken back after 7 checks in 33 s; setup +1.28 ps, hold +0.74 ps
   pass 3, L to the next flavour, guard 30 ps: 44166 swapped, 6366 taken back after 11 checks in 151 s; setup +2.35 ps, hold +5.33 ps
   pass 4, L to the next flavour, guard 5 ps: 10313 swapped, 10482 taken back after 28 checks in 135 s; setup +2.63 ps, hold +5.33 ps
   recover: 39478 cells swapped in 4 passes
   recover: cell leakage at SS 0.960822 to 0.326188 mW (0.339)
   recover: cell leakage at TT 0.119979 to 0.034680 mW (0.289)
   recover: 39478 swapped cells keep 10.0 ps of setup, and every margin holds

.. list-table::
   :header-rows: 1

   * - Figure (the stage's sessions)
     - Before
     - After
   * - cells (SLVT, LVT, RVT)
     - 6,223, 44,846, 6,791 (10.8% SLVT)
     - 867, 12,471, 44,522 (1.5% SLVT)
   * - cell leakage at SS
     - 0.9608 mW
     - 0.3262 mW (0.339)
   * - cell leakage at TT
     - 0.1200 mW
     - 0.0347 mW (0.289)
   * - setup, SS
     - +0.34 ps
     - +2.63 ps
   * - hold, SS, FF, TT
     - +1.19, +0.74, +2.59 ps
     - +11.14, +5.33, +11.53 ps
   * - least slew slack; limit violators
     - 10.5 ps; none
     - 10.7 ps; none

Few of the top's cells are on paths under 10 ps (677 cells feed the 15 endpoints there), so most of the top qualifies. Setup and hold improve, because the slower flavours load their drivers less and the swapped cells lengthen short paths.

Checks of the stage
-------------------

- The stage gives the same result at a fixed thread count. Two runs on the slice by hand and one by make, with the same setting, wrote identical swap lists (17,717 cells each, before the edge change), and three runs on the top wrote identical lists.
- The closing check was seen to fail on a bad input. A copy of the stage that skipped the passes and stepped the six cells of the slice's worst setup path one flavour slower ended with "recover: wire47 has -31.385782 ps of setup; ...; setup -31.385782 ps, under 9.99 ps" and exit status 1.
- A closing check run from standard input would end with success after an error, so both of the stage's own sessions read script files.

What was not run
----------------

- The top's recovery was not run through make, since this build folder has no ``5_3_eco.odb``. Its final stage, its sign-off and its hand-off views were not run on the recovered top, and neither were the flat timing across the levels, the power-cycle simulation and the IR sum.
- Of the slice's sign-off, only ``slack``, ``electrical``, ``clocks`` and ``power`` ran. Equivalence, gate simulation, DRC, LVS and the other checks did not.
- Only the slice's slow view was written again. Its fast and typical views, and the top's hold with them, were not.
- A session with the slow corner alone times a path from ``scan_in[3]`` into ``u_slice0`` at -42.6 ps with either view, which sessions with all three corners do not show. It was not looked into.
- The slice's setup in sign-off is +10.04 ps, at the margin. Any later change to the slice needs the recovery run again.

Whole slice sign-off with the stage
-----------------------------------

After the merge (commit ``ee7231b``, the stage of ``3787ac1``), make ran the slice's ``5_3_recover``, final stage, GDS and views in the project's build folder, on r20's routed slice: 17,663 cells swapped, cell leakage at TT 0.0533 to 0.0113 mW in the stage's session. A whole ``signoff run signoff/srch_slice.toml`` with its own ``--out`` then passed every check but ``record``:

::

    SIGNOFF FAIL srch_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` failed on the two figures that the stage is meant to move, against release 1.2's recorded run: ``cell_leakage_power_mw`` 0.012813 mW (recorded 0.059389) and ``setup_slack_SS_ns`` 0.010039 ns (recorded 0.022738). The run was not recorded, since the top in ``runs/signoff.csv`` (r25) was closed on the slice without the stage, and release 1.3's recorded run will renew both. Its other figures: ``power_mw`` 26.369 mW (release 1.2: 26.764), ``leakage_power_mw`` 0.3995 mW, setup +10.04 ps, hold +8.23 ps, clock skew 49.6 ps, port skew 15.3 ps. Equivalence, gate simulation, DRC and LVS pass on the recovered slice.
