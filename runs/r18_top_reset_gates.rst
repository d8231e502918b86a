Top closure, sixth round: reset gates that hold in four states, scan hops and strap clearance, routed
====================================================================================================

This round answers the three items that r17 left open in the flow: the four-state power-cycle simulation, which failed in ``sleep`` and ``power_load`` on an X-pessimistic reset in the tracker; the shift path from a lockup latch across slice 1 (-48.7 ps); and the floorplan, which the new netlists moved against the top's M6 straps. The RTL is r17's (``50b5d18``); the flow is that of commits ``3a7013e`` and ``edf3244``. Both levels were rebuilt from synthesis; the slice was routed and signed off, and the top routed, taken through the ECO and final stages, the hand-off and its sign-off run.

Changes and what each gained
----------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Result
   * - Synthesis maps every synchronous reset to a kit gate at its flop's D, after any hold multiplexer (``flow/synth.tcl``)
     - r16 and r17: ABC folded the tracker cursor's reset into NOR(B and c6, not c6), which is 0 in silicon but unknown in four states while c6 is, so ``u_track/cursor[6]_reg`` never became known after reset; about 600 registers and then an output turned unknown in ``sleep`` and ``power_load``
     - all three power-cycle cases pass on the synthesized netlists and on the final ones (below)
   * - The gate's form by level (``RESET_GATE``): NOR2 of the reset's active level and the inverted next value in the slice, AND2 of the next value and the reset's inactive level in the top, each module's reset through a driver of its own
     - AND2 gates on the slice port's own net left the reset tree to placement's repair, which chained 14 buffers across the slice: -69.25 ps at SS in the slice's final stage (``rst_n`` to ``u_walsh/u_walsh0/rdata[43]_reg``). The NOR2 form in the top let ABC share the inverted sample data between the queue's reset gates in the stretch and the encoder in the north band, so that the data crossed slices 0 and 1 three times: -47.34 ps at detailed placement, -139.26 ps after the tree, -28.29 ps at global route
     - slice: +14.17 ps at detailed placement, +21.20 ps at the final stage, signed off; top (AND2): +0.70 ps at detailed placement
   * - Synthesis lists the flops that ``rst_n`` or ``hresetn`` clears (``1_synth.resets.txt``), and the power-cycle simulation holds each to a known value on the first edge after its reset, the core's and each slice's
     - ``make xcheck`` checked the outputs and the slice links after reset, not every register, and passed on r17
     - 2,023 top flops and 1,759 slice flops checked; on r17's final netlists the check fails on ``u_track/cursor[6]_reg`` alone (2,017 of the top's flops placed there, the six that r17's netlist leaves unnamed set aside), as r16's diagnosis found
   * - A branch change over a hop longer than 50 um joins the two flops directly, without a lockup latch (``flow/scan_stitch.tcl``)
     - r17: -48.66 ps from ``scan_lockup0_62`` across slice 1 to ``g_slice[0].u_link/pk_ready_reg/SI`` in half a cycle, the merge branch 183 ps late; the latch's clock pin at 95.3 ps of slew
     - three hops of 127, 257 and 347 um without a latch; 67 + 63 + 2 lockup latches
   * - The south band, channels and stretch grow by rows, fewest first, until every slice edge is 0.45 um from the top's M6 straps (``flow/srch_top_floorplan.tcl``)
     - the slice grew two rows with the first reset gates and then came out 0.54 um shorter with the NOR2 form, which left slice 0's north edge 0.099 um from a strap, and then slice 3's whatever the stretch; r15's 43 route markers lay where that gap was 0.15 um
     - 8 + 5 + 6 + 4 rows: outline 90.72 x 753.03 um (68,315 um2, within the 68,500 um2 goal), least clearance 0.579 um; channels 9.99 and 10.26 um

Slice
-----

The slice's netlist with NOR2 gates: 5,082.5 um2 synthesized, outline 89.59 x 116.64 um (10,449 um2). Its final stage has setup +21.20 ps and hold +7.43 ps; its recorded sign-off run on commit ``3a7013e`` ends ``SIGNOFF PASS srch_slice: 28 passed``. Commit ``edf3244`` leaves the slice's netlist byte for byte as it was, so that run stands.

Top: placement to global route
------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Worst path
   * - detailed placement, NOR2 top
     - -47.34
     - -463.9
     - -7.92
     - ``u_sample/data[18]_reg`` to the write queue, through an inverter in the stretch and the encoder in the north band
   * - detailed placement, AND2 top
     - +0.70
     - 0
     - -11.52
     - the AHB address to the register file
   * - clock tree, with repair
     - -94.33
     - -427.6
     - +8.55
     - ``u_sample/chip_valid_reg`` to the write queue, the north band's registers on their late port branch
   * - global route
     - -25.88
     - -90.9
     - +10.01
     - ``u_merge/fill[3][2]_reg`` to ``u_merge/word[7]_reg``, in the stretch

Global route has no overflow.

Top: detailed route, ECO and final
----------------------------------

Detailed routing on twelve threads took 2 h 15 min (peak 29.9 GB). The violations fell from 16,058 after the first pass to 2,236, 1,444, 136 and 81, then to 36, 9 and 2, and two stayed to the last pass: a metal-spacing and an end-of-line marker on M6 between ``clknet_port_476``, a port branch of the top's clock tree, and slice 1's abstract at 89.64, 614.74 um, inside the 0.54 um strip along the slice's east edge that the abstract leaves open. The global route gives those strips no capacity on M2 to M6, but the detailed router does not keep to it; a routing blockage over the strips is the fix for the next round.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - detailed route, extracted
     - -10.30
     - -94.2
     - +0.73
   * - after the ECO stage (and in the final stage)
     - -5.05
     - -11.2
     - +0.73

The ECO stage's clock step made 42 swaps on private clock branches, its slew rounds 10 swaps with 10 drivers still over 320 ps, and its setup rounds 28 swaps; 80 cells in all, SLVT 10.6% of the cells. Hold needed no swap: r17's hold misses (-8.6 ps) do not come back on this route.

Sign-off of the top
-------------------

The whole run on the final database (``signoff run signoff/srch_top.toml --record``, on ``edf3244`` with this round's records uncommitted) ends ``SIGNOFF FAIL srch_top (not signed off): 25 passed; failed: routing, electrical; open: slack, clocks``. DRC, crossings, equivalence, LVS, gatesim, power (147.2 mW with the four slices), IR, mutants, goals (68,315 um2) and the port-register skew pass, and hold passes at every corner. The rows for electrical and routing in ``signoff/pending`` were written while the run went on, after it had read the list, so it counts those two as failed rather than open. A run of the four checks alone with the rows in place (``signoff run --only electrical,routing,slack,clocks`` with its own ``--out``, same database) ends with all four open and none failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, setup
     - -5.05 ps at SS on 3 of 17,623 endpoints, 11.2 ps in all
     - ``u_track/state[3]_reg`` to the code registers of tracker sets 0 and 2, after the ECO's flavour swaps ran out
   * - slack, hold
     - passes at every corner
     - 
   * - clocks, clock-pin slew
     - 111.1 ps at TT against 60 ps, 1 of 8,250 pins
     - ``u_report_out/skid_data[10]_reg/CLK`` in the south port band
   * - electrical, slew
     - 10 pins over 320 ps at SS, worst ``strip_buffer_165/A`` 628.9 ps
     - the broadcast net ``job_data[61]`` runs 247 um along the stretch from ``u_dispatch/_4260_`` (BUFx4) at its south end to the north strip buffer, with no repeater between
   * - routing
     - 2 markers on M6
     - the clock branch in slice 1's open edge strip, above

Power-cycle and the project's checks on this flow's netlists
------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state power-cycle simulation, final netlists of r18 (``make power-cycle``, each case in its own folder)
     - pass: ``sleep`` (six off periods of every slice over 2,737 cycles, 10,948 clamp checks, 7,608 top registers known and kept, 27 resets with every reset flop known), ``power_cycle`` (three off periods, 1,647 cycles, 6,588 clamp checks, 6,433 registers, 14 resets) and ``power_load`` (two off periods, 8,546 cycles, 34,184 clamp checks, 7,443 registers, 9 resets)
   * - flat timing (``make flat-timing``)
     - setup -5.0 ps at SS (the tracker paths above); hold +0.7 ps at SS and +1.6 ps at FF; ``clk`` skew 192.0 ps (insertion 494.6 to 686.6 ps) against the project's 88.9 ps (r17: 241.7 ps); ``hclk`` 54.2 ps
   * - Vt mix, slice clock tree, bumps, UPF against the netlist
     - pass: SLVT 14.2% (slice) and 10.6% (top); slice skew 48.2 ps, insertion 226.2 to 274.3 ps; bump assignment; every slice output clamped by its own isolation register
   * - hand-off (``make handoff``)
     - built and read back (11 sessions) from this round's final databases
   * - static IR across the levels (``make ir-sum``)
     - pass: VDDS 0.198% + 1.756% = 1.954%, VSS 0.124% + 1.715% = 1.839%, VDD 1.174%, against 3%
   * - four-state power-cycle simulation, synthesized netlists of ``edf3244`` (top with AND2 gates, slice with NOR2 gates)
     - pass: ``sleep`` (six off periods of every slice over 2,737 cycles, 10,948 clamp checks, 7,608 top registers known and kept, 27 resets with every reset flop known), ``power_cycle`` (three off periods, 1,647 cycles, 14 resets) and ``power_load`` (two off periods, 8,546 cycles, 9 resets); the top with NOR2 gates passed the three as well
   * - the same on r17's final netlists, as a bad input
     - ``sleep`` fails: 607 top registers and one output unknown, and the reset check finds ``u_track/cursor[6]_reg`` unknown after the core reset
   * - four-state reset (``make xcheck``), RTL and synthesized netlists
     - pass
   * - scan shift (``make scan-sim``) on the stitched netlists
     - pass: two chains in the slice, eleven at the top
   * - CI (``.ci/run`` from a clean clone, empty home)
     - passes on the tree of ``3a7013e`` (8 min 20 s), on ``edf3244`` (6 min 55 s) and on ``266d920`` (7 min 20 s)

Open, for the next round
------------------------

- A routing blockage on M2 to M6 over the slices' open edge strips, so that the detailed router keeps out of them as the global route does (the 2 markers).
- Repair of the strip nets inside the stretch: ``job_data[61]`` runs 247 um from the dispatcher's BUFx4 to the north strip buffer with no repeater (the 10 slew pins).
- The clock pin of ``u_report_out/skid_data[10]_reg`` in the south port band (111.1 ps at TT) and the three tracker setup endpoints (-5.05 ps).
- One reset-gate form for both levels, which needs the slice rebuilt and signed off again.
- The clock skew across the hierarchy, 192.0 ps flat.
