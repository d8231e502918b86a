Top closure, second round: the rebuilt top routed and signed off
================================================================

This round routed the top that r13 had brought to global routing (flow as of commit ``a3b018c``, RTL of ``195eba5``), added an ECO stage on the routed database, and ran the top's whole sign-off, flat timing, the power-cycle simulation and the hand-off on the final databases of the current RTL for the first time. The top is not signed off. The figures come from the flow as of commit ``6c1039b``, whose only change to the database is the ECO stage.

Detailed route
--------------

Detailed routing took 2 h 09 min on twelve threads, with a peak of 25.8 GB, and ended clean:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 10,937
     - 1,677
     - 1,067
     - 22
     - 2
     - 2
     - 0

Timing moved against the global route's estimate, on both checks (SS setup, FF hold, ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - global route (r13)
     - -17.78
     - -463
     - +9.42
     - 0
   * - detailed route, extracted
     - -51.33
     - -2,199.5
     - -32.11
     - -1,279.0
   * - after the ECO stage
     - -51.30
     - -271.9
     - -30.45
     - -1,045.4

The worst setup paths run from ``smp_valid`` to the sample link's write-queue counts (``u_sample/pending[1][2]_reg``), which the placer keeps in the stretch 370 um from the north band; the worst hold paths run from the top's link registers into slice 0 (``g_slice[0].u_link/bc_data[9]_reg`` to ``u_slice0/bc_data[9]``)::

   clkbuf_leaf_4_clk/Y      63.76  153.82
   clkbuf_port_2/Y          83.87  263.51   one stage over the gate branch's long wire
   g_slice[0].u_icg/GCLK    22.99  304.14
   u_slice0/clk              0.99  305.13
   library hold time       101.33  414.47   the slice's own insertion and its register's hold
   data arrival                    384.02
   slack (VIOLATED)                -30.45   hold, FF

The ECO stage
-------------

``flow/eco.tcl`` runs on the routed database before the final stage. It swaps cells between the kit's R, L and SL flavours, which share outline and pins, so no wire changes and nothing is routed again: faster flavours on the setup paths at SS, slower ones on the hold paths at SS and FF, each swap only where the other check keeps 10 ps at the cell's outputs, and no swap to SL beyond 33% of the cells. Latches, clock-network cells and hand-placed cells are left alone. On the top it swapped 226 cells and left SLVT at 13.1%, taking setup TNS from -2,199.5 to -271.9 ps and hold TNS from -1,279.0 to -1,045.4 ps; neither worst path has a cell left to swap.

The session's incremental timing read the fast corner's setup up to a period off after swaps (-1,360.65 ps on r12's database), which a new session on the written database did not, so the stage reports its figures from a session of its own. The earlier version of the stage, which inserted hold buffers and routed the changed nets again, was withdrawn: with the routed nets held as special wiring a pass of the router took 24 to 34 minutes on four threads, and no run ended clean (r13). Hold misses that need buffers remain open.

Sign-off of the top
-------------------

The first whole run on the final database (``signoff run signoff/srch_top.toml --record``, commit ``6c1039b``) ended ``SIGNOFF FAIL srch_top: 22 passed; failed: rtl, drc, levels; open: gatesim, slack, clocks, electrical``. The rtl check failed only because its pending row was stale, and gatesim from all ones failed on the slice's job-controller assertion at time 0. Commit ``7bce208`` makes the slice's remaining assertions wait for the slice's first reset (simulation only, with both synthesized netlists unchanged) and brings the pending list up to date. ``--only gatesim`` then passed all 22 runs. The recorded run on that commit, after the slice's own run, ends ``SIGNOFF OPEN srch_top (not signed off): 25 passed; open: drc, slack, clocks, electrical``. Equivalence, LVS, routing, crossings, the bench on the netlists, gatesim, mutants, power and IR pass. Peak power is 148.0 mW with the four slices. The slice's recorded and release runs on the same commit end ``SIGNOFF PASS`` (28 and 29 checks passed), and the top's release run ends ``SIGNOFF FAIL srch_top (not signed off): 26 passed; failed: drc, slack, clocks, electrical``, since the release bars fail every open item. What is open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, setup
     - -40.62 ps at SS, 33 endpoints
     - ``smp_valid`` to the write-queue counts in the stretch
   * - slack, hold
     - -30.45 ps at FF, 83 endpoints; -15.5 ps at TT; -5.1 ps at SS
     - the top's link registers into slice 0, the sample link's shift path, and ``smp_data`` into the north band
   * - clocks, port skew
     - 80.3 ps at SS (limit 44.45 ps), 65 of 206 port registers
     - the north band's sample registers at 685 ps against a mean of 605 ps
   * - clocks, clock-pin slew
     - 169.6 ps at TT (limit 60 ps), 8 pins
     - the slices' isolation registers, placed at each slice's clock pin
   * - electrical, slew
     - 22 pins over 320 ps at SS, worst 496 ps
     - placement's repair buffers and strip buffers whose wire crosses a slice
   * - electrical, port buffers
     - ``scan_out[0]`` to ``scan_out[2]``
     - the test-mode AND gate drives the port with no buffer between
   * - drc
     - 2 markers of V7.M7.EN.1, at (89.94, 249.69) and (90.00, 496.09)
     - the power grid ends an M7 strap 32 nm wide at the core's east edge with a V7 via on its end

Flat timing
-----------

``make flat-timing`` (both netlists, each slice copy with its own parasitics) reads setup -69.6 ps at SS on the same ``smp_valid`` path, hold -28.3 ps at FF into slice 0 and -1.8 ps at SS, and a ``clk`` skew of 314.8 ps (insertion 444.2 to 759.0 ps) against the project's 88.9 ps; ``hclk`` passes at 55.0 ps. The clock arrivals at SS, flat and without derates, at every register and clock-gate clock pin:

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Mean arrival (ps)
   * - the top's own (8,275 pins)
     - 643.4
   * - slice 0
     - 718.8
   * - slice 1
     - 658.6
   * - slice 2
     - 652.0
   * - slice 3
     - 719.8

The tree stage had met the mean with every slice at SS (645 to 650 ps, r13). Slices 0 and 3, at the strip's ends, now stand 70 ps later: their gate branches cross the port bands over long wires, which the tree stage timed with the estimated M5 clock RC and which routed slower. The same branches carry the slices' isolation registers, whose clock pins see 170 ps of slew.

Acceptance and hand-off on the final databases
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - static IR, both levels (``make ir-sum``)
     - pass: VDDS 0.170% + 1.793% = 1.962%, VSS 0.125% + 1.669% = 1.794%, VDD 1.146%, against 3%; each level within its share
   * - scan shift (``make scan-sim``)
     - pass: two chains in the slice, eleven at the top
   * - four-state reset check (``make xcheck``)
     - pass on the RTL and on the synthesized netlists
   * - UPF check on the final netlist
     - pass: each slice's 59 outputs meet their own clamps, enabled by their own isolation register (r12's netlist had buffers ahead of 216 clamps)
   * - SLVT share
     - slice 15.1%, top 13.1%
   * - power-cycle, ``sleep``
     - pass: 6 off periods a slice over 2,737 cycles, 10,948 clamp checks, 7,540 top registers known and kept
   * - power-cycle, ``power_cycle``
     - pass: 3 off periods, 6,588 clamp checks, 6,365 top registers known and kept
   * - power-cycle, ``power_load``
     - pass: 2 off periods over 8,546 cycles, 34,184 clamp checks, 7,375 top registers known and kept
   * - power-cycle, ``power_cycle`` with clamp bit 1 of slice 0 held open
     - fails as it must: 884 top registers and 1 output unknown, 30 clamp checks failed
   * - hand-off read back
     - pass, 11 sessions

The three power cases ran side by side, each in a folder of its own (``make power-cycle POWER_CASES=NAME CHECKS=...``).

Open, for the next round
------------------------

- The sample link's input path: ``smp_valid`` reaches the write-queue counts in the stretch within the input budget. Registering the accepted word and its valid in the north band, with the ready loop allowing for one more word in flight, is an RTL change after freeze with this report as its reason.
- The slices at the strip's ends: the tree stage must balance the slices' gate branches on routed or layer-true wire RC, or a designed trunk must reach the four gates at equal times. The same work is needed for the port groups in the north band.
- Hold buffers on the routed database: the flavour ECO cannot mend hold at slice 0's inputs or on the shift paths, so a routed ECO that converges is still needed.
- A buffer between each scan output's AND gate and its port.
- The power grid's M7 straps must end short of the core's east edge.
- The strip buffers' spans over a slice (117 um) and the repair buffers of placement that leave 330 to 496 ps of slew.
