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

Not run: the gate-level simulation (sign-off ``gatesim``) of the new step.
