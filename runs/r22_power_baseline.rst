Release 1.2's power baseline and the bounds of release 1.3
==========================================================

Release 1.3 gives the top a designed clock trunk and recovers power at both levels. Before any change, release 1.2's power was measured on its signed-off databases and sign-off runs, and the bounds of release 1.3's targets were computed from it. No flow stage and no sign-off ran. The inputs are release 1.2's final databases and netlists of both levels (r20's slice, r21's top), the recorded sign-off folders of ``srch_slice`` and ``srch_top-wake_irq`` (commit ``cf3ff9e``), and r21's flat timing log.

Sign-off's power figures
------------------------

Sign-off's power check writes one row for every leaf instance of the level, with its internal, switching and leakage power. It runs OpenROAD on the final database with the typical corner's parasitics and the libraries at TT (25 C, 0.7 V), in the mode ``func``, with the activity of the bench's ``workload`` test. Every pin is annotated (83,426 in the slice, 192,889 at the top). The activity comes from a run without cell delays, so glitch power is left out. The figures of ``report.json`` were rebuilt from these tables to within 0.000001 mW:

- ``internal_power_mw``, ``switching_power_mw`` and ``leakage_power_mw`` are the sums of the table's columns. The table holds the kit's cells, fill cells included, and the kit's typical SRAM views. At the top each slice has a row of zeros.
- ``clock_power_mw`` holds the rows of the cells with an output that carries a clock in ``func``, so the buffers and clock gates of ``clk`` and ``hclk``.
- ``sequential_power_mw`` holds the registers' rows, lockup latches included.
- ``combinational_power_mw`` holds every other kit cell's row.
- ``macro_power_mw`` holds the SRAMs' rows, each SRAM's allotment from the specification's limits (2.0 mW for a 256x64, 4.0 mW for a 2048x39, 1.2 mW for a 128x64), and at the top each slice at the ``power_mw`` of its own run.
- ``power_mw`` is the sum of the clock, sequential, combinational and macro parts.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - ``srch_slice``
     - ``srch_top-wake_irq``
   * - ``power_mw``
     - 26.7644
     - 147.0847
   * - ``internal_power_mw``
     - 17.1971
     - 23.8238
   * - ``switching_power_mw``
     - 3.1212
     - 5.1461
   * - ``leakage_power_mw``
     - 0.4461
     - 0.6571
   * - ``clock_power_mw``
     - 3.5741
     - 8.2995
   * - ``sequential_power_mw``
     - 5.4019
     - 6.5762
   * - ``combinational_power_mw``
     - 2.3106
     - 2.1169
   * - ``macro_power_mw``
     - 15.4777 (SRAM views 9.4777, allotments 6.0)
     - 130.0921 (SRAM views 12.6343, allotments 10.4, slices 107.0578)

The lines they come from, in each run's ``report.json`` and log, after the run's name::

    srch_slice         "power_mw": 26.764441240075,
                       "leakage_power_mw": 0.44608941091785115,
                       "setup_slack_func_SS_ns": 0.022738,
    srch_top-wake_irq  "power_mw": 147.08468371884524,
                       "leakage_power_mw": 0.6570518697492282,
                       "setup_slack_func_SS_ns": 0.000339,
                       note: each srch_slice counts with the 26.76 mW of its own run

At the top, 147.0847 mW = 4 x 26.7644 mW (the slices) + 10.4 mW (the SRAM allotments) + 29.6269 mW, the top's own. The top's own part equals the sum of its table, internal, switching and leakage together. Every SRAM row of both tables leaks 0.1289 mW, the ``cell_leakage_power`` of the kit's views for ``fakeram_256x64``, ``fakeram7_2048x39`` and ``fakeram7_128x64`` alike. So the cells leak 0.4461 - 3 x 0.1289 = 0.0594 mW in the slice and 0.6571 - 4 x 0.1289 = 0.1415 mW at the top.

Each SRAM is counted twice, once by its kit view's row (3.154 to 3.162 mW, of which about 3.03 mW is internal) and once by its allotment. The top's own 29.6269 mW holds 12.6343 mW of SRAM views and 16.9926 mW of cells. The slice's 26.7644 mW holds 6.0 mW of allotments, 9.4777 mW of SRAM views and 11.2867 mW of cells. A power target on these figures is therefore met or missed by the cells alone, against a total that is more than half fixed.

The clock trees
---------------

``make clock-cells`` (``scripts/clock_cells.tcl``) walks each level's ``clk`` from its port through the final database. It follows every buffer, inverter, clock gate or other cell that the clock enters, and stops at register clock pins and at the clock pins of macros (the SRAMs and, at the top, the slices). A cell's kind comes from its Liberty function: a buffer or inverter function, a clock pin that is not a register's (a clock gate), or a register clock pin. No name is matched. The list agrees with sign-off's own clock group. At the top it holds 1,440 of that group's 1,461 cells, the other 21 being the ``hclk`` tree's, and its 8,162 register and 8 macro clock pins are the 8,170 sinks that sign-off counts on ``clk``. In the slice it holds all 630 cells of the group.

The tree's power is the rows of its cells in the power check's table. The registers' clock-pin load is in the switching power of the cells that drive them. The registers' own rows are left out, since they hold data power too.

.. list-table:: Top, ``clk`` (release 1.2)
   :header-rows: 1

   * - Kind
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - buffers
     - 1,342
     - 4.2662
     - 3.9009
     - 0.0055
     - 8.1726
   * - inverters
     - 0
     - 0
     - 0
     - 0
     - 0
   * - clock gates
     - 98
     - 0.0475
     - 0.0218
     - 0.0000
     - 0.0693
   * - other
     - 0
     - 0
     - 0
     - 0
     - 0
   * - tree
     - 1,440
     - 4.3137
     - 3.9227
     - 0.0055
     - 8.2419

The buffers are 1,042 BUFx8, 109 BUFx12f, 74 BUFx16f, 58 BUFx6f, 34 BUFx4, 13 BUFx24, 10 BUFx2 and 2 BUFx3, with no delay cell. The clock gates are 94 ICGx1 of synthesis and the four slice gates (ICGx2, 0.0062 mW each). The tree reaches 8,162 register clock pins, the four SRAMs and the four slices, at most 23 cells from the port. Its registers' own rows add up to 6.5358 mW. The ``hclk`` tree (21 cells, 0.0576 mW) lies outside the target.

The slice's tree is 615 buffers (587 BUFx8, 28 BUFx12f) at 3.5639 mW and 15 clock gates at 0.0103 mW, 3.5742 mW in all, over 4,413 register clock pins and its three SRAMs, at most 8 cells deep. This is sign-off's ``clock_power_mw`` of the slice, which has no other clock.

Leakage at SS
-------------

``make leakage`` (``scripts/leakage.tcl``) reads each level's final netlist in OpenSTA with the slow libraries and sums the leakage of every leaf. The headers give ``nom_temperature`` 100 and ``nom_voltage`` 0.63 for the libraries ``asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_211120`` and ``asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_SS_nldm_220123`` (the INVBUF files of 220122 name their libraries 211120). The SRAM views are typical only (25 C, 0.7 V), and the slice's timing view has no leakage, so the top's figure holds its own cells alone.

.. list-table:: Cell leakage at SS, 0.63 V, 100 C (release 1.2)
   :header-rows: 1

   * - Level
     - LVT (mW)
     - RVT (mW)
     - SLVT (mW)
     - Cells (mW)
     - SRAMs, typical view (mW)
   * - ``srch_slice``
     - 0.2324 (152,789 instances)
     - 0.0016 (5,232)
     - 0.1810 (21,234)
     - 0.4150
     - 0.3867 (3)
   * - ``srch_top``
     - 0.5884 (302,308)
     - 0.0097 (28,542)
     - 0.3587 (34,386)
     - 0.9568
     - 0.5156 (4)

The counts include fill and tap cells. SLVT carries 44% of the slice's cell leakage at SS and 37% of the top's. The script takes state-dependent leakage at OpenSTA's default probabilities, not at the workload's. With the TT libraries it gives 0.0532 mW in the slice and 0.1197 mW at the top, against sign-off's 0.0594 and 0.1415 mW, so its figures compare with each other and not with sign-off's.

Bounds
------

``make release-baseline`` with ``RELEASE_SOURCE``, ``RELEASE_REPORTS``, ``RELEASE_TOP_RUN`` and ``RELEASE_FLAT`` set to release 1.2's copies wrote ``scripts/release_targets.json``. That file names the command and holds the baseline figures and the bounds. ``make release-targets`` (``scripts/release_targets.py``) reads both levels' sign-off reports, both power tables, the top's clock cells as ``make clock-cells`` lists them from ``build/srch_top/6_final.odb``, and the flat timing log. It prints one PASS or FAIL line for each target and a verdict, and exits 1 on any miss.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.2
     - Bound
   * - ``clk`` skew, flat, SS, no derates, slices included
     - 193.0 ps
     - at most 88.9 ps
   * - latest ``clk`` arrival at a register, same measure
     - 696.5 ps (earliest 503.5 ps)
     - at most 450 ps
   * - the top's own ``clk`` tree power
     - 8.2419 mW
     - at most 6.1814 mW (0.75 x)
   * - slice cell leakage, ``leakage_power_mw`` less 3 x 0.1289 mW
     - 0.0594 mW
     - at most 0.0475 mW (0.80 x)
   * - top cell leakage, ``leakage_power_mw`` less 4 x 0.1289 mW
     - 0.1415 mW
     - at most 0.1132 mW (0.80 x)
   * - slice ``power_mw``
     - 26.7644 mW
     - at most 26.7644 mW
   * - the top's own power, ``power_mw`` less four slices and 10.4 mW
     - 29.6269 mW
     - at most 29.6269 mW
   * - slice setup slack at SS, worst mode
     - +22.74 ps
     - at least +10 ps
   * - top setup slack at SS, worst mode
     - +0.34 ps
     - at least +10 ps

Held to these bounds, release 1.2 itself misses 6 of the 9::

    FAIL  flat clk skew at SS: 193.0000 ps, above 88.9000 ps (release 1.2: 193.0000 ps)
    FAIL  latest flat clk arrival at SS: 696.5000 ps, above 450.0000 ps (release 1.2: 696.5000 ps)
    FAIL  top's own clk tree power: 8.2419 mW, above 6.1814 mW (release 1.2: 8.2419 mW)
    FAIL  slice cell leakage: 0.0594 mW, above 0.0475 mW (release 1.2: 0.0594 mW)
    FAIL  top cell leakage: 0.1415 mW, above 0.1132 mW (release 1.2: 0.1415 mW)
    PASS  slice power: 26.7644 mW, at most 26.7644 mW (release 1.2: 26.7644 mW)
    PASS  top's own power: 29.6269 mW, at most 29.6269 mW (release 1.2: 29.6269 mW)
    PASS  slice setup slack at SS: 22.7380 ps, at least 10.0000 ps (release 1.2: 22.7380 ps)
    FAIL  top setup slack at SS: 0.3390 ps, below 10.0000 ps (release 1.2: 0.3390 ps)
    FAIL  release 1.3 targets: 6 of 9 missed (clk_skew_ps, clk_latest_arrival_ps, top_tree_power_mw, slice_cell_leakage_mw, top_cell_leakage_mw, top_setup_ss_ps)

The script was seen to fail on bad inputs. On an empty build folder every target fails on its missing file. With release 1.2's inputs altered in a scratch folder, each alteration failed its target: a flat log without the skew line gave "0 lines FIGURE flat_clock_skew_ps_clk", a clock list with one buffer renamed gave "1 clock cells not in the power table", and a slice report without ``leakage_power_mw`` gave "no figure leakage_power_mw". A slice report whose ``power_mw`` was set to 25.0 mW, with its setup slacks at SS removed, turned two passing targets into failures: "slices counted at 26.76 mW, but the slice run gives 25.0000 mW" for the top's own power, and "no setup slack at SS". With no bounds file every target fails.

Sign-off records the same figures as goals without a bound: ``power_mw``, ``cell_leakage_power_mw`` and ``setup_slack_SS_ns`` at both levels, and ``own_power_mw`` at the top, as the sum of its table. On release 1.2's figures the formulas give 0.0594 and 0.1415 mW, 0.022738 and 0.000339 ns, and 29.6269 mW. A miss of a bound thus fails ``make release-targets``, while each level's verdict stays tied to the specification's limits.

What was not measured
---------------------

- No sign-off check ran on the new goals. ``signoff validate`` accepts both configurations. A run of ``goals`` alone, into a scratch folder, parsed the formulas and stopped on the figures that only the power and slack checks measure. The goals' values above were computed from the reports' figures outside sign-off.
- The new recorded figures are not in ``runs/signoff.csv``. The ``record`` check will fail on them until a run with ``--record`` writes them, and ``setup_slack_SS_ns`` is then held within 2% of its own small value rather than of the period.
- ``make release-targets`` has not run on a build of release 1.3, since none exists. Its PASS and FAIL lines above come from release 1.2's copies. ``make signoff`` does not run it yet.
- Release 1.2's flat timing was not run again. The skew and arrival come from r21's log (``FIGURE flat_clock_skew_ps_clk 193.0``, ``FIGURE flat_clock_insertion_ps_clk 696.5``).
- The leakage at SS rests on default state probabilities, and the SRAMs' and slices' leakage at SS is not known. The power figures rest on typical-only SRAM views and on the SRAM allotments, so they are estimates.
