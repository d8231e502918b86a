Top clock trunk: three attempts at the tree stage, judged at global route
========================================================================

Release 1.2's top clock came from the kit's tree builder run from the ``clk`` pin and corrected afterwards. Read flat at SS without derates, the top's registers got ``clk`` at 510 to 688 ps and the slices' registers at 582 to 597 ps on average, 193.0 ps of skew in all. The tree was 23 cells deep from the port and switched 1,342 buffers and 98 clock gates on every cycle. Release 1.3 replaces it with a designed trunk (Clocking in the plan): a root beside the pin, now fixed at the middle of the stretch's west edge (377.6 um), a fast spine up and down the western column to the four slice gates, a second spine behind a head buffer to a tap in every open region, the builder under the taps alone, and delay stages in front of each tap and gate until the top's registers meet the slices' registers.

Every attempt below starts from the same placed database of commit ``1dbb99a`` (the rolled-up RTL of release 1.2 and the pin at the middle), built by ``make build/srch_top/3_3_scan.odb``, and runs the tree stage at four threads. Arrivals are the rising edge at SS, midway between early and late as sign-off measures them, read by ``scripts/trunk_report.tcl`` or by the stage's own log. Tree power is an own estimate, not sign-off's: OpenSTA's ``report_power`` at TT with its default activity (every clock net toggles every cycle) over the cells that ``scripts/clock_cells.tcl`` traces from the port. On release 1.2's routed top with its parasitics that estimate gives 9.41 mW, where sign-off's power check, with the workload's activity, gives 8.24 mW.

Attempt 1: one tap a region, padded leaves
------------------------------------------

The first trunk fed eight taps (both bands, both channels, the stretch in quadrants) from the top's spine and padded each until its latest register met the common arrival plus 30 ps. Its balancing first raised the common arrival every round, because each padded tap then counted as a late one, and ran away to 565 ps; the target now follows only the taps and gates that carry no stage. With that fixed, the gated registers of each stretch quadrant still came 40 to 95 ps after its free ones, so every leaf more than 12 ps early took a stage of its driver's size: 77 leaves with the first threshold, 413 once it was tightened.

.. list-table:: Attempt 1 (commit ``1dbb99a``)
   :header-rows: 1

   * - Stage
     - Slice gates' pins
     - Top's registers
     - Skew with the slices
     - Setup, hold
   * - tree stage, placement estimate
     - 229.3 to 230.3 ps
     - 441.8 to 495.7 ps
     - 67 ps
     - -68.19 ps, +4.19 ps
   * - global route
     - 235.0 to 256.5 ps (GCLK)
     - 448.0 to 506.7 ps
     - about 69 ps
     - +10.28 ps, +9.78 ps, no overflow

The only endpoints that failed at the tree stage were ``u_sample/chip_valid_reg`` to four ``u_sample/queue_data[0][*]`` registers, a path that crosses slices 0 and 1 four times through strip buffers (68 ps a crossing at the placement's estimate). Release 1.1's tree stage read the same path at -94.33 ps, and the global route's repair mended it in both. The own estimate of tree power gave 9.11 mW at the tree stage and 9.35 mW at global route, no better than release 1.2: 413 leaf pads of BUFx8 took 2.65 mW, 468 leaf buffers of BUFx8 3.01 mW and the builder's upper levels (618 buffers, BUFx8 and BUFx12f) 2.71 mW. The detailed route was started on this database and stopped at its first pass, since the next attempt changed the tree.

A review of the changed plan (rows T1 to T14 of the design review) found, among others, that the trunk was padded on the placement's M5 estimate while its spines cross the slices on M7, that the stage's count of clock nets crossing a slice skipped every net that the builder drives and so could not fail, that the SRAMs were hung beside leaves before the leaves were padded, and that the pads cost most of the power that the release must save.

Attempt 2: channel taps on the slices' spine
--------------------------------------------

Each channel's tap now hangs on the slices' node of its channel, so that the channel's registers share the spine with the slice whose pins face them. The sizing of clock drivers to the slew limit runs before the balancing (in attempt 1 it ran afterwards and grew the root from BUFx16f to BUFx24, which moved the slices' pins from 230 to 237 ps after they had been balanced), and the SRAMs join their leaves after the leaves are padded. The crossing count now skips only the spines' own nets, and reports 0. At the tree stage the slices' pins came at 236.9 to 241.6 ps, and the top's registers at 452.3 to 502.4 ps. The run was stopped before its repair, since the third attempt had been written.

Attempt 3: gate taps, larger clusters, drivers sized down
---------------------------------------------------------

The cause of the leaf pads was that the builder sees a clock gate's pin as one more sink beside the free registers, while the registers behind it come one gate and one more tree later. Each stretch quadrant's clock gates now take a tap of their own, padded to the common arrival by their registers like any other tap. The builder clusters up to 30 sinks within 60 um (its default gave leaves of about 9), and every driver below the taps is first shrunk while its clock pins stay under 50 ps of slew at SS, then grown where any pin exceeds 60 ps. The global route stage then recovers the taps from the database and pads them again on the global route's wires, three rounds, each change routed incrementally.

.. list-table:: Attempt 3 against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (routed)
     - Tree stage
     - Global route
   * - slice gates' clock pins
     - 359.4 to 372.9 ps
     - 236.9 to 241.7 ps
     - 257.3 to 265.2 ps
   * - top's registers
     - 509.9 to 688.0 ps
     - 452.1 to 502.8 ps
     - 460.4 to 517.9 ps
   * - slices' registers (pins plus 199.2 to 246.2 ps)
     - about 560 to 619 ps
     - 436.1 to 487.9 ps
     - 456.5 to 511.4 ps
   * - skew with the slices
     - 193.0 ps (flat, routed)
     - 66.7 ps
     - 61.5 ps
   * - taps and their delay stages
     - 
     - 12 taps, 1 to 8 stages each; slices 1 and 2 two stages
     - slices 1 and 2 three stages
   * - leaf pads
     - 
     - 140 of 571 leaves (BUFx2 and BUFx3 mostly)
     - 
   * - tree power, own estimate at TT
     - 9.41 mW
     - 4.63 mW
     - 
   * - setup at SS, hold at FF
     - +0.34 ps, +0.74 ps (sign-off)
     - -53.70 ps, +7.98 ps
     - 

The estimate of attempt 3's tree power by kind, at the tree stage: leaf buffers 2.14 mW (135, mostly BUFx6f), the builder's upper levels 1.32 mW (551, mostly BUFx2 and BUFx3), the trunk 0.33 mW, 64 tap and gate pads 0.20 mW, 140 leaf pads 0.15 mW, the 98 clock gates 0.12 mW and the SRAMs' buffers 0.07 mW.

What this does not yet show
---------------------------

- No attempt has been routed in detail, extracted or signed off, so the skew, the latest arrival and the tree's power above are estimates. Sign-off's power check uses the workload's activity, under which gated branches switch less than this estimate assumes.
- The latest register arrives at 503 to 518 ps, against the release's target of 450 ps. The far slices' pins come at 242 to 257 ps (each 125 um of spine costs 38 to 45 ps of BUFx16f and 25 to 45 ps of wire, and the gate 48 ps), and the slices' own trees add up to 246 ps. The plan derives the figure.
- The placement estimate and the global route differ by 20 ps at the taps, so the global route's padding moved the common arrival from 464 to 485 ps.
