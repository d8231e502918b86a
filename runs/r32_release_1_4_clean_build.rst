r32: release 1.4 built by one invocation
========================================

r32 is one invocation of ``make -k -j3 signoff SIGNOFF_ARGS=--record`` on a fresh clone of ``3600c4c`` with an empty build folder and the locked limits beside the clone, on this machine (15 cores). Commits after ``f7b0b0f`` change documents and records alone, so its stages are those of ``f7b0b0f``, the stages of r31. It started at 02:06 and ended at 04:44 (158 min wall time). It was not stopped or resumed.

It ended with ``Target 'signoff' not remade because of errors``. The one target that failed was ``release-targets``, on the latest ``clk`` arrival, which ``signoff/pending`` lists. Every other target of ``make signoff`` was made.

Same result as r31
------------------

r32 wrote the same final netlists and GDS as r31, byte for byte, at both levels. The extracted SPEF files differ only in their date line.

Each sign-off report (``report.json`` of the recorded runs and of the ``--release`` runs) was compared with r31's, with times taken out. Only the bench's RTL simulation time differs: every check, item, verdict and every other figure is the same. The figures that ``--record`` wrote to ``runs/signoff.csv`` equal the committed ones, so the file is unchanged. The ``PASS``, ``FAIL``, ``SCAN``, ``XCHECK``, ``POWER`` and ``BENCH`` lines of the 20 logs of the project's own checks (``build/dft``) are the same as r31's.

The top's detailed route ended with no violation after 49 min 46 s on 12 threads, as in r31. Antenna check: 0 net and 0 pin violations.

Verdicts
--------

The recorded runs of the invocation:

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
    PASS  power intent, bump assignment, SLVT share (0.7% and 1.3%), hand-off read back in 11 sessions

Each recorded run passed ``lock`` (3 of 3 items).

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

In sign-off, setup at SS is +11.02 ps in the slice and +10.22 ps at the top, and hold at FF +5.03 and +7.10 ps. The top's worst slew is 319.0 ps at ``place7031/A`` against 320 ps.

Release
-------

``signoff run --release`` ran at both levels after the invocation, side by side with 7 threads each, each with its own ``--out``, on r32's build folder with the locked limits beside the clone:

::

    SIGNOFF PASS srch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS srch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both passed ``lock`` (3 of 3 items). The equivalence checks compare with ``scan_en`` at 0 only. The RTL comparison rests on 20,000 random cycles for 120 of the top's 26,069 compare points and 2 of the slice's 13,602.

Weaknesses
----------

r32 changes no stage, so r31's weaknesses stand (``runs/r31_release_1_4_signoff.rst``): the top's worst slew is 319.0 ps against 320 ps, its setup +10.22 ps against +10 ps, the latest ``clk`` arrival 473.5 ps against 450 ps, and the port budgets depend on which register a session chooses at the mean.
