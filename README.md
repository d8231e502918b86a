Baotou-SRCH
===========

Baotou-SRCH is the reverse-link searcher of a cdma2000 base-station modem, built in ASAP7 for a 1.125 GHz core clock. It buffers the chips of two 1x carriers on two receive antennas in ring buffers, searches each user's delay window with four searcher slices (long code and short PN set by mask, despreading, a 64-point fast Hadamard transform, noncoherent energy, profile and peak scan), merges the peaks into up to 128 fingers, and keeps every finger on its path with an early-late tracker. The always-on top `srch_top` runs on VDD. The slice `srch_slice` is hardened once and placed four times on the switched rail VDDS, which the chip drops at light traffic while the top keeps buffering and tracking.

![srch_top routed (r20): slice 0 at the north end, slices 1 and 2 either side of the top stretch, slice 3 at the south end; M7 carries the top's wires over the slices](runs/srch_top_route.png)

The specification is `doc/plan.rst` (function, sizes, floorplan, clocking, budgets), the ports and registers are in `doc/interface.rst`, chip integration notes in `doc/integration.rst`, and the review of the plan in `doc/design_review.rst`. Run records are in `runs/`.

Status
------

Release 1.4 is the signed-off release: the design and flow of commit `f7b0b0f`, whose databases are r32's (`runs/r32_release_1_4_clean_build.rst`). It is release 1.3 plus four repairs at the ports of `srch_top` (the AHB crossing under each reset alone, tracker blocks that keep their chips and code states, PEAK words with their own pass block, one-symbol passes back to back), each with a bench test that fails on release 1.3's RTL, power and static IR counted over a peak-load window of the `workload` run, the specification's corrections, and the repairs of the misses of its first builds (`runs/r29_release_1_4_repairs.rst`, `runs/r30_release_1_4_builds.rst`, `runs/r31_release_1_4_signoff.rst`). r32 is one invocation of `make -k -j3 signoff SIGNOFF_ARGS=--record` on a fresh clone of `3600c4c` with an empty build folder and the locked limits beside it (158 min). It gave `SIGNOFF PASS srch_slice: 28 passed` and `SIGNOFF PASS srch_top: 29 passed`, and `signoff run --release` passed at both levels. It wrote the same final netlists and GDS as r31, byte for byte, and every sign-off figure but the bench's simulation time, and every verdict line of the own checks, equal r31's, so the rows below that name r31 hold for r32 too. Of release 1.3's nine targets, eight are met; the latest `clk` arrival, 473.5 ps against 450 ps, stays in `signoff/pending`, 18.5 ps earlier than release 1.3's 492.0 ps. The table's figures come from r27, release 1.3, unless a row names another run. Commits after `f7b0b0f` change documents and records, and `f9857a6` adds a step to the bench's `job_boundary` case and the model call that computes it; the RTL, constraints and flow are `f7b0b0f`'s.

Release 1.4's databases are rebuilt from commit `f7b0b0f`, release 1.3's from `514e898`.

- ECO `wake_irq` is rolled into the source. `rtl/top/srch_regs.sv`, `tb/srch_tb.sv` and `tests/power/srch_power_x.sv` carry the ECO's three patches, the `reset_ahb` case reads IRQ_ENABLE and IRQ_STATUS with bit 5 (`model/gen_cases.py`), both design files run the `wake_irq` test, and the power-cycle simulation runs it as a fourth case. The bench is release 1.2's and was not edited during the release.
- Release 1.2's power is the release's baseline (`runs/r22_power_baseline.rst`), and the bounds of the release's targets are computed from it (`scripts/release_targets.json`). `make signoff` ends with `make release-targets`, which holds both levels' sign-off reports, the top's tree power and the flat timing to them, and `make leakage`.
- The top's clock is a designed trunk (Clocking in `doc/plan.rst`, `flow/clock_trunk.tcl`, `runs/r24_clock_trunk.rst`, `runs/r25_trunk_signoff.rst`). The `clk` pin is fixed at the middle of the stretch's west edge, a root beside it feeds a fast spine to the four slice gates and a second spine to twelve taps, the builder builds only under the taps, and the taps are padded to a common arrival at the tree stage and again on a global route's wires (`flow/srch_top_trunk.tcl`, stage `5_0_trunk`). The picture `runs/srch_top_clock_trunk.png` shows it over the floorplan. Rows T1 to T14 of `doc/design_review.rst` review the changed plan against the requirements.
- After routing, the ECO stage (`flow/eco.tcl`) trims the `clk` window's ends by the flavour of their leaf drivers and repairs setup to +11 ps (`runs/r26_window_trim.rst`). On the routed trunk this took flat `clk` from 404.3 to 499.4 ps (95.1 ps of skew, r25) to 406.6 to 492.0 ps (85.4 ps), and the top's setup from -6.97 to +15.13 ps before recovery.
- Flavour recovery (`flow/recover.tcl`, stages `5_3_recover` of the slice and `5_4_recover` of the top, `runs/r23_flavour_recovery.rst`) steps data-path cells from SLVT to LVT and from LVT to RVT wherever every path through the cell keeps 10 ps of setup at SS and hold, slew and capacitance hold. Registers keep their flavours, since the constraints' port budgets count from one register's clock, chosen when the constraints are read (r26); the recovery, the ECO and the final stage read the extracted wires before the constraints, as sign-off does (r31). Since r31 the recovery first steps the cells of setup paths under 11 ps one flavour faster. In r27 it swapped 15,146 cells of the slice and 35,533 of the top. Cell leakage at TT fell from 0.0594 to 0.0197 mW in the slice and from 0.1415 to 0.0444 mW at the top, and at SS and 100 C from 0.4150 to 0.1794 mW and from 0.9568 to 0.3825 mW.
- Against release 1.2, release 1.4's top's own tree draws 3.90 mW for 8.24 mW, the top's own power is 25.03 mW for 29.63 mW and the slice's 26.22 mW for 26.76 mW (r31, over the `workload` run's base window). Setup in sign-off is +11.02 ps in the slice and +10.22 ps at the top (release 1.2: +22.7 and +0.34 ps), hold +5.03 and +7.10 ps at FF (+7.4 and +0.74 ps).
- While the top's trunk, global and detailed routes run, M2 to M6 are obstructed beside each slice (`flow/srch_top_side_blockages.tcl`), so that every wire that crosses a slice, the clock spines included, takes M7 (r31).

| Target (statement of work) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | 889 ps | r31: slice +11.02 ps in sign-off; top +10.22 ps in sign-off, +10.2 ps flat (release 1.3: +10.02 and +10.16 ps; release 1.2: +22.7 and +0.34 ps) | `runs/r31_release_1_4_signoff.rst` |
| Hold, FF | 0 ps | r31: slice +5.03 ps in sign-off; top +7.10 ps at FF in sign-off, passing at every corner; flat +5.0 ps at FF and +23.5 ps at SS | `runs/r31_release_1_4_signoff.rst` |
| Hypothesis interval, scaled to 16 lanes | at most 16 cycles | 16.00 (32.00 at 8 lanes) | bench `workload` |
| Sustained interval, scaled to 16 lanes | recorded | 23.82 (47.63 at 8 lanes) | bench `workload` |
| Slice size | about 25,000 cells | 20,948 logic cells in sign-off, 21,892 after synthesis, at 8 lanes (r27, as r18 and r20; r11: 20,841 and 22,063; 31,010 at 16 lanes) | `runs/r18_top_reset_gates.rst` |
| Top size | about 17,000 cells | 46,605 after synthesis (sign-off's count, r27; r18 and r20: 46,544), planned size corrected | `runs/r01_first_synthesis.rst`, `runs/r18_top_reset_gates.rst` |
| SLVT share | at most 35% of cells | slice 0.7%, top 1.3% (r31, final, after recovery; r27: 0.4% and 1.1%; release 1.2: 14.2% and 10.8%) | `make vt-share` |
| Slice starting utilisation | 53% | 52.9% (r27); 53.7% at `f4b68fd` (CI's placement, 434 rows; r28: 53.9% in 430 rows) | floorplan check |
| Channels between slices | at most 12 um | 9.99 um (0-1) and 10.26 um (2-3), r18's floorplan, which r27 keeps | floorplan check |
| Outline | about 8 to 1; slice at most 10,600 um2, top at most 68,500 um2 (goals at RTL freeze) | slice 89.59 x 116.64 um (10,449 um2); top 90.72 x 753.03 um (68,315 um2, 8.30 to 1); `goals` passes at both levels (r27). At `f4b68fd` the slice is 89.59 x 117.72 um (10,546 um2) and the top 90.72 x 754.65 um (68,462 um2, 8.32 to 1), from the new build's floorplans | sign-off `goals`, floorplan check |
| Routing layers | slice M1-M6, top M1-M7, M8-M9 power | both routed within them with no router violation; sign-off `routing` and `drc` pass at both levels (r31) | `runs/r31_release_1_4_signoff.rst` |
| Slew and clock-pin slew (sign-off `electrical`, `clocks`) | 320 ps, 60 ps at TT | both checks pass at both levels (r31); worst slew at the top 319.0 ps at SS (`place7031/A`); worst clock-pin slew 53.9 ps at the top, 37.2 ps in the slice | `runs/r31_release_1_4_signoff.rst` |
| Static IR drop, 3% at 1.25 x peak, so 2.4% at peak shared as 0.5% slice and 1.9% top | 0.5% in the slice, 1.9% in the top, at peak | r31, at peak load (the workload's peak window): slice VDDS 0.213%, VSS 0.273% at 30.34 mW; top VDDS 1.590%, VSS 1.575%, VDD 0.914% at 159.12 mW; added, VDDS 1.803%, VSS 1.848%, VDD 0.914%, within 2.4% (r28: top VDDS 2.053%, VSS 1.997%, over the top's share). Estimates that rest on the SRAM powers | `make ir-sum`, `runs/r31_release_1_4_signoff.rst` |
| Four-state power-cycle simulation | nothing unknown past the clamps, correct results after wake | passes on r31's final netlists in all four cases (`sleep`, `power_cycle`, `power_load`, `wake_irq`), with every flop that a reset clears known on the first edge after its reset (also on r30's; failed on r28's in three cases) | `make power-cycle`, `runs/r31_release_1_4_signoff.rst` |
| Scan shift through every chain | all chains | passes, two chains in the slice and eleven at the top (r31's stitched netlists) | `make scan-sim` |
| Mutants | 85% of 30 and 70% of 20 | slice 86.7% and 95%; top 28 of 30 and 19 of 20 (signoff 1.6d's draw at `f9857a6` and at `384e04e`, `runs/r33_merge_release_test.rst`; r12: 27 of 30; survivors listed under RTL freeze) | sign-off `mutants` |
| Coverage, lines and branches | 90% | slice 100% and 100%; top 99.6% and 99.1% (`runs/r33_merge_release_test.rst`) | sign-off `coverage` |
| Port registers, ASAP7 (sign-off) | 5% of the period or 30 ps of the mean | passes at both levels (top r27: 24.1 ps at SS in the functional mode) | `runs/r27_release_1_3.rst` |
| Clock skew (project's limit, 10% of the period) | 88.9 ps | r31: slice 47.5 ps, insertion up to 260.0 ps; flat, every register of `clk` with the slices', 72.7 ps, 400.8 to 473.5 ps (r30: 75.6 ps; r28: 102.7 ps; release 1.3: 85.4 ps) | `make clock-tree`, `make flat-timing` |
| ECO `wake_irq` (release 1.2): cells added, start cells moved (goals of its own configuration) | at most 122 (twice the 61 that the patched synthesis adds), 0 | 15 added (77 fill cells taken out of their sites), 0 moved, 17 resized, 430 nets rerouted; ports, pins, pin order, outline, placement and clock tree unchanged but for the three new sinks (r21) | sign-off `frozen`, `goals`, `runs/r21_eco_wake_irq.rst` |
| Release 1.3: flat `clk` skew and latest arrival, SS, no derates, slices included | 88.9 ps; 450 ps | r31: 72.7 ps, met; 473.5 ps, missed and pending (release 1.3: 85.4 ps, 492.0 ps; release 1.2: 193.0 ps, 696.5 ps) | `make flat-timing`, `make release-targets` |
| Release 1.3: the top's own tree power; the top's own power | at most 6.18 mW (0.75 of release 1.2's); at most 29.63 mW | r31: 3.90 mW; 25.03 mW (release 1.3: 3.81 and 24.90 mW) | `make release-targets` |
| Release 1.3: cell leakage, slice and top | at most 0.0475 and 0.1132 mW | r31: 0.0238 and 0.0459 mW (release 1.3: 0.0197 and 0.0444 mW) | `make release-targets` |
| Release 1.3: slice power | at most 26.76 mW | r31: 26.22 mW (release 1.3: 26.50 mW) | `make release-targets` |
| Release 1.3: setup at SS in sign-off | at least +10 ps at each level | r31: slice +11.02 ps; top +10.22 ps (release 1.3: +10.02 and +10.16 ps) | `make release-targets` |

Closed:

- the specification and reference model, and the full RTL of both levels
- the self-checking top-level bench, with mutants and coverage passing at both levels and running in CI
- constraints by mode
- both levels to GDS by `make`, and the sign-off of both levels (r20, r27)
- scan stitching and the scan shift simulation
- the four-state power-cycle simulation on the final netlists, with its reset check
- static IR across the levels, and the UPF check on the final netlist
- the hand-off (`make handoff`: views for both levels, read back by OpenROAD and OpenSTA, pin order)
- ECO `wake_irq` on the released top (release 1.2), now rolled into the source
- release 1.3: the designed trunk, the ECO's window step, flavour recovery at both levels, one clean invocation of `make signoff`, and the `--release` runs (r27); the flat `clk` skew, open since release 1.0, is met (85.4 ps)
- release 1.4's RTL repairs and their bench tests (in the `reset_ahb`, `reset_core`, `tracker`, `backpressure` and `secded` runs), which pass on the RTL at 8 and 16 lanes and in gate-level simulation of both levels in r28, r30 and r31
- the peak-load window of the `workload` run, and power and IR at both levels counted over it
- release 1.4's repairs of r28's misses, measured in r30's build C: hold at the top, the top's static drop at peak (VDDS 1.590%, VSS 1.575% against 1.9%), the four power-cycle cases, the flat `clk` skew (75.6 ps) and release 1.3's slice power target (26.215 mW, with the slice's tree on BUFx16f)
- release 1.4, signed off at both levels with `--release` passing (r31): the wires and clock spines that cross a slice kept on M7 (no slew miss, worst 319.0 ps), the port budgets read as sign-off reads them, setup at +11.02 and +10.22 ps in sign-off, flat setup +10.2 ps, and the latest `clk` arrival at 473.5 ps, earlier than release 1.3's 492.0 ps
- release 1.4 built by one invocation of `make -k -j3 signoff SIGNOFF_ARGS=--record` on a fresh clone with an empty build folder (r32): SIGNOFF PASS at both levels, `--release` passing, and the same netlists, GDS and figures as r31
- a bench step that holds the merge's rule for candidates near one given a finger at the same search end, with that finger released between candidates; it fails with `accepted_valid[0]` never set, and passes on the RTL and, in r33's build, on both netlists of the top
- the specification's corrections: thresholds for one profile entry, peak words between a search end's candidates, a load while time is valid, ECC_INJECT's open values, a miss at a count of 3, VDDS during a wake, and the AHB slave's behaviour under each reset

Open:

- the latest `clk` arrival: 473.5 ps in r31 against the release's 450 ps (`signoff/pending`). The top is padded to the slices' common arrival, 442.9 ps on the trunk stage's global route, and the slices' own trees add 179 to 224 ps after their clock pins. Five attempts have missed it (r24, r25, r26 to r28, r30, r31).
- margins in r31 that are thin: the top's worst slew is 319.0 ps against 320 ps, and the top's setup +10.22 ps against the release's +10 ps, which the recovery keeps and no more.
- the constraints count the port budgets from one register's clock, which each session chooses when it reads them. The stages now read the extracted wires first, as sign-off does, but a stage that changes clock loads can still time its ports against another register than a new session (r26: +10.07 ps in the recovery stage, +7.57 ps after, before registers were kept out of the recovery). The recovery stage's check takes back cells that a new session reads short; the ECO stage's own report session is the figure that counts.
- the recorded sign-off runs of r27 ran without the locked limits beside the clone, so their `lock` check was not applicable; the `--release` runs compared the lock and passed it.
- the equivalence checks compare with `scan_en` at 0 only, and the RTL comparison rests on random runs for 120 of the top's 26,069 compare points and 2 of the slice's 13,602 (r31's `--release` notes; r27: 106 of 25,802 and 4 of 13,337).
- the top's mutant survivors 31 and 97 of the current draw, and `u_slice3.u_job.started` of earlier draws (see RTL freeze). Two searches found no stimulus at the top's ports that reaches them, so no top-level test kills them.

The two reset-gate forms stay as built (NOR2 in the slice, AND2 with a reset driver per module in the top). Each level's power-cycle reset check passes with its own form, and one form for both would change the signed-off slice without changing its function.

Release 1.4
-----------

Release 1.4 is the design and flow of commit `f7b0b0f`, with the records and documents that follow it on main. Both levels are signed off. Its databases are r32's (`runs/r32_release_1_4_clean_build.rst`): one invocation of `make -k -j3 signoff SIGNOFF_ARGS=--record` on a fresh clone of `3600c4c`, whose stages are `f7b0b0f`'s, with an empty build folder and the locked limits beside it. It took 158 min on this machine and was not resumed. It wrote the same final netlists and GDS as r31 (`runs/r31_release_1_4_signoff.rst`, a build folder resumed on later commits), byte for byte, and the same sign-off figures but the bench's simulation time. `signoff run --release` on r32's tree, after the recorded runs, each with its own `--out` and with the locked limits beside the clone:

| Level | Verdict | Database |
|---|---|---|
| `srch_slice` | `SIGNOFF PASS srch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` | routed database of r32 |
| `srch_top` | `SIGNOFF PASS srch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults` | routed database of r32 |

The recorded runs of the invocation (`runs/signoff.csv`) ended `SIGNOFF PASS srch_slice: 28 passed` and `SIGNOFF PASS srch_top: 29 passed`, each with `lock` passed. The only target of `make signoff` that failed was `release-targets`, on the latest `clk` arrival. The pictures `runs/r31_srch_top_clock.png` (the clock tree over the floorplan) and `runs/r31_srch_top_route.png` (metals) show r31's final top, which r32's GDS equals.

| Check | r28 | r30, build C | r31 and r32 |
|---|---|---|---|
| `srch_slice` sign-off | PASS, 28 passed | PASS, 28 passed | PASS, 28 passed |
| `srch_top` sign-off | FAIL: hold -0.109 ps at FF, drop over 1.9% | FAIL, 27 passed: slew at 3 pins (357.6 ps), setup -2.11 ps at one port path | PASS, 29 passed |
| top's setup and hold in sign-off | +10.06 ps; -0.11 ps | -2.11 ps; +6.67 ps | +10.22 ps; +7.10 ps |
| slice's setup and hold in sign-off | | +9.82 ps; +5.03 ps | +11.02 ps; +5.03 ps |
| top's static drop at peak, VDDS, VSS, VDD | 2.053%, 1.997%, 1.166% | 1.590%, 1.575%, 0.914% | 1.590%, 1.575%, 0.914% |
| four-state power-cycle simulation | fails in 3 of 4 cases | passes in all four | passes in all four |
| flat timing: setup at SS, hold at FF | +1.7 ps, +5.0 ps | -13.9 ps, +5.0 ps | +10.2 ps, +5.0 ps |
| flat `clk` at SS | 421.7 to 524.3 ps, skew 102.7 ps | 419.4 to 495.0 ps, skew 75.6 ps | 400.8 to 473.5 ps, skew 72.7 ps |
| slice's own `clk` (`make clock-tree`) | skew 59.2 ps, insertion 297.0 ps | skew 47.5 ps, insertion 260.0 ps | skew 47.5 ps, insertion 260.0 ps |
| release 1.3's targets (`make release-targets`) | 6 of 9 met | 6 of 9 met | 8 of 9 met: missed the latest arrival (473.5 ps) |

Release 1.3
-----------

Release 1.3 is the design and flow of commit `514e898`, superseded by release 1.4 and kept for its record. Both levels are signed off. Its databases are r27's (`runs/r27_release_1_3.rst`), built by one invocation of `make -k -j3 signoff SIGNOFF_ARGS=--record` on a fresh clone with an empty build folder (2 h 28 min on this machine). `signoff run --release` on that tree, after the recorded runs, each with its own `--out` and with the locked limits beside the clone:

| Level | Verdict | Database |
|---|---|---|
| `srch_slice` | `SIGNOFF PASS srch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` | routed database of r27 |
| `srch_top` | `SIGNOFF PASS srch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults` | routed database of r27 |

The recorded runs of the same invocation (`runs/signoff.csv`) ended `SIGNOFF PASS srch_slice: 27 passed` and `SIGNOFF PASS srch_top: 28 passed`, with `lock` not applicable, since no locked limits stood beside that clone.

The project's own checks pass on r27's final netlists and databases: the scan shift through all thirteen chains, the four-state reset check on the RTL and the netlist, the four power-cycle cases (`sleep`, `power_cycle`, `power_load`, `wake_irq`), flat timing at both corners (setup +10.2 ps, hold +3.1 ps at FF, `clk` skew 85.4 ps), the UPF check, static IR at the whole workload run's average power (VDDS 1.936%, VSS 1.816%, VDD 1.148%; not at peak load), the SLVT share (0.4% and 1.1%) and the bumps. `make handoff` rebuilt the hand-off views, and OpenROAD and OpenSTA read them back in 11 sessions.

The release's targets, judged by `make release-targets` against the bounds that release 1.2's baseline gave:

| Target | Bound | Release 1.3 | Release 1.2 |
|---|---|---|---|
| flat `clk` skew at SS | at most 88.9 ps | 85.4 ps, met | 193.0 ps |
| latest flat `clk` arrival at SS | at most 450 ps | 492.0 ps, missed, in `signoff/pending` | 696.5 ps |
| the top's own `clk` tree power | at most 6.1814 mW | 3.8137 mW, met | 8.2419 mW |
| cell leakage, slice | at most 0.0475 mW | 0.0197 mW, met | 0.0594 mW |
| cell leakage, top | at most 0.1132 mW | 0.0444 mW, met | 0.1415 mW |
| slice `power_mw` | at most 26.7644 mW | 26.4985 mW, met | 26.7644 mW |
| the top's own power | at most 29.6269 mW | 24.8991 mW, met | 29.6269 mW |
| setup at SS in sign-off, slice | at least +10 ps | +10.02 ps, met | +22.74 ps |
| setup at SS in sign-off, top | at least +10 ps | +10.16 ps, met | +0.34 ps |

The latest arrival was missed by the trunk's three attempts (r24, r25) and by the ECO stage's window step (r26, r27). The top's registers are padded to the slices' common arrival, and the slices' own trees add up to 246 ps after their clock pins, which the far slices' gates reach at about 220 to 231 ps. Meeting it needs the slices' pins by about 204 ps or a shorter tree inside the slice. Release 1.2 is superseded by release 1.3 and kept for its record.

Release 1.2
-----------

Release 1.2 is release 1.1 plus ECO `wake_irq`, on the design and flow of commit `cf3ff9e`. Its levels are release 1.1's slice and the changed top, whose database is r21's (`runs/r21_eco_wake_irq.rst`). In that tree release 1.1 stays the frozen base, and the ECO's changes are the patches and scripts in `eco/wake_irq/`. `signoff run --release`, each with its own `--out`:

| Level | Verdict | Database |
|---|---|---|
| `srch_slice` | `SIGNOFF PASS srch_slice: 29 passed` | routed database of r20 |
| `srch_top-wake_irq` | `SIGNOFF PASS srch_top-wake_irq: 31 passed` | release 1.1's routed top of r20 with ECO `wake_irq` (r21) |

On the ECO's final netlist the scan shift passes through all eleven chains of the top, the new flops counted in chain 0. The four-state reset check passes, and so do the four power-cycle cases with their check of bit 5 and `irq` across sleep and wake. The UPF check passes, as does flat timing at both corners but for the `clk` skew. Static IR at the whole workload run's average power is VDDS 1.954%, VSS 1.838% and VDD 1.174%, as in release 1.1. The flat `clk` skew stays in `signoff/pending`, at 193.0 ps.

Release 1.2 is rebuilt from its own commit. Commit `013511e` is the last that carries the ECO:

    git clone <this repository> release12 && cd release12 && git checkout 013511e
    ln -s /path/to/an/empty/folder build
    make -k -j3 signoff SIGNOFF_ARGS=--record    # release 1.1 to GDS, then ECO wake_irq, both sign-offs and checks
    make wake-irq                                # the ECO alone, on release 1.1's routed top

Its sign-off there now fails the `lock` check, since the locked bench is the rolled-up one of release 1.2 (release 1.1's bench with `eco/wake_irq/bench.patch` applied) while that tree's `tb/` holds release 1.1's. Every other check runs as recorded.

Release 1.1
-----------

Release 1.1 is the design and flow of commit `01dfabf`, with the records and documents that follow it on main. Both levels are signed off. Its databases are r20's (`runs/r20_clean_rebuild.rst`), built by `make -k -j3 signoff SIGNOFF_ARGS=--record` from an empty build folder. `signoff run --release` on that tree, after the recorded runs, each with its own `--out`:

| Level | Verdict | Database |
|---|---|---|
| `srch_slice` | `SIGNOFF PASS srch_slice: 29 passed` | routed database of r20 (the RTL and flow of r18) |
| `srch_top` | `SIGNOFF PASS srch_top: 30 passed` | routed database of r20 |

The acceptance results of the statement of work pass on the released databases:
- the four-state power-cycle simulation of the final netlists, in three cases
- static IR on all rails: VDDS 1.954%, VSS 1.838% and VDD 1.174% at the whole workload run's average power, against 3% (not measured at peak load)
- the scan shift through all thirteen chains

`make handoff` builds the released views. One item stays in `signoff/pending`, a target of the project's own that no sign-off check measures: the flat `clk` skew, 192.9 ps against 88.9 ps.

Release 1.0 below is superseded. It is kept for its record.

Release 1.0
-----------

Release 1.0 is the design and flow of commit `7bce208`, with the records and documents that follow it on main. It is not signed off at the top. `signoff run --release` on that tree, after the recorded runs:

| Level | Verdict | Database |
|---|---|---|
| `srch_slice` | `SIGNOFF PASS`, 29 checks passed | routed database of r11 |
| `srch_top` | `SIGNOFF FAIL (not signed off)`, 26 checks passed; failed: drc, slack, clocks, electrical | routed database of r14, the best of the top so far |

Every item still pending at the release, with its figure and cause (`signoff/pending`):

| Item | Figure | Cause |
|---|---|---|
| `srch_top:slack` | setup -40.6 ps at SS, hold -30.4 ps at FF and -15.5 ps at TT | `smp_valid` to the write-queue counts 370 um from the north band; slice 0's gate branch routed 70 ps late; shift-path hold that the flavour ECO cannot mend |
| `srch_top:clocks` | port skew 80.3 ps against 44.45 ps; clock-pin slew 169.6 ps against 60 ps on 8 pins | the north band's sample registers late on the tree; the slices' isolation registers on the gate branches' long wires |
| `srch_top:electrical` | 22 pins over 320 ps at SS (worst 496 ps); 3 scan outputs without a port buffer | repair buffers of placement and strip buffers over a slice; the test-mode AND gate drives the port |
| `srch_top:drc` | 2 markers of V7.M7.EN.1 | the power grid's M7 strap ends at the core's east edge with a V7 via |
| `flat_timing` | setup -69.6 ps, hold -28.3 ps, `clk` skew 314.8 ps against 88.9 ps | as above; slices 0 and 3 routed 70 ps after the top's mean |

The acceptance results of the statement of work pass on the released databases: the four-state power-cycle simulation of the final netlists (three cases) and static IR on both rails (VDDS 1.96%, VSS 1.79% and VDD 1.15% at the whole workload run's average power, against 3%, not measured at peak load). `make handoff` builds the released views.

r18's top is not released in its place either, though all three power-cycle cases pass on it and its setup and hold are the best so far: its sign-off run fails on routing and electrical, and a release from r18 waits for those two items. r17's top is not released in its place, though its sign-off run is the better one (27 checks passed and none failed, against r14's 26 passed and four failed): two of the three power-cycle cases fail on it, which r14's databases pass, so the released acceptance results would not hold. The build folder now holds r18's databases; the release's views are built again from commit `7bce208`.

RTL freeze
----------

The RTL was frozen at commit `3e6be05`. From then on an RTL change needs a reason from a report, a review or a failing test, written in its commit message. Commit `195eba5` made the changes that the first full pass asked for (the report output stage in the south port band, an isolation register per slice, scan outputs held low outside test mode, a reset for `pass_length`, and the profile's credit assertion waiting for the slice's first reset), each with the report or check behind it. Commit `7bce208` makes the job and Walsh controllers' assertions wait for that reset too, since gatesim from all ones still fired the job controller's at time 0; it changes no netlist. Commits `dd624b1` and `58e70ac` change the sample link for r14's setup report and r15's placement reports, and `b80de5d` the load enables of both links for r15's global route: the write queues count from the registered accepted-word flag, the ready register's next value is one kit gate beside it, and a copy of the reset synchroniser's last flop in each port band gates `smp_ready` and `rpt_valid`; the data registers load whenever `smp_ready` is high and the skid register whenever it is empty. Commit `50b5d18` changes the sample link and the reset synchroniser for r16's routed timing and sign-off: the write queue counts a ring write one cycle late, from a register, so that `smp_ready` may rise a cycle later after the ring takes a word from a full queue, and the reset copies take the synchroniser's second stage, so that its first feeds one flop; `smp_ready` still rises at the third edge after `rst_n`. The bench passes 15 of 15 after each.

In the draw of signoff 1.6d (`runs/r33_merge_release_test.rst`) the top's mutant survivors are 15 (one clamp gate of slice 1 held open, on bit 2 of the peak word's tag), 31 (`u_slice1.u_code.u_out.advance`) and 97 (`u_slice3.u_job.slew_state`, in the control draw). Earlier draws, from the first mutants run (r04) to the ECO's patched RTL, numbered them 15, 32 (31 before commit `b80de5d`) and 98, and also left 13 (`u_slice3.u_job.started`), which the current draw does not hold. The clamp fault changes no output of the top, since the merge takes that bit only while the clamped `pk_valid` is high, but the proof that would set it aside does not finish on the full design; the power-cycle simulation's clamp check sees such a fault. The faults on `started`, `advance` and `slew_state` were searched for a top-level test and none was found. The bench's runs and 60 random legal programs (report back-pressure, sample gaps, sleep during passes, tracker replays, windows of one job) never reach their triggers, and every output matched the unmutated design in every cycle. `started` needs a second job word before the slice's queued job starts, and the next pass is chosen at least 16 cycles after a launch. `slew_state` needs a job to start before its masks are slewed, and the launch waits 128 cycles after the last job word, against at most about 100 of slewing. `advance` needs a job's code chips to span a pass's first chip, and the pass length ends them at least one chip before. Only a bench at the slice's own ports reaches them. Other known weaknesses: another synthesis of the slice's code generator let an unexplained unknown reach slice 0's Walsh bank in an earlier power-cycle simulation, and a register-port read of a finger-table entry that was never written returns unknown data.

The merge's list of candidates given a finger at a search end (`accepted_valid` in `rtl/top/srch_merge.sv`) drops a later candidate within one chip of them. While the earlier candidate's finger stays active the finger-table scan drops the same candidate, so the list decides only when that finger is released, rewritten or moved before the later candidate's scan. The last step of `job_boundary` releases it by FINGER_CMD between candidates. A fault that never sets `accepted_valid[0]` passes every other run and fails this step with an unexpected ASSIGN word (`runs/r33_merge_release_test.rst`). With the step, a build of `e66c991` from an empty folder (r33, 175 min) gave SIGNOFF PASS at both levels and `--release` passing, and sign-off's gate-level simulation passes `job_boundary` on the synthesized and final netlists of the top; its recorded figures equal r32's.

Building and testing
--------------------

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off and which the project needs. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make ci` (CI calls it through `.ci/run`). It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow of `srch_slice` through global placement, `signoff run --early` on the placed slice and on the top's synthesized netlist, and `scripts/check_floorplan.py` on both levels.

`make place` builds both levels through detailed placement, `make -k signoff` rebuilds every level to GDS (the top's tree stage builds the trunk, `5_0_trunk` pads it again on a global route's wires, and the top's routed database passes the ECO stage `flow/eco.tcl`, which trims the `clk` window's ends by the flavour of their leaf drivers and swaps threshold flavours on the paths under +11 ps of setup or under zero of hold, and changes no wire; both levels then pass the flavour recovery stage `flow/recover.tcl` before their final stage), builds the hand-off (`make handoff`: GDS, LEF, Liberty at three corners, netlist, SPEF and each mode's SDC under `build/handoff/`, read back by OpenROAD and OpenSTA, and the pin order of the north, south and west edges), runs the whole sign-off of the slice and then of the top (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `--release` applies the release bars), and then the project's own checks (`scan-sim`, `xcheck`, `power-cycle`, `own-checks`, `flat-timing`, `upf-check`, `ir-sum`, and last `release-targets` and `leakage`), which `flow/checks.mk` and `flow/handoff.mk` define. `make power-cycle` runs the bench cases `sleep`, `power_cycle`, `power_load` and `wake_irq` on the netlists (`POWER_CASES`, side by side, each to a log of its own, about 15 minutes), and `POWER_FAULT=BIT` holds a clamp of slice 0 open to show that the check fails. Synthesis (`flow/synth.tcl`) maps every synchronous reset to a kit gate at its flop's D, in the form that `RESET_GATE` names for each level in the `Makefile` (`nor2` for the slice, `and2` for the top), and writes `1_synth.resets.txt`, the flops that a reset clears, which the power-cycle simulation holds to a known value after each reset. Each stage writes a checkpoint under `build/` and reruns only when the content of its inputs changes. The flow runs at eight threads (`THREADS`), the top's tree stage at four and its detailed route at twelve (55 minutes in r20; the whole `make -k -j3 signoff` from an empty folder took 2 h 28 min in r27), the counts at which the recorded runs were made, since the placer, the tree stage and the routers repeat exactly only at a fixed count. `python3 model/gen_cases.py` regenerates the bench's cases in `tests/cases/`.

