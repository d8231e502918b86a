Top with the clock trunk, routed and signed off
===============================================

r25 is ``make -k -j3 signoff SIGNOFF_ARGS=--record`` at commit ``8a81c9e``, the flow of r24's third attempt with the trunk stage ``5_0_trunk``. It ran on the build folder in which r24's stages had been made, so the top's stages from synthesis to ``5_0_trunk`` were those of the same commit, made one at a time by make, and the slice's stages and views were release 1.2's (r20's slice), whose inputs had not changed. It is not a run from an empty folder. The flavour recovery stages came after it and are not in it.

Route and repair
----------------

The trunk stage routed globally, padded the taps and gates for four rounds a stage at a time, and left the slices' clock pins at 218.8 to 230.4 ps and the top's registers at 420.8 to 477.4 ps on the global route's wires. The global route stage then ended at +2.88 ps of setup and +10.07 ps of hold with no overflow. The detailed route ran in 33 minutes on twelve threads, with 15,534, 1,777, 1,025, 24 and 0 markers after its passes. The ECO stage made 30 flavour swaps, on private clock branches, for slew and for setup:

::

    eco: 30 cells swapped; in this session setup -6.97 to 0.88 ps, hold 0.06 to 0.06 ps; SLVT 6039 of 53427 cells (11.3%)

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - r25
     - Release 1.2
   * - slice sign-off (recorded)
     - ``SIGNOFF PASS srch_slice: 28 passed``
     - the same database
   * - top sign-off (recorded)
     - ``SIGNOFF PASS srch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``
     - ``SIGNOFF PASS srch_top-wake_irq: 30 passed``
   * - top setup at SS, hold at FF (sign-off)
     - +0.9 ps, +0.1 ps
     - +0.34 ps, +0.74 ps
   * - top port skew (sign-off)
     - 24.1 ps
     - 18.4 ps (release 1.1, r20)
   * - top ``clock_power_mw``
     - 3.85 mW
     - 8.30 mW
   * - top ``power_mw``; its own part
     - 142.60 mW; 25.14 mW
     - 147.08 mW; 29.63 mW
   * - top ``leakage_power_mw``; less the SRAMs
     - 0.6513 mW; 0.1357 mW
     - 0.6571 mW; 0.1415 mW
   * - flat ``clk`` at SS without derates
     - 404.3 to 499.4 ps, skew 95.1 ps
     - 503.5 to 696.5 ps, skew 193.0 ps
   * - flat setup at SS, hold at FF and SS
     - +0.9 ps, +0.1 ps, +10.9 ps
     - +0.3 ps, +0.7 ps, +1.2 ps
   * - scan shift, four-state reset check
     - ``SCAN PASS 11 chains`` and 2 chains; ``XCHECK PASS`` on both netlists
     - the same
   * - power-cycle simulation, four cases
     - ``BENCH PASS`` and ``POWER PASS`` in ``sleep``, ``power_cycle``, ``power_load`` and ``wake_irq``
     - the same
   * - UPF check, bumps, SLVT share
     - pass; pass; 14.2% and 11.3%
     - pass; pass; 14.2% and 10.8%
   * - static IR at the workload run's average power (not at peak load)
     - VDDS 1.9537%, VSS 1.8328%, VDD 1.1501%
     - VDDS 1.954%, VSS 1.838%, VDD 1.174%

``make release-targets`` on r25's reports:

::

    FAIL  flat clk skew at SS: 95.1000 ps, above 88.9000 ps (release 1.2: 193.0000 ps)
    FAIL  latest flat clk arrival at SS: 499.4000 ps, above 450.0000 ps (release 1.2: 696.5000 ps)
    PASS  top's own clk tree power: 3.8127 mW, at most 6.1814 mW (release 1.2: 8.2419 mW)
    FAIL  slice cell leakage: 0.0594 mW, above 0.0475 mW (release 1.2: 0.0594 mW)
    FAIL  top cell leakage: 0.1357 mW, above 0.1132 mW (release 1.2: 0.1415 mW)
    PASS  slice power: 26.7644 mW, at most 26.7644 mW (release 1.2: 26.7644 mW)
    PASS  top's own power: 25.1444 mW, at most 29.6269 mW (release 1.2: 29.6269 mW)
    PASS  slice setup slack at SS: 22.7380 ps, at least 10.0000 ps (release 1.2: 22.7380 ps)
    FAIL  top setup slack at SS: 0.8850 ps, below 10.0000 ps (release 1.2: 0.3390 ps)
    FAIL  release 1.3 targets: 5 of 9 missed (clk_skew_ps, clk_latest_arrival_ps, slice_cell_leakage_mw, top_cell_leakage_mw, top_setup_ss_ps)

The top's own tree now draws 3.81 mW in sign-off's power check, 0.46 times release 1.2's. The picture ``runs/srch_top_clock_trunk.png`` shows it over the floorplan (``scripts/clock_map.py`` and ``scripts/clock_picture.py``): the trunk in red from the pin on the west edge, the taps and their feeds in orange, the top's clock gates in green and the builder's trees in blue.

Causes of the misses
--------------------

- Skew. The routed trunk reads the slices' gates 7 ps apart (slices 1 and 2 at 224.5 and 227.9 ps at the gate's output, slices 0 and 3 at 229.4 and 231.4 ps), and the taps' registers spread 415 to 488 ps, where the global route's estimate had them at 421 to 477 ps. The trunk stage's padding is made a stage (25 to 30 ps) at a time, so it leaves each tap up to half a stage off, and the routed wires move the spines' far nodes by 10 to 30 ps against the estimate. The flat spread is 6.2 ps over the limit.
- Latest arrival. The far slices' registers set it (Clocking in the plan derives the figure), as predicted by review row T5.
- Leakage. The flavour recovery stages were not in this run.
- Top setup. The global route stage repairs setup to 10 ps past zero, but the trunk stage's changed arrivals and the routed wires left the ECO stage at -6.97 ps before its swaps. Nothing in the flow yet holds the top to 10 ps after routing.

What was not done
-----------------

- The run reused the build folder of r24. No invocation from an empty folder has run on this flow.
- ``signoff run --release`` was not run on r25, since the release's targets are missed.
