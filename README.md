Baotou-SRCH
===========

Baotou-SRCH is the reverse-link searcher of a cdma2000 base-station modem, built in ASAP7 for a 1.125 GHz core clock. It buffers the chips of two 1x carriers on two receive antennas in ring buffers, searches each user's delay window with four searcher slices (long code and short PN set by mask, despreading, a 64-point fast Hadamard transform, noncoherent energy, profile and peak scan), merges the peaks into up to 128 fingers, and keeps every finger on its path with an early-late tracker. The always-on top `srch_top` runs on VDD. The slice `srch_slice` is hardened once and placed four times on the switched rail VDDS, which the chip drops at light traffic while the top keeps buffering and tracking.

![srch_top routed (r20): slice 0 at the north end, slices 1 and 2 either side of the top stretch, slice 3 at the south end; M7 carries the top's wires over the slices](runs/srch_top_route.png)

The specification is `doc/plan.rst` (function, sizes, floorplan, clocking, budgets), the ports and registers are in `doc/interface.rst`, chip integration notes in `doc/integration.rst`, and the review of the plan in `doc/design_review.rst`. Run records are in `runs/`.

Status
------

Main is on its way to release 1.3: the top's clock as a designed trunk, and power recovery at both levels, with the function of release 1.2. The latest top is r25 (`runs/r25_trunk_signoff.rst`, commit `8a81c9e`): `make -k -j3 signoff SIGNOFF_ARGS=--record` gave `SIGNOFF PASS srch_slice: 28 passed` and `SIGNOFF PASS srch_top: 29 passed`, and every own check passes but the flat `clk` skew (95.1 ps against 88.9 ps) and `make release-targets`, which misses 5 of the release's 9 targets. That run reused its build folder and ran before the flavour recovery stages were merged, so it is not release 1.3. The signed-off release stays release 1.2 (below). The table's figures are release 1.2's unless a row names r25.

- ECO `wake_irq` is rolled into the source. `rtl/top/srch_regs.sv`, `tb/srch_tb.sv` and `tests/power/srch_power_x.sv` carry the ECO's three patches, the `reset_ahb` case reads IRQ_ENABLE and IRQ_STATUS with bit 5 (`model/gen_cases.py`), both design files run the `wake_irq` test, and the power-cycle simulation runs it as a fourth case. The bench is release 1.2's, and `signoff run --only lock,design,bench` passes at both levels (16 of 16 items at the top, 14 of 14 at the slice).
- Release 1.2's power is measured as the release's baseline (`runs/r22_power_baseline.rst`), and the bounds of the release's targets are computed from it (`scripts/release_targets.json`). `make signoff` ends with `make release-targets`, which holds both levels' sign-off reports, the top's tree power and the flat timing to them, and `make leakage`.
- The top's clock is a designed trunk (Clocking in `doc/plan.rst`, `flow/clock_trunk.tcl`, `runs/r24_clock_trunk.rst`). The `clk` pin is fixed at the middle of the stretch's west edge, a root beside it feeds a fast spine to the four slice gates and a second spine to twelve taps, the builder builds only under the taps, and the taps are padded to a common arrival at the tree stage and again on a global route's wires (`flow/srch_top_trunk.tcl`, stage `5_0_trunk`). At the tree stage the top's and slices' registers span 67 ps at SS (release 1.2: 193.0 ps flat), and an own estimate of the tree's power halves (4.63 mW against 9.41 mW on release 1.2's routed top). These are estimates before detailed routing.
- Rows T1 to T14 of `doc/design_review.rst` review the changed plan against the requirements, each with its failing case and the run that covers it.
- r25 routed the trunk and signed it off. Sign-off's `clock_power_mw` at the top fell from 8.30 to 3.85 mW, the top's own tree (as `make release-targets` counts it) from 8.24 to 3.81 mW against a bound of 6.18 mW, and the top's own power from 29.63 to 25.14 mW. Flat `clk` reads 404.3 to 499.4 ps at SS (release 1.2: 503.5 to 696.5 ps). The picture `runs/srch_top_clock_trunk.png` shows the tree over the floorplan.
- Flavour recovery (`flow/recover.tcl`, stages `5_3_recover` of the slice and `5_4_recover` of the top) steps data-path cells from SLVT to LVT and from LVT to RVT wherever every path through the cell keeps 10 ps of setup at SS and hold, slew and capacitance hold. It was merged after r25. On the slice (`runs/r23_flavour_recovery.rst`) it swaps 17,663 cells, and a whole sign-off of the recovered slice passes every check but `record`, which fails on exactly the two figures that the stage moves: cell leakage 0.0128 mW (release 1.2: 0.0594 mW, bound 0.0475 mW) and setup +10.04 ps (bound +10 ps); `power_mw` is 26.37 mW. On release 1.2's top, in the stage's own sessions, it brought the cells' leakage at TT to 0.289 of release 1.2's and setup from +0.34 to +2.63 ps. No build of the top has run with it yet.

Release 1.2 is release 1.1 with the functional ECO `wake_irq`: IRQ_STATUS and IRQ_ENABLE bit 5, an interrupt when the slices are back on after a wake (`doc/interface.rst`, Registers). It was made on release 1.1's routed top by a scripted stage that added 15 cells in free sites and moved none. The changed top `srch_top-wake_irq` is signed off (`runs/r21_eco_wake_irq.rst`), and the project's own checks pass on its final netlist, but the flat `clk` skew, as in release 1.1.

Both levels of release 1.1 are signed off: the recorded sign-off runs of r20 (`runs/r20_clean_rebuild.rst`) end `SIGNOFF PASS srch_slice` and `SIGNOFF PASS srch_top`, on databases that `make -k -j3 signoff SIGNOFF_ARGS=--record` built from an empty build folder at commit `32ccac0` (the RTL of `50b5d18`), with the ECO stage of commit `1c9c0d5` and the Makefile of commit `01dfabf`. The table's figures come from that run unless a row names another. One target of the project's own is missed and stays open: the clock skew across the hierarchy.

- r20's first invocation of make did not reach the top's sign-off. In an empty build folder no rule named the final stage's netlist and parasitics, so the hand-off failed. The measurements of `own-checks` also ran before any database existed. Commit `01dfabf` fixes both. The run was finished by two more invocations of the same command on the same folder, each stage rerunning only where its inputs' content had changed. One invocation of `make -k -j3 signoff SIGNOFF_ARGS=--record` on a fresh clone of commit `01dfabf` with an empty build folder then gave `SIGNOFF PASS` at both levels, every own check passing but the flat `clk` skew, and the same recorded figures.
- The top's ECO stage had looked its path cells up by name. The database escapes a bus bit's brackets, so the stage missed every register on a bus (19,436 of 365,306 instances). Since commit `1c9c0d5` it takes each cell from the timer's pin. Its hold trials take hand-placed cells too, since a flavour swap keeps the outline and the place. r20's ECO: 98 swaps, setup -9.25 to +0.25 ps, hold -2.30 to +0.68 ps.
- r19's fixes hold in sign-off:
  - The strip repeaters leave the worst data slew at 309.5 ps against 320 ps (r18: 628.9 ps).
  - Moving registers off clock leaves that cross a slice leaves the worst clock-pin slew at 52.5 ps against 60 ps (r18: 111.1 ps).
  - The M6 blockage over the slices' open edge strips leaves no route marker (r18: 2).
- Synthesis keeps every synchronous reset as a kit gate at its flop's D, so that no reset is folded into a form that stays unknown in four states (r16 and r17: the tracker's cursor bit 6). It lists the flops that a reset clears, and the power-cycle simulation holds each of them to a known value after its reset.
- The scan stitch takes no lockup latch on a hop longer than 50 um.
- The top's floorplan grows its south band, channels and stretch by rows until every slice edge clears the M6 straps by 0.45 um (90.72 x 753.03 um).

| Target (statement of work) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | 889 ps | slice +22.7 ps in sign-off; top +0.25 ps in sign-off (`u_merge/turn[0]_reg` to `u_merge/window_delay[0]_reg`), +0.3 ps flat (r18: -5.05 ps) | `runs/r20_clean_rebuild.rst` |
| Hold, FF | 0 ps | slice +7.4 ps in sign-off; top +0.68 ps at FF in sign-off, passing at every corner; flat +0.7 ps at FF and +1.2 ps at SS | `runs/r20_clean_rebuild.rst` |
| Hypothesis interval, scaled to 16 lanes | at most 16 cycles | 16.00 (32.00 at 8 lanes) | bench `workload` |
| Sustained interval, scaled to 16 lanes | recorded | 23.82 (47.63 at 8 lanes) | bench `workload` |
| Slice size | about 25,000 cells | 20,948 logic cells in sign-off, 21,892 after synthesis, at 8 lanes (r18 and r20; r11: 20,841 and 22,063; 31,010 at 16 lanes) | `runs/r18_top_reset_gates.rst` |
| Top size | about 17,000 cells | 46,544 after synthesis (sign-off's count, r18 and r20; r17: 44,852), planned size corrected | `runs/r01_first_synthesis.rst`, `runs/r18_top_reset_gates.rst` |
| SLVT share | at most 35% of cells | slice 14.2%, top 10.7% (r20, final) | `make vt-share` |
| Slice starting utilisation | 53% | 52.9% | floorplan check |
| Channels between slices | at most 12 um | 9.99 um (0-1) and 10.26 um (2-3), r18's floorplan, which r20 keeps | floorplan check |
| Outline | about 8 to 1; slice at most 10,600 um2, top at most 68,500 um2 (goals at RTL freeze) | slice 89.59 x 116.64 um (10,449 um2); top 90.72 x 753.03 um (68,315 um2, 8.30 to 1); `goals` passes at both levels (r20) | sign-off `goals`, floorplan check |
| Routing layers | slice M1-M6, top M1-M7, M8-M9 power | both routed within them with no router violation; sign-off `routing` and `drc` pass at both levels (r20; r18: 2 markers on M6 at the top) | `runs/r20_clean_rebuild.rst` |
| Slew and clock-pin slew (sign-off `electrical`, `clocks`) | 320 ps, 60 ps at TT | top: worst data slew 309.5 ps at SS, worst clock-pin slew 52.5 ps (r18: 628.9 ps and 111.1 ps) | `runs/r20_clean_rebuild.rst` |
| Static IR drop, 3% at 1.25 x peak, so 2.4% at peak shared as 0.5% slice and 1.9% top | 0.5% in the slice, 1.9% in the top, at peak | r20: slice VDDS 0.198%, VSS 0.124% at 26.8 mW; top VDDS 1.756%, VSS 1.714%, VDD 1.174% at 147.1 mW with the slices; added, VDDS 1.954%, VSS 1.838% and VDD 1.174% at peak (estimates that rest on the SRAM powers) | `make ir-sum`, `runs/r20_clean_rebuild.rst` |
| Four-state power-cycle simulation | nothing unknown past the clamps, correct results after wake | passes on r20's final netlists in all three cases (`sleep`, `power_cycle`, `power_load`), with every flop that a reset clears (2,023 in the top, 1,759 in each slice) known on the first edge after its reset | `make power-cycle`, `runs/r20_clean_rebuild.rst` |
| Scan shift through every chain | all chains | passes, two chains in the slice and eleven at the top (r20's stitched netlists) | `make scan-sim` |
| Mutants | 85% of 30 and 70% of 20 | slice 86.7% and 95%; top 27 of 30 and 19 of 20 (survivors listed under RTL freeze) | sign-off `mutants` |
| Coverage, lines and branches | 90% | slice 100% and 100%; top 99.6% and 98.9% | sign-off `coverage` |
| Port registers, ASAP7 (sign-off) | 5% of the period or 30 ps of the mean | passes at both levels (top r20: 18.4 ps at SS in the functional mode) | `runs/r20_clean_rebuild.rst` |
| Clock skew (project's limit, 10% of the period) | 88.9 ps | slice 48.2 ps, insertion 226.2 to 274.3 ps; top flat 192.9 ps, insertion 503.4 to 696.2 ps (r18: 192.0 ps, r17: 241.7 ps, r14: 314.8 ps) | `make clock-tree`, `make flat-timing` |
| ECO `wake_irq`: cells added, start cells moved (goals of its own configuration) | at most 122 (twice the 61 that the patched synthesis adds), 0 | 15 added (77 fill cells taken out of their sites), 0 moved, 17 resized, 430 nets rerouted; ports, pins, pin order, outline, placement and clock tree unchanged but for the three new sinks (r21) | sign-off `frozen`, `goals`, `runs/r21_eco_wake_irq.rst` |
| ECO `wake_irq`: timing and clock | as above | sign-off setup +0.34 ps at SS, hold +0.74 ps at FF; flat setup +0.3 ps, hold +0.7 ps, `clk` skew 193.0 ps; new flops' clock 602.4 to 602.6 ps against their leaf's 602.0 to 603.0 ps (r21) | `make wake-irq-flat-timing wake-irq-own` |
| Release 1.3: flat `clk` skew and latest arrival, SS, no derates, slices included (r25) | 88.9 ps; 450 ps | 95.1 ps (404.3 to 499.4 ps), missed; 499.4 ps, missed (release 1.2: 193.0 ps, 696.5 ps) | `make flat-timing`, `runs/r25_trunk_signoff.rst` |
| Release 1.3: the top's own tree power; the top's own power (r25) | at most 6.18 mW (0.75 of release 1.2's); at most 29.63 mW | 3.81 mW; 25.14 mW | `make release-targets` |
| Release 1.3: cell leakage, slice and top (r25, before recovery) | at most 0.0475 and 0.1132 mW | 0.0594 and 0.1357 mW, missed until a build runs the recovery stages | `make release-targets`, `runs/r22_power_baseline.rst` |
| Release 1.3: setup at SS in sign-off (r25) | at least +10 ps at each level | slice +22.7 ps; top +0.9 ps, missed | `make release-targets` |

Closed:

- the specification and reference model, and the full RTL of both levels
- the self-checking top-level bench, with mutants and coverage passing at both levels and running in CI
- constraints by mode
- both levels to GDS by `make`, and the sign-off of both levels (r20)
- scan stitching and the scan shift simulation
- the four-state power-cycle simulation on the final netlists, with its reset check
- static IR across the levels, and the UPF check on the final netlist
- the hand-off (`make handoff`: views for both levels, read back by OpenROAD and OpenSTA, pin order)
- ECO `wake_irq` on the released top: the patched RTL and bench, the scripted change, its own sign-off and checks, its hand-off views, and release 1.2 (r21)

Open:

- release 1.3's targets, as `make release-targets` judges them on r25 (each listed in `signoff/pending` under a key of its own): the flat `clk` skew, 95.1 ps against the project's 88.9 ps (release 1.2: 193.0 ps), missed by the three attempts of the whole tree (r12 to r14) and by the trunk's three (r24, r25); the latest `clk` arrival, 499.4 ps against 450 ps, set by the far slices' own trees; cell leakage at both levels, until a build runs the recovery stages; and the top's setup margin, +0.9 ps in sign-off against +10 ps.
- hold at FF passes at the top by 0.1 ps in r25's sign-off and in flat timing. Any change to the top needs the ECO stage to close it again.
- the ECO stage's extraction session (`flow/eco.tcl`) reads its script from standard input, in which mode OpenROAD goes on after an error and exits 0, so a failure there would not stop the stage. It has not been changed yet.
- release 1.3 itself: one `make -k -j3 signoff SIGNOFF_ARGS=--record` on a fresh clone with an empty build folder, with the recovery stages, then `signoff run --release` at both levels and the hand-off views.
- the top's mutant survivors 13, 32 and 98 (see RTL freeze). Two searches found no stimulus at the top's ports that reaches them, so no top-level test kills them.
- no single invocation of `make signoff` from an empty build folder has yet run with the ECO. One `make wake-irq` on a fresh clone, whose build folder held only release 1.1's databases, rebuilt the ECO's final DEF, netlist and parasitics exactly (see `runs/r21_eco_wake_irq.rst`).

The two reset-gate forms stay as built (NOR2 in the slice, AND2 with a reset driver per module in the top). Each level's power-cycle reset check passes with its own form, and one form for both would change the signed-off slice without changing its function.

Release 1.2
-----------

Release 1.2 is release 1.1 plus ECO `wake_irq`, on the design and flow of commit `cf3ff9e`. Its levels are release 1.1's slice and the changed top, whose database is r21's (`runs/r21_eco_wake_irq.rst`). In that tree release 1.1 stays the frozen base, and the ECO's changes are the patches and scripts in `eco/wake_irq/`. `signoff run --release`, each with its own `--out`:

| Level | Verdict | Database |
|---|---|---|
| `srch_slice` | `SIGNOFF PASS srch_slice: 29 passed` | routed database of r20 |
| `srch_top-wake_irq` | `SIGNOFF PASS srch_top-wake_irq: 31 passed` | release 1.1's routed top of r20 with ECO `wake_irq` (r21) |

On the ECO's final netlist the scan shift passes through all eleven chains of the top, the new flops counted in chain 0. The four-state reset check passes, and so do the four power-cycle cases with their check of bit 5 and `irq` across sleep and wake. The UPF check passes, as does flat timing at both corners but for the `clk` skew. Static IR at peak is VDDS 1.954%, VSS 1.838% and VDD 1.174%, as in release 1.1. The flat `clk` skew stays in `signoff/pending`, at 193.0 ps.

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
- static IR on all rails: VDDS 1.954%, VSS 1.838% and VDD 1.174% at peak, so at most 2.44% at 1.25 times peak against 3%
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

The acceptance results of the statement of work pass on the released databases: the four-state power-cycle simulation of the final netlists (three cases) and static IR on both rails (VDDS 1.96%, VSS 1.79% and VDD 1.15% at peak, so at most 2.45% at 1.25 times peak against 3%). `make handoff` builds the released views.

r18's top is not released in its place either, though all three power-cycle cases pass on it and its setup and hold are the best so far: its sign-off run fails on routing and electrical, and a release from r18 waits for those two items. r17's top is not released in its place, though its sign-off run is the better one (27 checks passed and none failed, against r14's 26 passed and four failed): two of the three power-cycle cases fail on it, which r14's databases pass, so the released acceptance results would not hold. The build folder now holds r18's databases; the release's views are built again from commit `7bce208`.

RTL freeze
----------

The RTL was frozen at commit `3e6be05`. From then on an RTL change needs a reason from a report, a review or a failing test, written in its commit message. Commit `195eba5` made the changes that the first full pass asked for (the report output stage in the south port band, an isolation register per slice, scan outputs held low outside test mode, a reset for `pass_length`, and the profile's credit assertion waiting for the slice's first reset), each with the report or check behind it. Commit `7bce208` makes the job and Walsh controllers' assertions wait for that reset too, since gatesim from all ones still fired the job controller's at time 0; it changes no netlist. Commits `dd624b1` and `58e70ac` change the sample link for r14's setup report and r15's placement reports, and `b80de5d` the load enables of both links for r15's global route: the write queues count from the registered accepted-word flag, the ready register's next value is one kit gate beside it, and a copy of the reset synchroniser's last flop in each port band gates `smp_ready` and `rpt_valid`; the data registers load whenever `smp_ready` is high and the skid register whenever it is empty. Commit `50b5d18` changes the sample link and the reset synchroniser for r16's routed timing and sign-off: the write queue counts a ring write one cycle late, from a register, so that `smp_ready` may rise a cycle later after the ring takes a word from a full queue, and the reset copies take the synchroniser's second stage, so that its first feeds one flop; `smp_ready` still rises at the third edge after `rst_n`. The bench passes 15 of 15 after each.

The top's mutant survivors are 13 (`u_slice3.u_job.started`), 15 (one clamp gate of slice 1 held open, on bit 2 of the peak word's tag), 32 (`u_slice1.u_code.u_out.advance`, numbered 31 before commit `b80de5d`, which changed the list) and 98 (`u_slice3.u_job.slew_state`), all present since the first mutants run, and the same on the ECO's patched RTL. Survivor 15 changes no output of the top, since the merge takes that bit only while the clamped `pk_valid` is high, but the proof that would set it aside does not finish on the full design; the power-cycle simulation's clamp check sees such a fault. Survivors 13, 32 and 98 were searched for a top-level test and none was found. The bench's runs and 60 random legal programs (report back-pressure, sample gaps, sleep during passes, tracker replays, windows of one job) never reach their triggers, and every output matched the unmutated design in every cycle. 13 needs a second job word before the slice's queued job starts, and the next pass is chosen at least 16 cycles after a launch. 98 needs a job to start before its masks are slewed, and the launch waits 128 cycles after the last job word, against at most about 100 of slewing. 32 needs a job's code chips to span a pass's first chip, and the pass length ends them at least one chip before. Only a bench at the slice's own ports reaches them. Other known weaknesses: another synthesis of the slice's code generator let an unexplained unknown reach slice 0's Walsh bank in an earlier power-cycle simulation, and a register-port read of a finger-table entry that was never written returns unknown data.

Building and testing
--------------------

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off and which the project needs. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make ci` (CI calls it through `.ci/run`). It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow of `srch_slice` through global placement, `signoff run --early` on the placed slice and on the top's synthesized netlist, and `scripts/check_floorplan.py` on both levels.

`make place` builds both levels through detailed placement, `make -k signoff` rebuilds every level to GDS (the top's tree stage builds the trunk, `5_0_trunk` pads it again on a global route's wires, and the top's routed database passes the ECO stage `flow/eco.tcl`, which swaps threshold flavours on the violating paths and changes no wire; both levels then pass the flavour recovery stage `flow/recover.tcl` before their final stage), builds the hand-off (`make handoff`: GDS, LEF, Liberty at three corners, netlist, SPEF and each mode's SDC under `build/handoff/`, read back by OpenROAD and OpenSTA, and the pin order of the north, south and west edges), runs the whole sign-off of the slice and then of the top (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `--release` applies the release bars), and then the project's own checks (`scan-sim`, `xcheck`, `power-cycle`, `own-checks`, `flat-timing`, `upf-check`, `ir-sum`, and last `release-targets` and `leakage`), which `flow/checks.mk` and `flow/handoff.mk` define. `make power-cycle` runs the bench cases `sleep`, `power_cycle`, `power_load` and `wake_irq` on the netlists (`POWER_CASES`, side by side, each to a log of its own, about 15 minutes), and `POWER_FAULT=BIT` holds a clamp of slice 0 open to show that the check fails. Synthesis (`flow/synth.tcl`) maps every synchronous reset to a kit gate at its flop's D, in the form that `RESET_GATE` names for each level in the `Makefile` (`nor2` for the slice, `and2` for the top), and writes `1_synth.resets.txt`, the flops that a reset clears, which the power-cycle simulation holds to a known value after each reset. Each stage writes a checkpoint under `build/` and reruns only when the content of its inputs changes. The flow runs at eight threads (`THREADS`), the top's tree stage at four and its detailed route at twelve (55 minutes in r20; about twice that on a slower machine), the counts at which the recorded runs were made, since the placer, the tree stage and the routers repeat exactly only at a fixed count. `python3 model/gen_cases.py` regenerates the bench's cases in `tests/cases/`.

