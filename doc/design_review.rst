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
