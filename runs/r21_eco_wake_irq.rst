ECO wake_irq: IRQ_STATUS bit 5 on release 1.1's routed top
=========================================================

The change gives software an interrupt when the slices are back on after a wake, in place of polling STATUS bit 1. IRQ_STATUS bit 5 is set when STATUS bit 1 rises, at edge 21 of a wake, is cleared by a write of one, and is enabled into ``irq`` by IRQ_ENABLE bit 5 (Interface, Registers and Power-manager handshake). It was made as an ECO on release 1.1's routed top, ``build/srch_top/6_final.odb`` as ``make`` builds it from commit ``01dfabf``'s design and flow, whose stages all found their inputs unchanged before the ECO ran.

The frozen design is untouched. ``eco/wake_irq/rtl.patch``, ``bench.patch`` and ``power.patch`` are applied by ``make`` to a copy under ``build/eco/wake_irq/src/``. The copy's synthesis with the released flow is the equivalence reference, and it gives the size of the change.

Logic
-----

The patched RTL adds three registers to ``srch_regs``: ``irq_status[5]``, ``irq_enable[5]`` and ``slices_on_last``, STATUS bit 1 one cycle late, so that its rise is seen as STATUS bit 1 high and ``slices_on_last`` low. Its synthesis has 46,613 cells against release 1.1's 46,552, so 61 more. The ceiling of ``cells_added`` in ``signoff/srch_top_wake_irq.toml`` is twice that, 122. It was set before the ECO ran, and ``make wake-irq-ceiling`` holds the configuration to twice the count that synthesis gives.

``eco/wake_irq/eco.tcl`` adds 15 cells by name:

- three SDFHx1 flops
- seven gates for their next states, each reset by an AND2 on the core reset, as synthesis builds every register of the top
- one OA21 that adds bit 5 to the interrupt level's AND of terms
- four gates that add IRQ_STATUS and IRQ_ENABLE bit 5 to read-data bit 5

The nets that the change taps are found at the cells that use them for bits 0 to 4. Among them are the decoded IRQ_STATUS write, the IRQ_ENABLE write and its read selects, the level's terms and the read mux's terms of bit 5. Sign-off's equivalence check proves the result against the patched synthesis: 8,127 of 8,127 registers, 102 of 102 outputs.

Placement and routing
---------------------

Each new cell stands in a run of abutting fill cells in one row, within 20 um of the cell beside which it goes, whose widths add up to exactly its own. So no cell moved and no fill was added. 77 fill cells were taken out. The final stage's fill placed 0 cells. The new flops are on ``clknet_leaf_163_clk_regs``, the leaf of ``irq_status[1]``. They stand in chain 0 between ``irq_status[4]`` and ``irq_status[1]``, which now has 4,015 flops.

The wires of 28 nets were destroyed: the new nets and every net that gained or lost a pin, the clock leaf and the scan enable among them. The stage then ran ``global_route -end_incremental``, and ``detailed_route`` with the release's M6 blockages over the slices' open strips, on 12 threads. The router took 3,130 s.

Markers after each pass: 805, 690, 681, 7, 2, 2, 0.

The router works over the whole top, so it touched wires beyond the destroyed ones: sign-off counts 430 nets rerouted.

A first run of the stage, on 8 threads (3,722 s, the same markers to 0), had given the new gates the names of their output nets. The extractor's name map then took the net's internal nodes for pins of the instance: "pin u_regs/wake_irq_status_read:36 not found" on 10 coupling lines. The same run had also kept the clock leaf's wire, since it destroyed signal nets only. Both are fixed in the run recorded here: each gate's name ends in ``_gate``, and every net but the supplies loses its wire.

Timing
------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, SS
     - Hold, FF
   * - release 1.1, sign-off
     - +0.25 ps
     - +0.68 ps
   * - after the ECO's route, the flavour stage's own session
     - -1.27 ps (``u_ahb/bus_addr[0]_reg`` to ``u_regs/bus_rdata[5]_reg``, through ``wake_irq_read_gate``)
     - +0.74 ps
   * - after the flavour stage (``flow/eco.tcl``, 18 swaps, no clock cell)
     - +0.34 ps
     - +0.74 ps
   * - sign-off of ``srch_top-wake_irq``
     - +0.34 ps (``u_merge/turn[0]_reg`` to ``u_merge/window_delay[0]_reg``, as in release 1.1); TT +122.3 ps, FF +176.0 ps
     - +0.74 ps; SS +1.19 ps, TT +2.58 ps
   * - flat timing, each slice copy with its own parasitics
     - +0.3 ps
     - +0.7 ps (SS +1.2 ps)

The flat ``clk`` skew is 193.0 ps (release 1.1: 192.9 ps), with insertion from 503.5 to 696.5 ps. The new flops' ``clk`` arrival at SS (``make wake-irq-own``, ``eco/wake_irq/clock_arrival.tcl``) is 602.4 to 602.6 ps. Their leaf's nine other sinks arrive at 602.0 to 603.0 ps, and the top's other registers at 309.5 to 688.0 ps. The leaf's other sinks arrived at 599.7 to 600.3 ps in release 1.1, so its three new loads and new wire make it about 2.5 ps later. The change widens neither the leaf's spread nor the top's.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - patched bench, coverage and mutants (12 runs: release 1.1's, ``reset_ahb`` as release 1.2 reads it, and ``wake_irq``)
     - pass; coverage and the mutants' survivors are those of release 1.1 (13, 15, 32, 98)
   * - ``[frozen]`` against release 1.1's routed top
     - ports, pins, pin order, outline, placement and clock tree unchanged but for the three new sinks; ``cells_added`` 15 (at most 122), ``cells_moved`` 0, ``cells_removed`` 0, ``cells_resized`` 17, ``nets_rerouted`` 430
   * - sign-off of ``srch_top-wake_irq`` (recorded)
     - ``SIGNOFF PASS srch_top-wake_irq: 30 passed; not applicable: antenna, rebuilt, faults, record``, after a first run that failed only ``frozen``: the 77 fill cells listed under ``except`` "match no change", since the check judges no fill, so only the three new flops stay listed
   * - scan shift (``make wake-irq-scan-sim``) on the ECO's final netlist
     - ``SCAN PASS 11 chains``, chain 0 4,015 flops
   * - four-state reset check (``make wake-irq-xcheck``)
     - ``XCHECK PASS 3000 cycles, outputs and slice links known after reset``
   * - power-cycle simulation (``make wake-irq-power-cycle``), the patched bench and power check
     - ``BENCH PASS`` and ``POWER PASS`` in ``sleep`` (bit 5 set at 6 wakes), ``power_cycle`` (3), ``power_load`` (2) and ``wake_irq`` (53 wakes, 228 resets, ``irq`` high in 283 checked ``hclk`` cycles)
   * - UPF check (``make wake-irq-upf``)
     - passes: every slice output clamped by its own isolation register
   * - flat timing (``make wake-irq-flat-timing``)
     - setup and hold pass at both corners; the ``clk`` skew fails as in release 1.1 (pending)
   * - own measurements (``make wake-irq-own``)
     - SLVT 10.8% (6,223 of 57,860 cells), bump assignment passes, new flops' clock arrival passes
   * - IR across the levels
     - VDDS 0.198% + 1.756% = 1.954%, VSS 0.124% + 1.714% = 1.838%, VDD 1.174% at the workload run's average power (147.1 mW with the slices, not at peak load), against 3%, as release 1.1
   * - hand-off (``make wake-irq-handoff``)
     - views of both levels with the changed top, 11 read-back sessions pass; pin order north 67, south 66, west 118

The layout picture ``runs/srch_top_wake_irq_eco.png`` shows the register block near the west edge at about (3, 402) to (16, 415) um, with the 15 new cells outlined in white over M1 to M3.

Release runs
------------

After the recorded run, ``signoff run --release`` on commit ``cf3ff9e``, each level with its own ``--out``:

- ``SIGNOFF PASS srch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS srch_top-wake_irq: 31 passed; not applicable: antenna, rebuilt, faults``

What was not done
-----------------

- Survivors 13, 32 and 98 of the top's mutant run were not killed. Two separate searches could not reach them from the top's ports. One used the bench's runs. The other used 60 random legal programs of about 600,000 cycles each, with report back-pressure, sample gaps, sleep during passes, tracker replays, toggles of CTRL and windows of one job. Each mutant's trigger occurred 0 times, and every output matched the unmutated design in every cycle. Mutant 13 needs a second job word at a slice before its queued job starts, and the next pass is chosen at least 16 cycles after a launch. Mutant 98 needs a job to start before its masks are slewed, and the launch waits 128 cycles after the last job word, against at most about 100 of slewing. Mutant 32 needs a job's code chips to span a pass's first chip, and the pass length ends them at least one chip before. They stay listed, with survivor 15, as behaviour that only a bench at the slice's own ports could reach.
- The equivalence check compared only with ``scan_en`` at 0. The RTL comparison rests on random runs for 93 of 25,802 compare points (release 1.1: 66), ``u_ring.corrected[*]`` among them.
- No single invocation of ``make signoff`` from an empty build folder has run with the ECO. The release's stages were taken from the existing build folder after ``make`` had found their inputs unchanged, and the ECO's stages ran by ``make`` on top of it. The ECO's routing stage's output was made by the same command line outside make, and make then found its inputs unchanged. As a check, one ``make wake-irq`` ran on a fresh clone of commit ``cf3ff9e`` whose build folder held copies of release 1.1's databases and nothing of the ECO. It found every stage of release 1.1 unchanged and built the ECO's stages in 3,877 s, the router taking 3,532 s on 12 threads with the same markers. Its final DEF, netlist and chain list are byte for byte those signed off here, and so is its SPEF but for the date in its header.
