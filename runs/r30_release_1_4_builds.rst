r30: release 1.4 builds after the repairs
=========================================

Three builds ran on this machine after the repairs of r29, each in a build folder of its own with the locked limits beside the clone.

- **A** is ``make -k -j3 signoff SIGNOFF_ARGS=--record`` started on a fresh clone of ``f4b68fd`` with an empty build folder. A session end stopped it after the slice's stages, and it was resumed in the same folder on ``4515818``, which changes records and documents alone. Every stage's inputs were therefore those of ``f4b68fd``. It is not one invocation.
- **B** is the same on a fresh clone of ``6c22995`` (the slice's tree on BUFx16f, the die's edge beside the slices kept from routing below M7). It was stopped during the top's detailed route, once A had shown the slew fault below and B's global route had shown the slice gates' slow edge.
- **C** is one invocation on a fresh clone with an empty build folder, started on ``d31d3f5`` (B and ICGx4 slice gates). While the slice's stages ran, the clone was moved to ``7b3e83e`` (the global route's second slew repair) and then to ``596fd68`` (the two pending rows that A had met). The first change is read only by the top's global route and the second only by sign-off, and neither had started, so C's stages are those of ``596fd68``.

C started at 17:51. Its clone was moved at 18:07 and 18:32.

Verdicts
--------

Build A (``f4b68fd``'s flow):

::

    SIGNOFF PASS srch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL srch_top (not signed off): 26 passed; failed: ir, slack, electrical
        fail slew/func/SS: 9 pins over; worst place5755/A 0.3575 ns (at most 0.32), place6955/A 0.3549 ns (at most 0.32)
        fail pending/hold/*/FF: nothing fails under the pending row srch_top:slack:hold/*/FF: remove the row
        fail pending/drop/*: nothing fails under the pending row srch_top:ir:drop/*: remove the row
    PASS  ir VDDS: slice 0.1329 + top 1.6349 = 1.7678 % (12.33 mV) at peak power, at most 2.4 %
    PASS  ir VSS: slice 0.1236 + top 1.6190 = 1.7426 % (12.17 mV) at peak power, at most 2.4 %
    PASS  ir VDD: top 1.0589 = 1.0589 % (7.41 mV) at peak power, at most 2.4 %
    POWER PASS in sleep, power_cycle, power_load and wake_irq
    PASS  flat setup at slow: worst slack 1.0 ps
    PASS  flat hold at fast: worst slack 4.1 ps
    PASS  flat clk: skew 79.5 ps, at most 88.9 ps; insertion 473.2 to 552.7 ps
    FAIL  latest flat clk arrival at SS: 552.7000 ps, above 450.0000 ps
    FAIL  slice power: 27.0839 mW, above 26.7644 mW
    FAIL  top setup slack at SS: 0.9730 ps, below 10.0000 ps

Build C (``596fd68``):

::

    SIGNOFF PASS srch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL srch_top (not signed off): 27 passed; failed: slack, electrical
        fail slew/func/SS: 3 pins over; worst strip_buffer_201/A 0.3576 ns (at most 0.32), strip_buffer_1977/A 0.3437 ns (at most 0.32)
        fail setup/func/SS: -0.002113 ns (at least 0), scan_in[3] to u_slice0/scan_in[0]; 1 of 17820 endpoints miss
    PASS  ir VDDS: slice 0.2126 + top 1.5903 = 1.8029 % (12.59 mV) at peak power, at most 2.4 %
    PASS  ir VSS: slice 0.2730 + top 1.5753 = 1.8483 % (12.91 mV) at peak power, at most 2.4 %
    PASS  ir VDD: top 0.9137 = 0.9137 % (6.40 mV) at peak power, at most 2.4 %
    PASS  clk: skew 47.5 ps, at most 88.9 ps
    PASS  clk: insertion 260.0 ps, at most 444.5 ps                                   (slice)
    FAIL  flat setup at slow: worst slack -13.9 ps, total -23.4 ps
    PASS  flat hold at fast: worst slack 5.0 ps
    PASS  flat clk: skew 75.6 ps, at most 88.9 ps; insertion 419.4 to 495.0 ps
    PASS  power intent, bumps, SLVT share (0.6% and 1.3%), hand-off read back in 11 sessions
    POWER PASS in sleep, power_cycle, power_load and wake_irq
    PASS  flat clk skew at SS: 75.6000 ps, at most 88.9000 ps
    FAIL  latest flat clk arrival at SS: 495.0000 ps, above 450.0000 ps
    PASS  top's own clk tree power: 3.9389 mW, at most 6.1814 mW
    PASS  slice cell leakage: 0.0229 mW, at most 0.0475 mW
    PASS  top cell leakage: 0.0469 mW, at most 0.1132 mW
    PASS  slice power: 26.2153 mW, at most 26.7644 mW
    PASS  top's own power: 25.0701 mW, at most 29.6269 mW
    FAIL  slice setup slack at SS: 9.8150 ps, below 10.0000 ps
    FAIL  top setup slack at SS: -2.1130 ps, below 10.0000 ps

C took 2 h 56 min and ended ``Target 'signoff' not remade because of errors``. Its recorded figures went to the clone's ``runs/signoff.csv``, and the committed file keeps release 1.3's, since C is not signed off.

Findings
--------

The repairs of r29 hold. In A, the four power-cycle cases pass on the final netlists of the new RTL. Hold at FF passes at the top with the global route's wider margin into the slices. With M7 straps at 8.1 um, the top's share of the drop at peak is 1.635% (VDDS) and 1.619% (VSS) against its 1.9%. Sign-off then failed on the two rows that had stood for them in ``signoff/pending``, so ``596fd68`` removes them.

Both builds fail sign-off's slew limit at the top, and the cause is the same in both. Wires that cross a slice run on M3 along the die's edge instead of on M7. In C, ``strip_net_202`` crosses slice 1 on 120 um of M3 at x = 90.37 um, with 54 um of M2 and 54 um of M4 to reach the edge, and its load sees 357.6 ps at SS in sign-off, behind a BUFx24. The global route's guides already put it there. C's global route has 130 nets with guides on M2 to M6 along the slices' edges, and r28's had 120. So neither the adjustments on the slices' open strips nor those on the die's edge (``6c22995``) keep these wires off the lower layers. r28 passed because none of those wires ended over the limit. The denser M7 straps of ``8b4dda6`` take 14% of M7's capacity (1,064,307 to 911,901 in the global route's table), which makes such detours likelier. The second slew repair at the end of the global route (``7b3e83e``) left 7 pins over the limit on the final global routes, against A's 10. After routing, the ECO's flavour swaps could not bring the three edge wires down, since their drivers already had the fastest flavour.

C's setup miss at the top is one port path, ``scan_in[3]`` to ``u_slice0/scan_in[0]``, -2.1 ps. Slice 0's clock stood 15.3 ps late of the mean after the ECO's clock step, and the port's budget counts from the mean. Flat timing reads -13.9 ps on the same port's path into slice 0, ``scan_in[3]`` to ``u_slice0/chip_data[27]_reg`` through the slice's ``scan_in[0]``. (An earlier version of this record named the ``hclk`` to ``clk`` path from ``u_ahb/bus_addr[0]_reg`` to ``u_regs/bus_rdata[5]_reg`` here, which is the first path in flat timing's report and has +12.33 ps; r31 corrects it.) In A, the same crossing held the top's setup in sign-off to +0.97 ps (``u_ahb/bus_addr[8]_reg`` to ``u_regs/counter[10][9]_reg``). The flow's own reports read the top's worst setup at +11.01 ps after the ECO and +10.09 ps in the final stage, so the flow saw neither miss.

At peak, each slice draws 30.34 mW in C against 31.19 mW in A, and the top 159.16 mW against 162.61 mW.

The latest ``clk`` arrival (attempt 1 of the release's repair)
---------------------------------------------------------------

r28 read 524.3 ps. The target is release 1.3's 492.0 ps, within the release's own 450 ps. In A, with the old slice tree and a trunk stage whose global route put the slice gates late, the common arrival was 505.9 ps, and flat timing read 473.2 to 552.7 ps. The late end was the top's own timebase leaves.

The slice's tree was the builder's default: clusters of 20 pins on BUFx8, seven levels, registers 241 to 264 ps after the pin on A's routed slice, and a view insertion of 207.3 to 250.0 ps. Eleven runs of the tree step alone on A's placed slice compared cluster sizes, diameters and buffer lists. Clusters of 30 within 45 um on BUFx16f gave the best latest register at placement's estimate: 284.8 ps against 316.0 ps. On C's routed slice the registers end at 249.7 ps, and ``make clock-tree`` reads 260.0 ps of insertion against A's 279.0 ps. The view's insertion is 179.0 to 223.5 ps.

The larger root loads the slice's clock pin with 11.7 fF against 8.6 fF. B's global route showed the top's ICGx2 (R) driving the pin with 97 ps of slew and 63.8 ps of delay, so C uses ICGx4 gates. C's trunk stage still read the slice gates at 271.5 to 294.7 ps on its global route, with slice 0 padded one stage past the others, and set the common arrival at 485.6 ps. After routing, the ECO's clock step read the slices 35.8, 17.7 and 15.4 ps late of the mean (slices 0, 1 and 2) and moved them to 15.3, 7.5 and 5.2 ps. It read the ``clk`` window at 419.4 to 495.8 ps.

Flat timing in C reads 419.4 to 495.0 ps. Skew is 75.6 ps, met, and the row for it leaves ``signoff/pending``. The latest arrival is 3.0 ps later than release 1.3's 492.0 ps. One attempt does not meet the target, and the row stays in ``signoff/pending`` with C's figure. Two reasons remain:
- the trunk balances on global routes, and after routing the ECO's clock step found slices 0 to 2 15 to 36 ps late of the mean;
- the balancing pads in whole stages of about 25 ps and overshoots, which left slice 0 one stage late.

Not done
--------

- No ``signoff run --release``, since the top is not signed off.
- B was stopped during its detailed route, so it has no routed figures.
- The second slew repair and the edge adjustments were judged on C alone. Their effect on the detailed route was not seen apart from the rest of C's changes.
