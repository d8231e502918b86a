r27: release 1.3 from an empty build folder
============================================

r27 is one invocation of ``make -k -j3 signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit ``514e898`` with an empty build folder of its own, on this machine, started at 16:13 and ended at 18:41 (2 h 28 min). Nothing was copied into the build folder. The flow is r25's with the ECO stage's window step and setup margin (r26) and the flavour recovery stages at both levels, registers kept. The slice was built from synthesis, and its routed views timed the top from its tree stage on. The clone had no ``../shared`` beside it, so sign-off's ``lock`` check was not applicable in the recorded runs (``N/A lock there is no ../shared/lock, so nothing was compared``); the ``--release`` runs below ran with the locked limits beside the clone.

The stages repeat r25's and r26's exactly where their inputs match. The top's trunk stage, global route, detailed route, ECO and recovery gave the same lines as the scratch runs of r26 (window 95.1 to 85.0 ps, setup -6.97 to +15.13 ps, 35,533 cells recovered), and the clock picture drawn from r27's final top equals the committed ``runs/srch_top_clock_trunk.png`` byte for byte.

Verdicts
--------

::

    SIGNOFF PASS srch_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS srch_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SCAN PASS 2 chains
    SCAN PASS 11 chains
    XCHECK PASS 3000 cycles, outputs and slice links known after reset        (RTL and netlist)
    BENCH PASS / POWER PASS                                                   (sleep, power_cycle, power_load, wake_irq)
    PASS  flat setup at slow: worst slack 10.2 ps
    PASS  flat hold at slow: worst slack 10.9 ps
    PASS  flat clk: skew 85.4 ps, at most 88.9 ps; insertion 406.6 to 492.0 ps
    PASS  flat hold at fast: worst slack 3.1 ps
    PASS  power intent: every slice output clamped by its own isolation register
    PASS  static IR across the levels
    PASS  srch_slice: SLVT is 0.4% of the cells, at most 35%
    PASS  srch_top: SLVT is 1.1% of the cells, at most 35%
    PASS  bump assignment
    PASS  hand-off read back: 11 sessions, logs in build/handoff/check

``make release-targets``:

::

    PASS  flat clk skew at SS: 85.4000 ps, at most 88.9000 ps (release 1.2: 193.0000 ps)
    FAIL  latest flat clk arrival at SS: 492.0000 ps, above 450.0000 ps (release 1.2: 696.5000 ps)
    PASS  top's own clk tree power: 3.8137 mW, at most 6.1814 mW (release 1.2: 8.2419 mW)
    PASS  slice cell leakage: 0.0197 mW, at most 0.0475 mW (release 1.2: 0.0594 mW)
    PASS  top cell leakage: 0.0444 mW, at most 0.1132 mW (release 1.2: 0.1415 mW)
    PASS  slice power: 26.4985 mW, at most 26.7644 mW (release 1.2: 26.7644 mW)
    PASS  top's own power: 24.8991 mW, at most 29.6269 mW (release 1.2: 29.6269 mW)
    PASS  slice setup slack at SS: 10.0180 ps, at least 10.0000 ps (release 1.2: 22.7380 ps)
    PASS  top setup slack at SS: 10.1550 ps, at least 10.0000 ps (release 1.2: 0.3390 ps)
    FAIL  release 1.3 targets: 1 of 9 missed (clk_latest_arrival_ps)

make ended ``Target 'signoff' not remade because of errors``, on ``release-targets`` alone. The one miss, the latest arrival, stands in ``signoff/pending`` after the trunk's three attempts and the window step.

Before and after
----------------

Release 1.2 is r20's slice and r21's top (the figures of r22). r25 is the routed trunk before the window step and the recovery.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - r25
     - Release 1.3 (r27)
   * - flat ``clk`` at SS without derates (``make flat-timing``)
     - 503.5 to 696.5 ps, skew 193.0 ps
     - 404.3 to 499.4 ps, skew 95.1 ps
     - 406.6 to 492.0 ps, skew 85.4 ps
   * - slice's own ``clk`` (``make clock-tree``)
     - insertion 226.2 to 274.3 ps, skew 48.2 ps
     - the same slice
     - skew 48.2 ps, insertion 274.3 ps (the same tree; recovery leaves the clock alone)
   * - top's own ``clk`` tree (``make clock-cells``, power table at TT)
     - 1,342 buffers 8.1726 mW, 98 clock gates 0.0693 mW; 8.2419 mW
     - 3.8127 mW
     - 927 buffers 3.7434 mW, 98 clock gates 0.0702 mW; 3.8137 mW
   * - ``clock_power_mw``, slice and top
     - 3.5741 and 8.2995 mW
     - release 1.2's slice; 3.85 mW
     - 3.5741 and 3.8498 mW
   * - cell leakage at TT in sign-off (``leakage_power_mw`` less 0.1289 mW a SRAM), slice and top
     - 0.0594 and 0.1415 mW
     - 0.0594 and 0.1357 mW
     - 0.0197 and 0.0444 mW
   * - cell leakage at SS, 100 C (``make leakage``), slice and top
     - 0.4150 and 0.9568 mW
     - not measured
     - 0.1794 and 0.3825 mW
   * - ``power_mw``, slice; top; top's own part
     - 26.7644; 147.0847; 29.6269 mW
     - 26.7644; 142.60; 25.1444 mW
     - 26.4985; 141.2932; 24.8991 mW
   * - setup at SS in sign-off, slice and top
     - +22.7 and +0.34 ps
     - +22.7 and +0.9 ps
     - +10.02 and +10.16 ps
   * - hold in sign-off (worst corner, FF), slice and top
     - +7.4 and +0.74 ps
     - +7.4 and +0.1 ps
     - +8.05 and +3.06 ps
   * - flat setup at SS; hold at FF and SS
     - +0.3; +0.7 and +1.2 ps
     - +0.9; +0.1 and +10.9 ps
     - +10.2; +3.1 and +10.9 ps
   * - top port skew (sign-off)
     - 18.4 ps (release 1.1, r20)
     - 24.1 ps
     - 24.1 ps
   * - SLVT share, slice and top
     - 14.2% and 10.8%
     - 14.2% and 11.3%
     - 0.4% and 1.1%
   * - static IR at the workload run's average power (not at peak load), levels added (``make ir-sum``)
     - VDDS 1.954%, VSS 1.838%, VDD 1.174%
     - VDDS 1.9537%, VSS 1.8328%, VDD 1.1501%
     - VDDS 1.9361%, VSS 1.8156%, VDD 1.1484%

The lines behind the table, from each run's ``report.json`` and make's log:

::

    srch_slice  power_mw=26.498543718380834  cell_leakage_power_mw=0.019733141066518856  clock_power_mw=3.5741351422942103
                setup_slack_SS_ns=0.010018  hold_slack_ns=0.008052
    srch_top    power_mw=141.2932309880892  own_power_mw=24.899056294676516  cell_leakage_power_mw=0.044416491520753665
                clock_power_mw=3.8497745361835145  setup_slack_SS_ns=0.010155  hold_slack_ns=0.003058  port_skew_ns=0.024121422897769085
          top's clk tree 3.8137 mW: buffer 927 cells 3.7434 mW, inverter 0 cells 0.0000 mW, clock_gate 98 cells 0.0702 mW, other 0 cells 0.0000 mW
          top power_mw 141.2932 = 4 x 26.4985 (slices) + 10.4000 (SRAM allotments) + 24.8991 mW (own)
    srch_slice  cells LVT 0.1548 mW, RVT 0.0171 mW, SLVT 0.0075 mW; FIGURE leakage_cells_mw 0.1794
    srch_top    cells LVT 0.2903 mW, RVT 0.0512 mW, SLVT 0.0410 mW; FIGURE leakage_cells_mw 0.3825
    PASS  ir VDDS: slice 0.1980 + top 1.7381 = 1.9361 % (13.59 mV), at most 3.0 %
    PASS  ir VSS: slice 0.1240 + top 1.6916 = 1.8156 % (12.67 mV), at most 3.0 %
    PASS  ir VDD: top 1.1484 = 1.1484 % (8.04 mV), at most 3.0 %

The recovery stages' own lines:

::

    srch_slice  recover: 15146 cells swapped in 4 passes
                recover: cell leakage at TT 0.053303 to 0.018332 mW (0.344)
    srch_top    recover: 35533 cells swapped in 4 passes
                recover: cell leakage at TT 0.115303 to 0.040418 mW (0.351)

With its registers kept, the slice recovers less than in r23 (0.0113 mW then, 0.0183 mW now in the stage's own figure), and still meets its bound with room.

Release runs
------------

``signoff run --release`` ran at both levels after the recorded runs, each with its own ``--out``, on r27's build folder with the locked limits beside the clone:

::

    SIGNOFF PASS srch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS srch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both passed ``lock`` (3 of 3 items). The equivalence checks compare with ``scan_en`` at 0 only, and the RTL comparison rests on 20,000 random cycles for 106 of the top's 25,802 compare points and 4 of the slice's 13,337.

Weaknesses
----------

- The slice's setup is +10.02 ps against the release's +10 ps. The recovery keeps 10 ps and not more.
- The top's port budgets count from one register's clock, which each session chooses anew from pin loads alone (r26). The ECO stage's window step changes the clock buffers, so a new session may choose another register than the stage did, and its figures may then differ from the stage's. In r26's scratch run, whose stage lines r27 repeats, a new session chose the same register as the stage before it.
- The latest arrival misses by 42 ps. The top is padded to the slices' common arrival, so it needs the slices' clock earlier or a shorter tree inside them.
