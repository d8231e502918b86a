Top closure, first round
========================

This round took the findings of the first full pass (r12) to their causes: RTL changes after freeze for the checks that failed, cells placed by hand where the floorplan decides their timing, buffers for the wires that cross a slice, a rework of the top's tree stage, and corrected slice views. The top was rebuilt from synthesis twice; the second rebuild is the one that the figures at the end come from.

RTL after freeze
----------------

Each change answers a failing check or a timing report of r12 (commit ``195eba5``):

.. list-table::
   :header-rows: 1

   * - Finding (r12)
     - Change
   * - ``rpt_data`` outputs -41.8 ps in the flow, registers in the stretch driving 240 um over slices 2 and 3
     - ``srch_report_out``, a two-entry skid stage in the south port band, with a registered ready towards the report unit
   * - ``iso_en`` to slice 3's link, -40.7 ps, the worst setup path
     - ``srch_iso``, one isolation register per slice beside its clamps, fed a cycle earlier; an ``ISOLATE`` state, so the clocks stop a cycle after the clamps close
   * - power-cycle simulation: the slices' ``scan_out`` unknown after wake; flat timing -103.1 ps on slice 0's ``scan_out``
     - every scan output through a kit AND gate with ``test_mode`` at its port
   * - rtl check: ``launch_length[0]`` made a constant by synthesis
     - a reset for ``pass_length``
   * - gatesim from all ones: the credit assertion fires before the slice's first reset
     - the assertion waits for that reset (simulation only)

The bench passes all eleven runs, and the top's coverage and mutants pass (27 of 30 and 19 of 20). Mutant 15 holds one clamp gate of slice 1 open (``g_slice[1].u_clamp.g_bit[44]``, bit 2 of the peak word's tag). It is not new: it survives in every earlier mutants run of the top. The bit reaches only the merge's peak queue, which takes it when ``pk_valid`` is high, and that clamp still works, so no output of the top ever differs; the proof that would set it aside does not finish on the full design. The power-cycle simulation's clamp check sees such a fault (``POWER_FAULT``), but it is not part of the mutant run, so the survivor stands as a listed weakness of the bench.

Wires across the slices
-----------------------

In r12 the 89 slew misses at SS were led by the dispatcher's job word (``u_dispatch/_4291_`` to ``_4301_``, ``BUFx2``, up to 901 ps), which reaches all four slices from the stretch. Design repair had left those nets alone at every stage, and did so again when run by hand on the placed top with ``-max_wire_length 150``: it passes by nets that have a slice's pin on them. ``flow/strip_buffers.tcl``, run in the top's own detailed-placement stage, gives every net that crosses a slice or reaches one a buffer at each open region it passes (port bands, channels, stretch), at the region's edge towards the driver, and one at each edge of the driver's region where the net goes on or meets a slice, so that no net that repair must mend has a slice's pin on it. On the rebuilt top it added 1,915 buffers on 1,018 nets, and the slew misses after placement fell to 14, none over 370 ps, beside four on ``scan_en`` whose ideal slice view has no buffering. Timing repair at the top runs without buffer removal, which took the first version's buffers out again.

Each slice output now meets its clamp at the pin: the clamp is placed there by the floorplan, and the net between is kept from repair, since the hand-off's UPF check found placement and hold buffers between 216 of 236 slice outputs and their clamps in r12, on VDD with their inputs floating while the slice is off.

The clock tree
--------------

Each slice's clock gate now stands beside the slice's clock pin, so the slice takes its clock with a fast edge. Two further changes were tried in the tree stage.

Whole-tree balancing. Every group of registers off a common arrival, each slice counted at its clock pin plus its own insertion (217 ps at SS), was given a branch of its own from a net higher in the tree. On the first floorplan it narrowed the top's registers from 609 to 853 ps to 645 to 785 ps (132 groups at 30 ps). On the new floorplan it found 495 to 576 groups, and their new branches loaded the tree under each other: after ten rounds 320 to 378 groups were still off, and some branches had grown to 29 stages. It was withdrawn.

Port branches. The sample input registers and the report output stage now stand in the port bands, 370 um from the clock pin. A port branch was built with its delay stages beside the source net's driver, so one small stage drove the whole distance, and those groups stayed 80 to 140 ps late whatever source they took (``clknet_leaf_207``: 811.7 ps from the root's own net, against a mean of 671.1 ps). A branch longer than 110 um now spreads its stages along the way as ``BUFx6f`` repeaters, and every port group came within 19 ps of the mean at SS, against sign-off's 44.45 ps.

After the tree of the first rebuild, setup was -139.93 ps and hold +8.95 ps:

::

   rpt_ready (input)            u_report_out/_792_/ENA (ICGx1_ASAP7_75t_R)  -139.93
   smp_valid (input)            u_sample/_2948_/ENA (ICGx1_ASAP7_75t_R)      -55.58
   rpt_ready (input)            u_report_out/out_data[11]_reg/D               -48.96
   u_sample/chip_sync_reg/QN    u_timebase/_6961_/ENA                         -38.81

A clock gate's enable is checked against the gate's own clock, which the tree reached about 340 ps before the registers under it, and these enables come from the link pins with 400 ps input budgets. Synthesis now puts no clock gate in ``srch_sample`` and ``srch_report_out`` (commit ``a363619``).

Global routing
--------------

The first rebuild's global route ended with 912 overflow (``GRT-0116``), all of it in the south port band and over the edge of slice 3 above it, on the report output stage's nets and ``rpt_data``:

::

   violation type: Horizontal congestion
       srcs: net:u_report_out/_091_ net:rpt_data[46] net:net10102
       comment: capacity:0 usage:3 overflow:3
       bbox = (40.4700, 5.7000) - (41.0400, 6.2700) on Layer -

The pins had been placed two tracks apart, so the 66 report pins took 6 um of the south edge with 130 registers beneath them in a band of 5 um. The link pins are now at least 1.25 um apart and spread over their edges.

Placement of the second rebuild
-------------------------------

With the pins spread and no clock gates on the link registers, placement (ideal clocks) read -165.97 ps from ``smp_valid`` to ``u_sample/smp_ready_reg`` and -112.38 ps to the data registers. ``smp_ready``'s next value depends on the write queues' counts in the stretch, so with its register fixed in the north band the path from ``smp_valid`` crossed the strip twice (740 um) in the 489 ps that the input budget leaves. ``smp_ready`` and the accepted-word and sync flags are now left to the placer, with the write queues; only the 64 data registers stay in the band.

The link registers' load-enable gates then followed the shared accept signal into the stretch, and ``smp_valid`` still crossed the strip twice (-111.27 ps to ``u_sample/data[62]_reg``). Each link register's D gate is now placed with it in its band, and placement read -9.10 ps, on the core reset's way to the ``smp_ready`` output.

Slices on the tree
------------------

The tree stage of the second rebuild showed what the slices' clock gates beside their pins had exposed: the tree builder put each gate on a short branch of its own, while the register tree took its delay buffers. At FF slice 3's clock pin was reached at 207 ps and its link registers at 548 ps, and hold into the links missed by up to 131.07 ps; 1,121 hold buffers did not mend it::

   u_slice3/pk_data[37]  g_slice[3].u_link/pk_data[37]_reg/D   -131.07
   u_slice0/pk_data[37]  g_slice[0].u_link/pk_data[37]_reg/D   -123.08
   u_slice1/pk_data[49]  g_slice[1].u_link/pk_data[49]_reg/D    -57.14

``port_clocks::balance_slices`` now counts each slice's registers at its clock pin's arrival plus its own insertion (midway between the view's clock tree paths at the 20 ps of slew that the gate delivers, 200.2 to 246.3 ps at SS) and gives the slice's gate a branch from a later net until they meet the mean of the top's registers:

.. list-table::
   :header-rows: 1

   * - Slice
     - Registers before (ps, SS)
     - After (ps, SS)
     - Branch
   * - 0
     - 588.0
     - 649.9
     - 3 stages from ``clknet_leaf_4_clk``
   * - 1
     - 615.0
     - 645.5
     - 5 stages from ``delaynet_39_clk``
   * - 2
     - 600.2
     - 648.8
     - 5 stages from ``delaynet_85_clk``
   * - 3
     - 587.5
     - 650.0
     - 3 stages from ``clknet_leaf_23_clk``

The mean of the top's registers was 643.7 ps.

After the tree stage of the second rebuild (repaired, extracted by placement estimates), setup was -57.24 ps and hold -91.68 ps at FF:

::

   u_reset_sync/rst_n_out_reg/QN  smp_ready (output)                    -57.24   setup, SS
   smp_valid (input)              u_sample/pending[1][2]_reg/D          -36.13   setup, SS
   u_reset_sync/rst_n_out_reg/QN  rpt_valid (output)                    -19.08   setup, SS
   u_slice3/pk_data[37]           g_slice[3].u_link/pk_data[37]_reg/D   -91.68   hold, FF
   u_report_out/out_data[6]_reg   u_report/rpt_valid_reg/SI             -82.81   hold, FF (shift path)

The slices meet the mean at SS, but at FF their own insertion is shorter against the top's tree, which the balancing at SS does not see, and hold into the links still misses. The link outputs' valid and ready are gated at the ports by the synchronised core reset, whose register stands in the stretch 370 um from both link edges, and the sample link's write-queue counts take ``smp_valid`` across the strip. 32 groups of port registers stayed more than 12 ps off the mean (the worst 61 ps late, against sign-off's 44.45 ps): the slices' new branches loaded the tree under the port branches' sources.

State at the end of the round
-----------------------------

With the link pins spread, the second rebuild's global route ended with no overflow on any layer (M2 35%, M3 44%, M7 26% of their capacity), against 912 in the first. After the repair with the global route's wires, setup was -17.78 ps (inside the peak merge, ``u_merge/fassign_entry[7]_reg`` to ``candidate[1][32]_reg``; TNS -462.83 ps), hold +9.42 ps with 1,038 hold buffers, which mended the links' hold at FF, and no slew, capacitance or fanout miss; the paths of the tree stage (the core reset to the link outputs, ``smp_valid`` to the write queues) were mended by the repair. Detailed routing was started on it at the end of the round; no routed database, GDS or sign-off run of the top on the current RTL exists, and flat timing, the power-cycle simulation on final netlists and the scan shift simulation have not been run on it. The slice's whole sign-off run on its r11 database with the new views ends ``SIGNOFF PASS`` (28 checks passed). The CI dry run from a clean clone passed on commit ``0279309``.

Open, for the next round: the detailed route, the top's sign-off, flat timing and the power-cycle and scan simulations on the final netlists; setup inside the peak merge at global routing (-17.78 ps); the slices' branches balanced at SS only, whose hold at FF the repair mended with buffers; the port groups left off the mean (the worst 61 ps at the tree stage); and the whole-tree skew, for which a designed trunk is needed. The ECO stage on the routed database (``flow/eco.tcl``, with its rules in ``flow/eco.mk``, which the Makefile does not include yet) was tried on r12's routed top at four threads: its repair took setup from -49.74 to +1.88 ps and hold from -19.59 to +10.01 ps before routing (on r12's parasitics for the old nets, so optimistic), with 44 slew buffers and 282 hold buffers, but no run finished its detailed route. With the routed nets held as special wiring a pass took 24 to 34 minutes, and the best run stopped at 28 violations (mostly M2 shorts) after about 78 minutes; the version that also reroutes nets with M2 over new cells has not run to its end. Extraction in the stage's own session drops the router's 80,059 patches, so it extracts in a session of its own.

Slice views
-----------

The top with the slice's timing view read slice 0's ``scan_out`` path 53.4 ps better than flat timing (r12). Re-timed term by term on r12's netlist and parasitics:

.. list-table::
   :header-rows: 1

   * - Step (SS, slice 0 ``scan_out`` to ``scan_out[3]``)
     - Slack (ps)
     - Change (ps)
   * - top with the view, as in the flow
     - -49.74
     -
   * - output load no longer counted twice
     - -40.32
     - +9.42
   * - arcs at the clock-pin slew the top delivers (377 ps)
     - -91.27
     - -50.95
   * - flat, budgets from the same reference register
     - -91.72
     - -0.45
   * - flat, budgets from its own reference register
     - -103.10
     - -11.38

The view's arcs were scalars taken at zero clock-pin slew, and slice 0's clock pin saw 377 ps over the 128 um from its gate. The slice SDC's 3 fF output load was kept in every clock-to-output arc and added again at the top. The routed views are now written at eight clock-pin slews and their input checks measured at eight data-pin slews, joined into one Liberty (``flow/merge_timing_model.py``). Over all 1,148 pin checks at SS and FF the new view reads setup within -2.6 to +5.6 ps of flat timing and hold into the slices within 2.3 ps. Hold out of the slices still reads 9 to 19.5 ps optimistic at SS, since one clock-to-output arc serves both checks, so flat timing stays the check for it.
