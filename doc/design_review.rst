Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and received only the requirements and the plan. Each finding below came with a failing case, and the plan was changed for each. A second reading of the plan against the requirements added the cases S1 to S6, and I1 is a fault that a reading of the RTL found after the first integration. The last column names the testbench run (``+test=NAME`` of the top-level bench) or the flow step (``make`` target) that covers the case, or says that the check has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Every call on carrier 0: back-to-back passes starve the ring buffer's writes, and carrier 0's fingers are never replayed.
     - serious
     - A write queued behind a reader goes ahead once three words wait or the oldest has waited 4,096 cycles, taking one cycle as a bubble. A carrier with a ready tracker block starts no new pass until the replay has run.
     - ``one_carrier``
   * - R2
     - Passes aligned to 256-chip blocks waste up to 255 chips, 23.8 cycles per hypothesis at d = 1,000 and N = 2.
     - serious
     - A pass starts at its first job's symbol boundary. The top steps the block-table entry forward to the pass start. Jobs of one pass come from one search and differ by ``LANES``/4 chips of delay.
     - ``workload`` (both throughput figures)
   * - R3
     - With d = 300 a slice's short PN is a chip off for 300 chips after each period boundary.
     - serious
     - The broadcast carries the short-PN count. Slices and the tracker force their own delayed zero.
     - ``pn_wrap``
   * - R4
     - Bank words holding four lanes at one Walsh index need 1,024 reads per symbol from a single-port bank.
     - serious
     - A staging buffer collects four Walsh chips of one lane into each word.
     - ``workload`` (every PEAK word against the model, and the hypothesis interval)
   * - R5
     - A path at 47.75 chips is reported by two jobs and gets two fingers.
     - serious
     - A search's candidates are taken strongest first, and a candidate within one chip of an accepted one is dropped.
     - ``job_boundary``
   * - R6
     - The kit's SRAM models OR each write into the old word, so data past the first ring wrap is wrong and X stays X after power-up.
     - serious
     - The project's own model of each macro overwrites, starts unknown and reads unknown when disabled. Wrappers load read data only after a read.
     - ``workload`` (runs past the first ring wrap), and ``make power-cycle``, which passes on the synthesized netlists and has not yet run on the final netlists of the current RTL
   * - R7
     - A core reset alone loses the long-code phase.
     - serious
     - ``smp_sync`` marks chip 0 of the 80 ms period, and an armed long-code state is loaded there.
     - ``reset_core``
   * - R8
     - An AHB transfer in the first cycle after ``hresetn`` is lost in a synchroniser.
     - serious
     - ``hresetn`` is released synchronously by the fabric and used directly.
     - ``reset_ahb``
   * - R9
     - Slice scan chains get clocks and an open clamp only on some shift cycles.
     - serious
     - Slice clock gates take ``scan_en`` on their test-enable pin, ``test_mode`` holds the clamps open, and scan signals are not registered between ports and slices.
     - ``make scan-sim``, a flush through all eleven chains of the top with its four slices, passed on the placed netlists
   * - R10
     - Finger state is unknown after power-up.
     - minor
     - A 128-bit active register cleared by reset.
     - ``make xcheck``, on the RTL and the synthesized netlists, passed
   * - R11
     - Registered valid and ready at both ends drop words.
     - minor
     - Credit on the ``job_`` and ``pk_`` links.
     - ``backpressure``
   * - R12
     - Eighth-chip positions on half-chip samples dither a quarter chip.
     - minor
     - Early and late samples are interpolated between half chips.
     - ``tracker``
   * - R13
     - Finger state cannot name its user.
     - minor
     - The entry holds the user index, and the tracker fetches the mask at each visit.
     - ``job_boundary``
   * - R14
     - Three 42 um memories do not fit in one column of a 113 um slice.
     - minor
     - A row along the slice's far edge.
     - ``make check-slice`` (slice floorplan check)
   * - R15
     - The top's code generators were underestimated.
     - minor
     - Estimate raised to 1,200 cells. The first synthesis gave 4,049, and the plan's size of the top now rests on the synthesis.
     - ``make synth`` (first synthesis, plan, Size)
   * - R16
     - The threshold rule was cited from the wrong section.
     - minor
     - Cited as section 4.3.2.
     - no run, since the fix is a citation (plan, Thresholds)
   * - S1
     - A finger whose user sends Walsh 32 sees early and late sums near zero over a block and drifts on noise.
     - serious
     - Early and late values are summed coherently over the four chips of each of the finger's own Walsh chips, and the energies of those sums are added over the block.
     - ``tracker``
   * - S2
     - A job whose start count is below its delay has its short-PN mask slewed one chip too far.
     - serious
     - PN masks are slewed by d - 1 while the count is below d, in the slices and the tracker.
     - ``pn_wrap``
   * - S3
     - A core reset while the slices are off either opens the clamps on an unpowered rail or never wakes.
     - serious
     - The power controller resets to slices off with ``pm_sleep_ack`` high and wakes on levels.
     - ``sleep``
   * - S4
     - The second antenna's copy of a path never gets a finger.
     - serious
     - One profile entry for each offset and antenna, the antenna in the peak word, and masking only within one antenna.
     - ``job_boundary``
   * - S5
     - A mark after a core reset loads a stale or half-written long-code state.
     - serious
     - The second write arms the load, one mark uses it, and a core reset disarms it.
     - ``reset_core``
   * - S6
     - A weak path of an early batch takes the only free finger from a stronger path of a later batch.
     - serious
     - Candidates are held to the search's end and assigned strongest first, and a stronger path replaces the weakest finger when none is free.
     - ``job_boundary``
   * - I1
     - Candidates at the two ends of a full 64-job window (half chips 0 and 255) counted as neighbours, because the merge compared window delays in eight bits. Found by reading the RTL after the first integration.
     - serious
     - The distance is formed one bit wider.
     - ``job_boundary``

Release 1.3 clocking
--------------------

Release 1.3's clock trunk and power targets were reviewed in the same way against the requirements and the changed plan. The targets and the plan already held the fixes of T1 to T4. The third attempt of the trunk (run record r24) then made the fixes of T6 (the stage ``5_0_trunk`` pads again on a global route's wires), T8 (channel taps on the slices' spine), T10 (clock gate taps, which cut the leaf pads from 413 to 140), T11 and T12, and the routed trunk's table replaced the figures of T14. r25's sign-off measured the bands' port registers within 24.1 ps of the mean (T7). T5 stands as a missed target, and T9 and T13 as written. After r25, the ECO stage took a step that trims the window's ends by the flavour of their leaf drivers (r26), and release 1.3's build (r27) read the flat skew at 85.4 ps, which settles T6; T5's latest arrival stays missed at 492.0 ps, and hold at FF between the slices and the top (T8) passes at +3.1 ps flat.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Sign-off's ``leakage_power_mw`` counts each SRAM at 0.1289 mW, so the slice's three SRAMs give 0.3867 mW, more than 0.80 of the slice's whole 0.4461 mW (0.3569 mW), and no change to the cells could meet the leakage target.
     - serious
     - The target bounds the cells' part, ``leakage_power_mw`` less 0.1289 mW for each SRAM, at most 0.0475 mW in the slice and 0.1132 mW at the top against 0.0594 and 0.1415 mW in release 1.2.
     - r22, and ``make release-targets`` (cell leakage at each level)
   * - T2
     - A bound on a release target in a sign-off configuration fails ``goals`` when it is missed, and a miss listed as pending gives SIGNOFF OPEN, which ``--release`` refuses, although every limit of the specification passes.
     - serious
     - Sign-off records the figures as goals without a bound, and ``make release-targets``, which ``make signoff`` runs, judges the bounds. A miss stands in ``signoff/pending`` under a key of the project's own.
     - r22 (both configurations pass ``signoff validate``), and the clean ``make signoff`` of release 1.3 (r27): ``SIGNOFF PASS`` at both levels with the goals recorded unbounded, and ``make release-targets`` holding the bounds
   * - T3
     - The top's ``power_mw`` of 147.0847 mW is four slices at 26.7644 mW, 10.4 mW of SRAM allotments and 29.6269 mW of the top's own, so a saving of 0.8 mW in the slice would hide a rise of 3.2 mW (11%) in the top.
     - serious
     - The target bounds the top's own part, ``power_mw`` less the four slices at the slice run's figure and the allotments.
     - r22, and ``make release-targets`` (the top's own power)
   * - T4
     - The tree builder balances a clock gate's branch against the free registers of its tap only coarsely. The gated registers come 40 to 90 ps after the free ones, more than the 42 ps that the slices' own trees leave of the skew limit.
     - serious
     - A tap aims its latest register at the common arrival plus 30 ps where its gated branches spread wider, and every leaf whose registers come more than 12 ps before the common arrival takes one stage of its driver's size.
     - r24 (the first trunk run, with the spread under each tap at the tree stage, ``runs/r24_clock_trunk.rst``), and ``make flat-timing`` (r27: 85.4 ps)
   * - T5
     - At SS the far slices' clock pins come at 230 ps (two 125 um spine segments of 63 ps each after the root, and 48 ps in the gate), so the common arrival of 454 ps is already past the latest arrival of 450 ps that release 1.3 allows, and the top's gated leaves reach 496 ps. On M7 each segment would lose 11 ps of wire delay by the kit's layer table, or 17 ps at the third of M5's resistance that the plan gives, which still leaves the latest register at about 472 ps (461 ps).
     - serious
     - Balance on the routed trunk (T6), give the slices' spine BUFx24 nodes throughout, and bring the gated registers within about 20 ps of the common arrival (T10). The target needs the far slices' pins by about 204 ps, since a slice's latest register stands 246 ps after its pin. Should that not reach it, the miss is recorded.
     - ``make flat-timing-slow`` (latest ``clk`` arrival) and ``make release-targets``: r25 499.4 ps, r27 492.0 ps, missed and listed in ``signoff/pending``
   * - T6
     - The taps and slice gates are padded on the placement's estimate, which takes every clock wire at M5's resistance, but the spine crosses slices 1 and 2 on M7, and after routing the ECO moves only a slice or a port leaf, by flavour swaps of its private cells. By the kit's layer table a 125 um segment has 14 ps of wire delay on M7 against 25 ps on M5, so once routed slices 0 and 3 come about 23 ps earlier and the bands about 34 ps, while the stretch taps stay. The flat skew at SS then grows from 67 ps to about 90 ps (406 to 496 ps) against 88.9 ps. Coupling moves the same wires the other way (r14, slice 0's feed 50 ps late before the doubled spacing).
     - serious
     - Pad the taps and gates again after global routing, on the global route's parasitics with the spine on its routed layer and before the hold repair there. Release 1.2's skew miss already called for a trunk balanced on routed wire.
     - ``make flat-timing-slow`` (flat skew) and ``make release-targets`` on the routed release: r25 95.1 ps; with the ECO stage's window step (r26), r27 85.4 ps, met
   * - T7
     - ``clk``'s port registers (64 sample registers in the north band and 130 report registers in the south band on the present placement, none of them gated) stand on the band taps, three spine segments from the head and two slices away. The tree stage no longer measures them against ``clk``'s mean, and the ECO can move a band leaf only through its own driver. Routed as in T6, both bands come about 34 ps before the stretch, which holds most registers and so sets the mean, and with their own spread some pass the 44.45 ps that sign-off allows at every corner (r14, the north band's sample registers 80 ps off at SS after routing). At FF the wire-heavy band feed also keeps more of its delay than the stretch (the latest taps 408 ps at SS and 273 ps at FF, the stretch taps 249 and 156 ps), about 20 ps of shift.
     - serious
     - Run the port-balancing step on ``clk``'s port registers again after the taps are padded, holding them to 12 ps of the mean at SS and reporting them at FF, and let the ECO's clock step judge port leaves at both corners.
     - sign-off's ``clocks`` check of ``srch_top`` (registers on port paths at every corner): passes in r25 and r27, port skew 24.1 ps
   * - T8
     - At FF the plan's figures put the slices' registers at 261 to 306 ps (pins at 142 to 153 ps, the fast view's insertion 119 to 153 ps) and the top's at 266 to 317 ps, so a port path of one register and the channel wire, with a clamp on the way out, can meet up to 56 ps of skew besides the 8 ps of uncertainty and the 5% derates. Slice 0 and the registers at its ports in channel 0-1 hang on two spines that cross slice 1 separately (slice 3 and channel 2-3 likewise over slice 2), so a routed difference between the two wires (r14, 50 ps) falls whole on those ports. Hold is last repaired at global routing, whose parasitics count no coupling, and after detailed routing only flavour swaps remain. The plan no longer says how hold at FF is kept across the boundary.
     - moderate
     - Feed each channel's tap from the slices' node in that channel, behind its delay stages, so that the slice and the registers at its ports share one crossing wire. The plan states that hold at FF across the boundary is repaired at the tree stage and at global routing against the slices' fast view.
     - ``make flat-timing-fast`` and sign-off's hold at FF of ``srch_top``: r27 +3.1 ps flat and +3.06 ps in sign-off
   * - T9
     - The chains are stitched before the tree, when every free register of ``clk`` hangs on the net ``clk`` itself, so the stitcher sees one branch where the trunk then makes eight taps and puts no lockup latch between them. On the present stitched placement the two ``clk`` chains hold 34 hops of 0.5 to 14 um between free registers of different stretch quadrants, joined directly, and one lockup latch whose place at its hop's middle falls in the capturing register's quadrant, so that the trunk hangs it on the capturing tap. In shift at FF such a hop has a clock-to-output and a few microns of wire against up to about 25 ps of skew between two taps. The hold repairs at the tree stage and at global routing free the test inputs and pad these hops, so the cost is hold buffers where a latch would serve.
     - minor
     - The stitcher takes a register's branch as the tap that the trunk will give it (open region, stretch quadrant or clock gate), and places each lockup latch beside its launching register.
     - sign-off's hold in the ``shift`` mode at FF of ``srch_top``: r27 +3.06 ps, and ``make scan-sim`` passes through the eleven chains
   * - T10
     - The plan gives no figure for the new tree's power, while every free leaf that comes more than 12 ps early takes a stage. In a stretch tap aimed by its latest register, gated registers 40 to 90 ps after the free ones leave every free leaf 10 to 60 ps early, and on the present placement the stretch holds 3,985 free registers beside 3,776 gated ones. At release 1.2's 3.2 uW of internal power for each clock buffer (4.2662 mW over 1,342), about 400 such stages (ten registers to a leaf) cost about 1.3 mW, most of the 2.06 mW that the bound of 6.1814 mW asks to save.
     - moderate
     - Hang each of the top's own clock gates on an earlier net than its tap's output, through stages of its own, so that its registers meet the free ones, and pad only the leaves that then remain early. A gate's enable path loses as much time, which the tree stage's timing report shows.
     - ``make clock-cells`` and ``make release-targets`` (the top's own tree power) on the release's final database: r27 3.81 mW against the 6.18 mW bound
   * - T11
     - Each SRAM is hung beside the nearest free leaf before the early leaves are padded, and a padded leaf's registers take a stage while the SRAM beside it does not. The SRAM then clocks one buffer stage before the registers that it was hung to share a clock with, and every path from those registers into it loses that much setup at SS, where the top must reach +10 ps (+0.34 ps in release 1.2).
     - minor
     - Hang the SRAMs after the leaves are padded, or pad an SRAM's buffer with the leaf beside it.
     - the tree stage's timing report and sign-off's setup at SS of ``srch_top``: r27 +10.16 ps in sign-off
   * - T12
     - The tree stage counts the clock nets below the taps that span two regions, but it passes over every net whose driver's name begins with ``clk``, and the tree builder names its buffers ``clkbuf``, so no leaf of the builder can be counted and the count cannot fail. On the present placement every clock gate of the top has all its registers in one region, so no leaf is expected to cross a slice, but the count does not show it.
     - minor
     - Pass over the trunk's own nets alone, and see the count fail once on a database with one leaf moved across a slice.
     - the tree stage's log: r27 ``0 clock nets below the spines span more than one region``; the count was not seen to fail on a bad database here
   * - T13
     - The plan gives neither the new tree's power nor where it stands, and its Power section still says that static IR has not been analysed, though release 1.2 measured 1.756% on VDDS, 1.714% on VSS and 1.174% on VDD in the top against 1.9%. The trunk adds a spine node, a tap and two to five delay stages in each channel and port band, which draw VDD along the strip from the bumps over the stretch. The whole tree is 8.24 mW of the top's 147.08 mW, so even 2 mW more (T10) would raise the top's drops by about 1.4% of their value (VSS to about 1.74%), and no failing case was found.
     - minor
     - State the measured drops in the Power section, and record release 1.3's tree power and drops beside release 1.2's.
     - ``make ir-sum`` and sign-off's IR check of ``srch_top`` on the routed release: r27 top VDDS 1.738%, VSS 1.692%, VDD 1.148% (release 1.2: 1.756%, 1.714%, 1.174%)
   * - T14
     - The trunk table gives the slices' clock pins at 237 ps at SS and the text 230 ps, from which the common arrival of 454 ps and the slices' registers at 429 to 476 ps follow. At 237 ps these would be 460 ps and 436 to 483 ps, and T5's miss would grow by 7 ps.
     - minor
     - One figure, taken from the tree stage's log.
     - r24, no run needed
