r33: the merge's accepted candidates, tested with a release between candidates
================================================================================

The merge drops a candidate that lies within one chip (two half chips) of a candidate already given a finger at the same search end (Peak merge in the specification). As long as that finger stays active, the finger-table scan of the later candidate drops it too, since an active finger of the same user, carrier and antenna lies within eight eighth chips. The two rules part only when the earlier candidate's finger leaves the table, or moves, before the later candidate's scan. No run of the bench did that, and a fault that never sets ``accepted_valid[0]`` in ``rtl/top/srch_merge.sv`` passed every test.

The test
--------

``job_boundary`` ends with a new step (``model/gen_cases.py``). It repeats the search of the case's first merge step (the order user, candidates at 3, 4 and 6 half chips past its window start, strongest first), with every finger active but finger 50, which no earlier step of the case gives to that user. From the last PEAK word on, the program writes FINGER_CMD releases of finger 50, 40 times. Each write waits until the finger table has served it, and the table serves a pending AHB command before the merge's next candidate (Finger table in the specification), so a release is served after each assignment and before the next candidate's scan. The expected reports come from the model's ``merge_search``, with a release of finger 50 after each assignment:

- the first candidate takes finger 50 (ASSIGN);
- the second, half a chip from the first, is dropped, although finger 50 is free again at its turn;
- the third, three half chips from the first, takes finger 50 again (ASSIGN).

The third candidate's ASSIGN to finger 50 shows that a release was served between the first assignment and the next scan. The generator asserts the candidates' order and that the model gives two ASSIGN words, both to finger 50. The case's samples are unchanged; its program and expectations are regenerated.

Runs
----

The bench binary that ``signoff run --only bench`` builds (Verilator), on the RTL and on a copy of the RTL with line 417 of ``rtl/top/srch_merge.sv`` changed from ``accepted_valid[0] <= 1'b1;`` to ``accepted_valid[0] <= 1'b0;``:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``job_boundary`` of commit ``384e04e``
     - ``job_boundary`` of commit ``f9857a6``
   * - as committed
     - pass
     - pass (29 report expectations)
   * - with the fault
     - pass (27 reports received)
     - fail: ``BENCH FAIL unexpected report 20a2be0c80000139 (test job_boundary, command 483, 24759.984 ns)``, an ASSIGN word of finger 50 at position 5616 (half chip 1404, the dropped candidate)

``signoff run --only lock,design,bench,coverage,mutants`` (signoff 1.6d, 8 cores) at commit ``f9857a6``:

::

    srch_top    bench 16 of 16; coverage lines 99.621 % (2104 of 2112), branches 99.053 % (941 of 950);
                mutants 28 of 30 (93.3 %) and 19 of 20 (95 %); survivors 15, 31 (all), 97 (control)
    srch_slice  bench 14 of 14; coverage 100 % and 100 %; mutants 26 of 30 (86.7 %) and 19 of 20 (95 %)

The same run of the top at commit ``384e04e`` gave the same coverage, mutant figures and survivors: the fault is not in signoff's draw, so the draw's figures do not change.

Build and sign-off with the step
--------------------------------

One invocation of ``make -k -j3 signoff SIGNOFF_ARGS=--record`` on a fresh clone of ``e66c991`` (the step and this record's first version; RTL, constraints and flow of ``f7b0b0f``), with an empty build folder and the locked limits beside the clone, on a new machine of the same kind (15 cores). It started at 02:41 and ended at 05:36 (175 min wall time), and was not stopped or resumed. As in r32, the one target that failed was ``release-targets``, on the latest ``clk`` arrival that ``signoff/pending`` lists.

::

    SIGNOFF PASS srch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS srch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  gatesim      22 of 22 items passed (slice)
    PASS  gatesim      24 of 24 items passed (top)
        synth/test=job_boundary  passes from seed1, seed2, seed3, ones
        final/test=job_boundary  passes from seed1, seed2, seed3, ones
    FAIL  latest flat clk arrival at SS: 473.5000 ps, above 450.0000 ps
    FAIL  release 1.3 targets: 1 of 9 missed (clk_latest_arrival_ps)

``signoff run --release`` afterwards, each with its own ``--out``, each passing ``lock``:

::

    SIGNOFF PASS srch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS srch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``--record`` wrote the same figures to ``runs/signoff.csv`` as r32 did, so the file did not change. The own checks' verdict lines give r32's figures: flat setup +10.2 ps, hold +5.0 ps at FF, ``clk`` 400.8 to 473.5 ps (skew 72.7 ps); static IR at peak VDDS 1.8029%, VSS 1.8483%, VDD 0.9140%; SLVT 0.7% and 1.3%; scan, reset and the four power-cycle cases passing; the hand-off read back in 11 sessions. r32's netlists and GDS are not on this machine, so the files were not compared byte for byte. Their SHA-256 digests begin: slice ``6_final.v`` ``f041c2f5f484d6b1``, GDS ``ed9325639ae42b29``; top ``6_final.v`` ``3d342ff6b602b285``, GDS ``0c9e665c9c8c1763``.
