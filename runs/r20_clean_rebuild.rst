Clean rebuild: both levels from an empty build folder, and the top's first SIGNOFF PASS
=====================================================================================

The machine that held r19's databases was replaced twice, and each time the build folder was empty. r20 is ``make -k -j3 signoff SIGNOFF_ARGS=--record`` from an empty build folder. The first attempt (commit ``1fd14c0`` with the ECO's hold trial swaps of ``f286a65``) reached the top's detailed route when its machine was replaced. The second, recorded here, started from an empty folder at commit ``32ccac0``, which has the same flow. Nothing was copied into the build folder by hand.

What the first invocation of make did
-------------------------------------

It built both levels from synthesis to GDS and views. It ran the slice's sign-off, xcheck and scan-sim, and the flat timing. It did not reach the top's sign-off. Three faults of the Makefile, which only an empty build folder shows, stopped it:

- The final stage writes ``6_final.v`` and ``6_final.spef`` beside its database, but no rule named them. In an empty folder make found "No rule to make target ``build/srch_top/6_final.spef``, needed by ``build/handoff/srch_top/srch_top.spef``". The hand-off, and so the top's sign-off that depends on it, never ran. The power-cycle simulation and the UPF check, which read ``6_final.v``, did not run either.
- ``vt-share``, ``clock-tree`` and ``bumps`` name each level's latest database when make reads the Makefile. In an empty folder there is none, so all three failed at once, with no database named.
- The IR sum ran only after a passing top sign-off.

Commit ``01dfabf`` fixes all three:

- ``6_final.v``, ``.spef``, ``.def`` and ``.sdc`` are made with ``6_final.odb``.
- Within ``make signoff`` the own measurements wait for both final databases (``own-checks-final``).
- The top's sign-off rule runs the IR sum whatever the verdict.

The run was finished by two more invocations of the same command on the same build folder. Each stage reran only where its inputs' content had changed. A check of the fix from an empty folder is under "What was not done".

The top's ECO: a lookup that missed every bus bit
-------------------------------------------------

The first ECO left one hold endpoint at -0.51 ps, as in r19: ``u_sample/data[56]_reg`` to ``u_sample/chip_sync_reg/SI``, through the hold buffer ``hold11962`` (BUFx2, R). The trial step of ``f286a65`` reported "0 swaps tried". The cause was in the stage's lookup of path cells. It took the timer's name of each pin and looked the instance up by name in the database. The database keeps a bus bit's brackets escaped (``u_sample/data\[56\]_reg``), so the lookup missed every cell named after a bus bit: 19,436 of the top's 365,306 instances, among them every register on a bus. Since the ECO stage was written, its setup, hold and trial rounds had seen only the cells without brackets.

Commit ``1c9c0d5``:

- It takes each path cell from the timer's pin (``sta::sta_to_db_pin``).
- It lets the hold trials take hand-placed cells. A flavour swap keeps a cell's outline and place. Each trial is measured against setup and hold at both corners, port paths included.

With it, the second invocation's ECO made 98 swaps in all. Its first setup round made 51 swaps where the first invocation's had made 2, and its first hold round 5 where that had made 2. One hold trial swap was kept, with these results:

- setup at SS: -9.25 to +0.25 ps
- hold: -2.30 to +0.68 ps
- SLVT: 6,205 of 57,789 cells (10.7%)

Results
-------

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
     - ``SIGNOFF PASS srch_slice: 28 passed``; setup +22.7 ps, hold +7.4 ps; its figures in ``runs/signoff.csv`` are r18's, unchanged
   * - top, detailed placement
     - setup +0.70 ps, hold -11.52 ps before the tree; 124 repeaters on 3,115 strip nets (as r19)
   * - top, clock tree
     - 6 registers moved to a leaf of their own region, 0 left; hold +8.55 ps after repair (as r19)
   * - top, global route
     - setup +6.32 ps, hold +9.91 ps, no overflow (as r19, to the picosecond)
   * - top, detailed route (12 threads, 55 minutes)
     - markers after each pass 16,000, 2,099, 1,229, 61, 7, 5, 2, 2, 0: r19b's, pass for pass
   * - top, ECO (``1c9c0d5``)
     - 98 swaps; setup +0.25 ps, hold +0.68 ps in the stage's own session
   * - top sign-off, second invocation (the four pending rows still in place)
     - ``SIGNOFF FAIL srch_top (not signed off): 25 passed; failed: routing, slack, clocks, electrical``. Each of the four failed only on its pending row: "nothing fails under the pending row: remove the row". Setup +0.25 ps at SS (``u_merge/turn[0]_reg`` to ``u_merge/window_delay[0]_reg``), hold +0.68 ps at FF, clock-pin slew 52.5 ps at TT against 60 ps, port skew 18.4 ps at SS against 44.45 ps, worst data slew 309.5 ps at SS against 320 ps, 0 route markers, 0 DRC violations
   * - top sign-off, third invocation (the four rows removed, recorded)
     - ``SIGNOFF PASS srch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``, with the same figures; the slice's run before it again ``SIGNOFF PASS srch_slice: 28 passed``
   * - flat timing (``flat-timing``) on the final netlists with each slice copy's parasitics
     - setup +0.3 ps at SS, hold +1.2 ps at SS and +0.7 ps at FF; ``clk`` skew 192.9 ps against the project's 88.9 ps (fails, pending), insertion 503.4 to 696.2 ps
   * - power-cycle simulation on the final netlists (third invocation)
     - ``BENCH PASS`` and ``POWER PASS`` in all three cases: ``sleep`` (27 resets, every reset flop known), ``power_cycle`` (14) and ``power_load`` (9). In the second invocation the three cases had run on the netlist of the first ECO, before the ECO stage was rebuilt, which the Makefile of ``01dfabf`` no longer allows
   * - static IR across the levels (``ir-sum``)
     - VDDS 0.198% + 1.756% = 1.954%, VSS 0.124% + 1.714% = 1.838%, VDD 1.174% at the workload run's average power (not at peak load), against 3%
   * - own measurements
     - SLVT 14.2% (slice) and 10.7% (top) of cells; slice ``clk`` skew 48.2 ps, insertion 274.3 ps; bump assignment passes (7 VDD, 8 VDDS, 15 VSS)
   * - UPF check on the final netlist
     - passes: every slice output clamped by its own isolation register

The placer, the tree stage, the global router and the detailed router repeated r19 exactly at the same thread counts. The run confirms that the flow rebuilds r19's top from committed files alone.

Time
----

This machine took the whole way from an empty folder to the top's final database in under two hours:

- slice to views: 25 minutes
- top to global route: 50 minutes, beside the slice
- top's detailed route: 55 minutes
- ECO, final stage and views: 6 minutes

The top's sign-off run takes about 20 minutes, and the slice's about 8.

What was not done
-----------------

- The flat ``clk`` skew (192.9 ps against 88.9 ps) is unchanged. It stays in ``signoff/pending`` after three attempts (r12, r13, r14).
- Setup at SS passes by 0.25 ps and hold at FF by 0.68 ps. There is no margin for a change of the top.

Release runs
------------

After the recorded runs, ``signoff run --release`` on the same tree, each level with its own ``--out``:

- ``SIGNOFF PASS srch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS srch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``

The top's equivalence check noted that it compared only with ``scan_en`` at 0, and that 66 of 25,793 compare points rest on 20,000 random cycles (``u_ring.corrected[*]``) rather than a full proof.

One invocation from an empty folder
-----------------------------------

The fix of ``01dfabf`` was checked by one invocation of ``make -k -j3 signoff SIGNOFF_ARGS=--record``. It ran on a fresh clone of that commit, with an empty build folder of its own, on the same machine, and took 2 h 40 min beside the release runs.

It ended with:

- ``SIGNOFF PASS srch_slice: 28 passed``
- ``SIGNOFF PASS srch_top: 29 passed``
- xcheck on both netlists, scan-sim (2 and 11 chains), the three power-cycle cases, the UPF check, vt-share (14.2% and 10.7%), clock-tree, bumps and the IR sum all pass.
- flat timing passes setup and hold at both corners and fails only on the ``clk`` skew (192.9 ps), which is pending.

The same 98 ECO swaps were made, and the recorded ``runs/signoff.csv`` is identical to the one committed from the resumed run. The only error that make reported was ``flat-timing-slow``, for the skew.
