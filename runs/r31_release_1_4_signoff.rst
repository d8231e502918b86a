r31: release 1.4 signed off
===========================

r31 is one build folder on this machine, with the locked limits beside the clone. It started as ``make -k -j3 signoff SIGNOFF_ARGS=--record`` on a fresh clone of ``9c86b62`` with an empty build folder, at 21:35. It was stopped three times and resumed in the same folder on a later commit. Each time, make redid the stages whose inputs' content had changed:

- on ``b91d0a9`` at 22:12, once the slice's recovery had read +9.74 ps (the slice's recovery and everything after it ran again);
- on ``569aad8`` at 23:57, once the top's ECO stage had stopped at +0.11 ps (the top's ECO stage and everything after it);
- on ``f7b0b0f`` at 00:26, once the top's recovery had stopped on its report folder (the slice's recovery ran again and wrote the same database, so the slice's later stages stood; the top's ECO stage and everything after it ran again).

So the stages are those of ``f7b0b0f``. The build is not one invocation. The last invocation ended at 01:25 (58 min), with ``Target 'signoff' not remade because of errors`` on ``release-targets`` alone.

The changes against r30's build C (``596fd68``):

- ``bc74048``: the top's trunk, global-route and detailed-route stages obstruct M2 to M6 beside each slice, from the die's edge to the slice's core, while they route;
- ``9c86b62``: the ECO, recovery and final stages read the extracted wires before the constraints;
- ``b91d0a9``: the recovery first steps cells on setup paths under 11 ps one flavour faster;
- ``569aad8``: the ECO's clock step keeps a swap only if the worst setup stays at its floor;
- ``f7b0b0f``: the ECO and recovery stages set their report folder after the constraints.

Verdicts
--------

The recorded runs of the last invocation:

::

    SIGNOFF PASS srch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS srch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  ir VDDS: slice 0.2126 + top 1.5903 = 1.8029 % (12.59 mV) at peak power, at most 2.4 %
    PASS  ir VSS: slice 0.2730 + top 1.5753 = 1.8483 % (12.91 mV) at peak power, at most 2.4 %
    PASS  ir VDD: top 0.9140 = 0.9140 % (6.40 mV) at peak power, at most 2.4 %
    PASS  flat setup at slow: worst slack 10.2 ps
    PASS  flat hold at slow: worst slack 23.5 ps
    PASS  flat hold at fast: worst slack 5.0 ps
    PASS  flat clk: skew 72.7 ps, at most 88.9 ps; insertion 400.8 to 473.5 ps
    PASS  flat hclk: skew 84.3 ps, at most 200.0 ps; insertion 146.9 to 231.2 ps
    PASS  clk: skew 47.5 ps, at most 88.9 ps                                          (slice)
    PASS  clk: insertion 260.0 ps, at most 444.5 ps                                   (slice)
    SCAN PASS 2 chains (slice), SCAN PASS 11 chains (top)
    XCHECK PASS on the RTL and on the netlist
    POWER PASS in sleep, power_cycle, power_load and wake_irq
    PASS  power intent, bumps, SLVT share (0.7% and 1.3%), hand-off read back in 11 sessions

``make release-targets``:

::

    PASS  flat clk skew at SS: 72.7000 ps, at most 88.9000 ps (release 1.2: 193.0000 ps)
    FAIL  latest flat clk arrival at SS: 473.5000 ps, above 450.0000 ps (release 1.2: 696.5000 ps)
    PASS  top's own clk tree power: 3.8961 mW, at most 6.1814 mW (release 1.2: 8.2419 mW)
    PASS  slice cell leakage: 0.0238 mW, at most 0.0475 mW (release 1.2: 0.0594 mW)
    PASS  top cell leakage: 0.0459 mW, at most 0.1132 mW (release 1.2: 0.1415 mW)
    PASS  slice power: 26.2158 mW, at most 26.7644 mW (release 1.2: 26.7644 mW)
    PASS  top's own power: 25.0307 mW, at most 29.6269 mW (release 1.2: 29.6269 mW)
    PASS  slice setup slack at SS: 11.0160 ps, at least 10.0000 ps (release 1.2: 22.7380 ps)
    PASS  top setup slack at SS: 10.2220 ps, at least 10.0000 ps (release 1.2: 0.3390 ps)
    FAIL  release 1.3 targets: 1 of 9 missed (clk_latest_arrival_ps)

In sign-off, setup at SS is +11.02 ps in the slice and +10.22 ps at the top (``u_sample/data[33]_reg`` to ``u_sample/queue_data[0][311]_reg``), and hold at FF +5.03 and +7.10 ps. The top's worst slew is 319.0 ps at ``place7031/A`` against 320 ps. At peak, each slice draws 30.34 mW and the top 159.12 mW. The recorded figures are in ``runs/signoff.csv``.

The ``--release`` runs are below, under Release. Release 1.4 is signed off.

Findings
--------

Wires across the slices. In r30 the top's global route took 130 nets across the slices on M2 to M6, in the columns between the die's edge and each slice's core, and three of them broke the slew limit. Region adjustments there did nothing: the global route's cells are 0.57 um wide and straddle the slice's edge. ``bc74048`` puts routing obstructions on M2 to M6 over those columns (1.116 um at the west side, 1.098 um at the east) while the trunk, global-route and detailed-route stages run, and removes them before each stage writes its database. r31's global route has no net with a guide below M7 in those columns and no overflow. The detailed route ended with no violation after 49 min on 12 threads (r30: 15,550 violations after the first pass, 0 at the end; r31: 15,112 and 0). Before the build, a scratch run of the trunk and global-route stages on r30's tree database gave the same figures; its detailed route was stopped after two passes (15,112 and 1,846 violations).

The spines. The clock spines to the slice gates had taken the same columns. On M7 the trunk stage read the slice gates at 229.8 to 244.0 ps (r30: 271.5 to 294.7 ps) and set the common arrival at 442.9 ps (r30: 485.6 ps). That is the gain in the latest arrival below.

Port budgets. The constraints count the port budgets from the register at the mean clock arrival, and they choose it when they are read. The ECO, recovery and final stages read them before any wires and then the SPEF, so they timed ports against another register than sign-off did. In r30 the ECO read +10.1 ps where sign-off read -2.1 ps (``scan_in[3]`` to ``u_slice0/scan_in[0]``), and the slice's recovery read +11.0 ps where sign-off read +9.8 ps (``rst_n`` to ``u_walsh/u_walsh1/rdata[30]_reg``). A session that read the SPEF first gave -2.11 and +9.82 ps on the same databases, as sign-off did. ``9c86b62`` makes those stages read the SPEF first. The final stage now writes its figures and its SDC from such a session.

The top's constraints name the report link's ports ``reports``. Read after the stage's own variables, they overwrote the recovery's report folder, and the top's recovery stopped on writing its swap list. ``f7b0b0f`` sets the folder after the constraints.

The slice's setup. Read correctly, the slice's route left ``rst_n`` to ``u_walsh/u_walsh1/rdata[30]_reg`` at +9.74 ps, and the recovery can only keep a slack. ``b91d0a9`` adds a first step to the recovery: the cells on paths under 11 ps step one flavour faster, where hold keeps 10 ps at their outputs. Registers, latches and clock cells are left out. Four cells took the slice to +13.40 ps before the recovery, and sign-off reads +11.02 ps. At the top the step found nothing under 11 ps after the ECO.

The top's setup. On the routed wires the ECO stage read -11.46 ps. Its clock step then slowed the leaf drivers of the north band's sample registers by a flavour (tap 16, 20 to 24 ps early of the mean). That took ``u_sample/chip_valid_reg`` to the timebase's clock gates from -11.3 to -24.0 ps, and the setup swaps stopped at +0.11 ps with every data cell on that path SLVT. ``569aad8`` keeps a clock swap only if the worst setup slack at SS stays at or above the lesser of its value before the step and 11 ps. The step then kept 7 of its 8 swaps, the setup swaps ended at +11.42 ps, and the recovery left +10.22 ps.

Flat timing. r30's flat setup miss (-13.9 ps) was ``scan_in[3]`` to ``u_slice0/chip_data[27]_reg``, the same port path as the top's sign-off miss. r30's record and README named the ``hclk`` to ``clk`` path from ``u_ahb/bus_addr[0]_reg`` to ``u_regs/bus_rdata[5]_reg``, the first path in the report, which had +12.33 ps. In r31, flat setup at SS is +10.2 ps.

The latest ``clk`` arrival (attempt 2 of the release's repair)
---------------------------------------------------------------

The target of issue 35 is release 1.3's 492.0 ps, within the release's own 450 ps. Flat timing reads ``clk`` at 400.8 to 473.5 ps at SS without derates (r30: 419.4 to 495.0 ps), with 72.7 ps of skew. The ECO's window step read the same window and found nothing to trim. So the latest arrival is 18.5 ps earlier than release 1.3's. It is still 23.5 ps over the release's 450 ps, and that row stays in ``signoff/pending`` with r31's figure. The cause of the gain is the spines above: they now cross the slices on M7.

Release
-------

``signoff run --release`` ran at both levels after the recorded runs, each with its own ``--out``, on r31's build folder with the locked limits beside the clone:

::

    SIGNOFF PASS srch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS srch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both passed ``lock`` (3 of 3 items). The equivalence checks compare with ``scan_en`` at 0 only. The RTL comparison rests on 20,000 random cycles for 120 of the top's 26,069 compare points and 2 of the slice's 13,602.

Weaknesses
----------

- The build was resumed three times on later commits and is not one invocation from an empty folder. Every stage reran whose inputs had changed, by content.
- The top's worst slew in sign-off is 319.0 ps against 320 ps, at ``place7031/A``.
- The top's setup is +10.22 ps against the release's +10 ps, and the recovery keeps 10 ps and no more.
- The ECO's clock step now keeps setup, but not hold, at its floor. Hold at FF is +7.10 ps at the top.
- The recovery's new first step was judged on this build alone.
- The port budgets still depend on which register a session chooses at the mean. A stage that changes clock loads may time its ports against another register than a new session does.
