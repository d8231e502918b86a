Baotou-SRCH
===========

Baotou-SRCH is the reverse-link searcher of a cdma2000 base-station modem, built in ASAP7 for a 1.125 GHz core clock. It buffers the chips of two 1x carriers on two receive antennas in ring buffers, searches each user's delay window with four searcher slices (long code and short PN set by mask, despreading, a 64-point fast Hadamard transform, noncoherent energy, profile and peak scan), merges the peaks into up to 128 fingers, and keeps every finger on its path with an early-late tracker. The always-on top `srch_top` runs on VDD. The slice `srch_slice` is hardened once and placed four times on the switched rail VDDS, which the chip drops at light traffic while the top keeps buffering and tracking.

![srch_top routed (r18): slice 0 at the north end, slices 1 and 2 either side of the top stretch, slice 3 at the south end; M7 carries the top's wires over the slices](runs/srch_top_route.png)

The specification is `doc/plan.rst` (function, sizes, floorplan, clocking, budgets), the ports and registers are in `doc/interface.rst`, chip integration notes in `doc/integration.rst`, and the review of the plan in `doc/design_review.rst`. Run records are in `runs/`.

Status
------

The design is not signed off. The table's figures come from the sixth closure round, r18 (`runs/r18_top_reset_gates.rst`): r17's RTL (`50b5d18`) with the flow of commit `edf3244`, both levels rebuilt from synthesis, the slice signed off, and the top routed, through the ECO and final stages, with its whole recorded sign-off run and the project's own checks on its final databases; rows that name another run are from that run. r18 is the last round with a sign-off run of the top.

- r19 (`runs/r19_top_strip_repeaters.rst`, flow of commits `271520b` to `1fd14c0`) answers r18's four open items at the top in the flow: repeaters on the strip nets (124; no slew violation left), a register moved off each clock leaf that crosses a slice (6), setup repaired 10 ps past zero at global route (+6.32 ps), and a routing blockage on M6 over the slices' west and east open strips (detailed route ended with no marker). After the ECO its flow read setup +0.25 ps and hold -0.51 ps on one endpoint. Its databases were lost with the machine before its sign-off run, so none of this is confirmed by sign-off; the four items stay open in `signoff/pending`.
- r20 (`runs/r20_clean_rebuild.rst`) is `make -k -j3 signoff SIGNOFF_ARGS=--record` on a new machine with an empty build folder, at commit `1fd14c0` with the ECO's hold trial swaps of `f286a65`. Its slice sign-off ends `SIGNOFF PASS srch_slice: 28 passed`, with the same figures as r18's in `runs/signoff.csv`, and the top came through its tree and global route with r19's figures to the picosecond. Its top was in detailed route when this README was written, with markers after each pass of 16,000 and 2,099 in its first two passes, with the third under way, pass for pass those of r19b, which ended clean; the passes take about twice r19b's time on this machine (the first 43 minutes, the second 64). The ECO, the final stage, the top's sign-off and the checks on the final netlists had not run. The build folder holds that run's databases.
- Synthesis keeps every synchronous reset as a kit gate at its flop's D, so that no reset is folded into a form that stays unknown in four states (r16 and r17: the tracker's cursor bit 6), and lists the flops that a reset clears; the power-cycle simulation holds each of them to a known value after its reset. All three power-cycle cases pass on r18's final netlists.
- The scan stitch takes no lockup latch on a hop longer than 50 um, and the top's floorplan grows its south band, channels and stretch by rows until every slice edge clears the M6 straps by 0.45 um (90.72 x 753.03 um).
- r18's top sign-off run ends `SIGNOFF FAIL srch_top (not signed off)`: 25 checks passed, routing and electrical failed, slack and clocks open. Setup is -5.05 ps at SS on three tracker endpoints, and hold passes at every corner. The rows for electrical and routing were written after the run had started, so the run counts those two as failed; a run of those four checks alone with the rows (`signoff run --only electrical,routing,slack,clocks`, its own `--out`) finds all four open and none failed.

| Target (statement of work) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | 889 ps | slice +22.7 ps in sign-off; top -5.05 ps in sign-off on 3 endpoints (the tracker's state register to its code registers), -5.0 ps flat; r17's shift path (-48.7 ps) is gone | `runs/r18_top_reset_gates.rst` |
| Hold, FF | 0 ps | slice +7.4 ps in sign-off; top passes in sign-off at every corner, flat +1.6 ps at FF and +0.7 ps at SS (r17: -4.4 ps at FF, -8.6 ps at SS) | `runs/r18_top_reset_gates.rst` |
| Hypothesis interval, scaled to 16 lanes | at most 16 cycles | 16.00 (32.00 at 8 lanes) | bench `workload` |
| Sustained interval, scaled to 16 lanes | recorded | 23.82 (47.63 at 8 lanes) | bench `workload` |
| Slice size | about 25,000 cells | 20,948 logic cells in sign-off, 21,892 after synthesis, at 8 lanes (r18, with the reset gates; r11: 20,841 and 22,063; 31,010 at 16 lanes) | `runs/r18_top_reset_gates.rst` |
| Top size | about 17,000 cells | 46,544 after synthesis (sign-off's count, r18 with the reset gates; r17: 44,852), planned size corrected | `runs/r01_first_synthesis.rst`, `runs/r18_top_reset_gates.rst` |
| SLVT share | at most 35% of cells | slice 14.2%, top 10.6% (r18, final) | `make vt-share` |
| Slice starting utilisation | 53% | 52.9% | floorplan check |
| Channels between slices | at most 12 um | 9.99 um (0-1) and 10.26 um (2-3), r18 | floorplan check |
| Outline | about 8 to 1; slice at most 10,600 um2, top at most 68,500 um2 (goals at RTL freeze) | slice 89.59 x 116.64 um (10,449 um2, r18, `goals` passes); top 90.72 x 753.03 um (68,315 um2, 8.30 to 1) in r18's floorplan (r17: 746.28 um) | sign-off `goals`, floorplan check |
| Routing layers | slice M1-M6, top M1-M7, M8-M9 power | both routed within them; the slice with no router violation, the top with 2 markers on M6 where a clock branch entered slice 1's open edge strip (sign-off `routing` fails on them) | `runs/r18_top_reset_gates.rst` |
| Static IR drop, 3% at 1.25 x peak, so 2.4% at peak shared as 0.5% slice and 1.9% top | 0.5% in the slice, 1.9% in the top, at peak | r18: slice VDDS 0.198%, VSS 0.124% at 26.8 mW; top VDDS 1.756%, VSS 1.715%, VDD 1.174% at 147.2 mW with the slices; added, VDDS 1.954%, VSS 1.839% and VDD 1.174% at peak (estimates that rest on the SRAM powers) | `make ir-sum`, `runs/r18_top_reset_gates.rst` |
| Four-state power-cycle simulation | nothing unknown past the clamps, correct results after wake | passes on r18's final netlists in all three cases (`sleep`, `power_cycle`, `power_load`), with every flop that a reset clears (2,023 in the top, 1,759 in each slice) known on the first edge after its reset; on r17's final netlists `sleep` and `power_load` fail and the reset check finds `u_track/cursor[6]_reg` unknown after the core reset | `make power-cycle`, `runs/r18_top_reset_gates.rst` |
| Scan shift through every chain | all chains | passes, two chains in the slice and eleven at the top (r18's stitched netlists, three long hops without a lockup latch) | `make scan-sim` |
| Mutants | 85% of 30 and 70% of 20 | slice 86.7% and 95%; top 27 of 30 and 19 of 20 (survivors listed under RTL freeze) | sign-off `mutants` |
| Coverage, lines and branches | 90% | slice 100% and 100%; top passes | sign-off `coverage` |
| Port registers, ASAP7 (sign-off) | 5% of the period or 30 ps of the mean | passes at both levels (top r14: 80.3 ps) | `runs/r17_top_routed_ready_count.rst` |
| Clock skew (project's limit, 10% of the period) | 88.9 ps | slice 48.2 ps, insertion 226.2 to 274.3 ps; top flat 192.0 ps, insertion 494.6 to 686.6 ps (r17: 241.7 ps, r14: 314.8 ps) | `make clock-tree`, `make flat-timing` |

Closed: the specification and reference model, the full RTL of both levels, the self-checking top-level bench with mutants and coverage passing at both levels and running in CI, constraints by mode, both levels to GDS by `make`, the slice's sign-off, scan stitching and the scan shift simulation, the four-state power-cycle simulation on the final netlists with its reset check, static IR across the levels, the UPF check on the final netlist, the hand-off (`make handoff`: views for both levels, read back by OpenROAD and OpenSTA, pin order), and the top's hold, DRC, crossings, equivalence, LVS, gatesim, power, IR, mutants and port-register checks.

Open, each with its figure and cause in `signoff/pending` and the run records:

- the top's setup at SS, -5.05 ps on three tracker endpoints in r18's sign-off; r19's flow read +0.25 ps setup and -0.51 ps hold on one endpoint after its ECO, with no sign-off run
- one clock pin of the south port band at 111.1 ps of slew at TT against 60 ps (r18); r19 moves registers off leaves that cross a slice, not yet measured in sign-off
- slew on the broadcast net `job_data[61]` (628.9 ps against 320 ps, 10 pins, r18); r19's repeaters leave no violation in its flow, not yet measured in sign-off
- 2 route markers on M6 where a clock branch entered slice 1's open edge strip (r18); r19b routed clean with a blockage on M6 over the strips, not yet measured in sign-off
- the clock skew across the hierarchy (192.0 ps flat against the project's 88.9 ps); three attempts at the whole-tree skew have missed (r12, r13, r14), so a trunk balanced on routed wires is needed
- `make signoff` from a clean checkout as one run: r20 runs it; see its record for how far it came

The two reset-gate forms stay as built (NOR2 in the slice, AND2 with a reset driver per module in the top): each level's power-cycle reset check passes with its own form, and one form for both would change the signed-off slice without changing its function.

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

The top's mutant survivors are 13 (`u_slice3.u_job.started`), 15 (one clamp gate of slice 1 held open, on bit 2 of the peak word's tag), 32 (`u_slice1.u_code.u_out.advance`, numbered 31 before commit `b80de5d`, which changed the list) and 98 (`u_slice3.u_job.slew_state`), all present since the first mutants run. Survivor 15 changes no output of the top, since the merge takes that bit only while the clamped `pk_valid` is high, but the proof that would set it aside does not finish on the full design; the power-cycle simulation's clamp check sees such a fault. Other known weaknesses: another synthesis of the slice's code generator let an unexplained unknown reach slice 0's Walsh bank in an earlier power-cycle simulation, and a register-port read of a finger-table entry that was never written returns unknown data.

Building and testing
--------------------

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off and which the project needs. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make ci` (CI calls it through `.ci/run`). It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow of `srch_slice` through global placement, `signoff run --early` on the placed slice and on the top's synthesized netlist, and `scripts/check_floorplan.py` on both levels.

`make place` builds both levels through detailed placement, `make -k signoff` rebuilds every level to GDS (the top's routed database passes the ECO stage `flow/eco.tcl`, which swaps threshold flavours on the violating paths and changes no wire, before its final stage), builds the hand-off (`make handoff`: GDS, LEF, Liberty at three corners, netlist, SPEF and each mode's SDC under `build/handoff/`, read back by OpenROAD and OpenSTA, and the pin order of the north, south and west edges), runs the whole sign-off of the slice and then of the top (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `--release` applies the release bars), and then the project's own checks (`scan-sim`, `xcheck`, `power-cycle`, `own-checks`, `flat-timing`, `upf-check`, `ir-sum`), which `flow/checks.mk` and `flow/handoff.mk` define. `make power-cycle` runs three bench cases on the netlists (`POWER_CASES`, side by side, each to a log of its own, about 15 minutes), and `POWER_FAULT=BIT` holds a clamp of slice 0 open to show that the check fails. Synthesis (`flow/synth.tcl`) maps every synchronous reset to a kit gate at its flop's D, in the form that `RESET_GATE` names for each level in the `Makefile` (`nor2` for the slice, `and2` for the top), and writes `1_synth.resets.txt`, the flops that a reset clears, which the power-cycle simulation holds to a known value after each reset. Each stage writes a checkpoint under `build/` and reruns only when the content of its inputs changes. The flow runs at eight threads (`THREADS`), the top's tree stage at four and its detailed route at twelve (about 2 h 10 min), the counts at which the recorded runs were made, since the placer, the tree stage and the routers repeat exactly only at a fixed count. `python3 model/gen_cases.py` regenerates the bench's cases in `tests/cases/`.
