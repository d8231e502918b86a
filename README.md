Baotou-SRCH
===========

Baotou-SRCH is the reverse-link searcher of a cdma2000 base-station modem, built in ASAP7 for a 1.125 GHz core clock. It buffers the chips of two 1x carriers on two receive antennas in ring buffers, searches each user's delay window with four searcher slices (long code and short PN set by mask, despreading, a 64-point fast Hadamard transform, noncoherent energy, profile and peak scan), merges the peaks into up to 128 fingers, and keeps every finger on its path with an early-late tracker. The always-on top `srch_top` runs on VDD. The slice `srch_slice` is hardened once and placed four times on the switched rail VDDS, which the chip drops at light traffic while the top keeps buffering and tracking.

![srch_top routed (r14): slice 0 at the north end, slices 1 and 2 either side of the top stretch, slice 3 at the south end; M7 carries the top's wires over the slices](runs/srch_top_route.png)

The specification is `doc/plan.rst` (function, sizes, floorplan, clocking, budgets), the ports and registers are in `doc/interface.rst`, chip integration notes in `doc/integration.rst`, and the review of the plan in `doc/design_review.rst`. Run records are in `runs/`.

Status
------

The design is not signed off. The slice is signed off: its whole run on its routed database of r11 (`runs/r11_slice_frozen_rtl.rst`), with the timing views of r13, ends `SIGNOFF PASS`, and so does its release run. The top was rebuilt on the RTL and flow of the closure rounds and routed for the first time (`runs/r14_top_routed_rebuild.rst`); its whole sign-off run ends `SIGNOFF OPEN srch_top (not signed off)`, with 25 checks passed and DRC, slack, clocks and electrical open. The top's figures in the table come from that run and from the project's own checks on the same final databases (flow as of commit `6c1039b`, sign-off runs on commit `7bce208`, whose RTL change is in assertions only and leaves both netlists as they were), unless a row names another run.

The next round (`runs/r15_top_link_changes.rst`, commit `bdbb27a`) changed the sample link's input path and the reset gates of both links in the RTL, and the top's tree, global route and ECO stages, and rebuilt both levels on a new machine from the committed files. The slice came out exactly as before: its whole run ends `SIGNOFF PASS` with the recorded figures unchanged. The top reached global route with no overflow and no pin over the slew limit, but with setup at -36.27 ps on `smp_valid` to the sample link's data registers, and its detailed route stopped at 43 markers at slice 1's south edge, so r15 has no final database and the top's figures below are still r14's. Commit `b80de5d` then lets the sample link's data registers load whenever `smp_ready` is high and the report stage's skid register whenever it is empty, so that `smp_valid` and `rpt_ready` no longer reach 64 load enables each; on a branch with r15's flow it reached global route at -0.12 ps setup and +7.82 ps hold with no overflow, and its detailed route has not run. The main branch's RTL and flow are those of that branch; `make` rebuilds them, not r14's.

| Target (statement of work) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | 889 ps | slice +1.64 ps in sign-off; top -40.6 ps in sign-off (`smp_valid` to the sample link's write-queue counts), -51.30 ps in the flow, flat -69.6 ps | `runs/r11_slice_frozen_rtl.rst`, `runs/r14_top_routed_rebuild.rst` |
| Hold, FF | 0 ps | slice +3.98 ps in sign-off; top -30.4 ps in sign-off (the top's link registers into slice 0), -15.5 ps at TT and -5.1 ps at SS; flat -28.3 ps at FF and -1.8 ps at SS | same |
| Hypothesis interval, scaled to 16 lanes | at most 16 cycles | 16.00 (32.00 at 8 lanes) | bench `workload` |
| Sustained interval, scaled to 16 lanes | recorded | 23.82 (47.63 at 8 lanes) | bench `workload` |
| Slice size | about 25,000 cells | 20,841 logic cells in sign-off, 22,063 after synthesis, at 8 lanes (31,010 at 16) | `runs/r11_slice_frozen_rtl.rst` |
| Top size | about 17,000 cells | 44,919 after synthesis (sign-off's count), 56,183 cells in the final database, planned size corrected | `runs/r01_first_synthesis.rst`, `make vt-share` |
| SLVT share | at most 35% of cells | slice 15.1%, top 13.1% (final) | `make vt-share` |
| Slice starting utilisation | 53% | 52.9% | floorplan check |
| Channels between slices | at most 12 um | 9.18 um | floorplan check |
| Outline | about 8 to 1; slice at most 10,600 um2, top at most 68,500 um2 (goals at RTL freeze) | slice 89.59 x 117.18 um (10,498 um2); top 90.72 x 746.28 um (67,703 um2, 8.23 to 1) | sign-off `goals` |
| Routing layers | slice M1-M6, top M1-M7, M8-M9 power | both routed within them with no router violation; the top's DRC finds 2 V7 enclosures of its power grid at the core's east edge | `runs/r14_top_routed_rebuild.rst` |
| Static IR drop, 3% at 1.25 x peak, so 2.4% at peak shared as 0.5% slice and 1.9% top | 0.5% in the slice, 1.9% in the top, at peak | slice VDDS 0.170%, VSS 0.125% at 26.9 mW; top VDDS 1.793%, VSS 1.669%, VDD 1.146% at 148.0 mW with the slices; added, VDDS 1.962%, VSS 1.794% and VDD 1.146% at peak (estimates that rest on the SRAM powers) | `make ir-sum` |
| Four-state power-cycle simulation | nothing unknown past the clamps, correct results after wake | passes on the final netlists in all three cases (`sleep`, `power_cycle`, `power_load`: the statement of work's scenarios), with every clamp output of a slice that is off checked every cycle; fails with a clamp held open | `make power-cycle`, `runs/r14_top_routed_rebuild.rst` |
| Scan shift through every chain | all chains | passes, two chains in the slice and eleven at the top | `make scan-sim` |
| Mutants | 85% of 30 and 70% of 20 | slice 86.7% and 95%; top 27 of 30 and 19 of 20 (survivors listed under RTL freeze) | sign-off `mutants` |
| Coverage, lines and branches | 90% | slice 100% and 100%; top passes | sign-off `coverage` |
| Port registers, ASAP7 (sign-off) | 5% of the period or 30 ps of the mean | top misses: 80.3 ps at SS, 65 of 206 port registers (the north band's sample registers) | `runs/r14_top_routed_rebuild.rst` |
| Clock skew (project's limit, 10% of the period) | 88.9 ps | slice 47.2 ps, insertion 227 to 274 ps; top flat 314.8 ps, insertion 444.2 to 759.0 ps (slices 0 and 3 routed 70 ps after the top's mean) | `make clock-tree`, `make flat-timing` |

Closed: the specification and reference model, the full RTL of both levels, the self-checking top-level bench (eleven runs) with mutants and coverage passing at both levels and running in CI, constraints by mode, both levels to GDS by `make` on the current RTL, the slice's sign-off, scan stitching and the scan shift simulation, the power-cycle simulation on the final netlists, the UPF check on the final netlist (every slice output meets its own clamp), the hand-off (`make handoff`: views for both levels, read back by OpenROAD and OpenSTA, pin order), and the equivalence, LVS, crossings, power and IR checks of the top.

Open, each with its figure and cause in `signoff/pending`, `runs/r14_top_routed_rebuild.rst` and `runs/r15_top_link_changes.rst`:

- the top's detailed route on the RTL and flow of r15, which stopped at 43 markers at slice 1's south edge, not yet traced to the strip drivers grown to BUFx12f there or to the clock nets at double spacing
- the top's setup at SS: r14's path from `smp_valid` to the write-queue counts is gone in r15, where `smp_valid` reaches the data registers' load enables through the hold buffers that the port registers' late clock at FF asks for (-36.27 ps at global route); with the data registers loading whenever `smp_ready` is high and the skid register whenever it is empty (`b80de5d`) global route reads -0.12 ps, which the detailed route has still to confirm
- the top's hold at FF into slice 0 and on the sample registers' shift path, which the ECO stage's flavour swaps cannot mend; a routed ECO with hold buffers has not yet converged
- the clock skew across the hierarchy and the port skew in the north band; slices 0 and 3 routed 70 ps late, since the tree stage timed their gate branches with estimated wire RC, and three attempts at the whole-tree skew have missed (r12, r13, r14), so a trunk balanced on routed wires is needed
- slew on 22 pins at SS, clock-pin slew on the slices' isolation registers, a buffer ahead of three scan outputs, and the grid's 2 V7 enclosures, each with a fix in the flow of r15 (no pin over the slew limit at its global route) that has not yet reached a routed database
- `make signoff` from a clean checkout: every part of it ran on the current databases in this round, but not as one run from a clean checkout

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

RTL freeze
----------

The RTL was frozen at commit `3e6be05`. From then on an RTL change needs a reason from a report, a review or a failing test, written in its commit message. Commit `195eba5` made the changes that the first full pass asked for (the report output stage in the south port band, an isolation register per slice, scan outputs held low outside test mode, a reset for `pass_length`, and the profile's credit assertion waiting for the slice's first reset), each with the report or check behind it. Commit `7bce208` makes the job and Walsh controllers' assertions wait for that reset too, since gatesim from all ones still fired the job controller's at time 0; it changes no netlist. Commits `dd624b1` and `58e70ac` change the sample link for r14's setup report and r15's placement reports, and `b80de5d` the load enables of both links for r15's global route: the write queues count from the registered accepted-word flag, the ready register's next value is one kit gate beside it, and a copy of the reset synchroniser's last flop in each port band gates `smp_ready` and `rpt_valid`; the data registers load whenever `smp_ready` is high and the skid register whenever it is empty. The behaviour at the ports is unchanged cycle for cycle (bench 15 of 15).

The top's mutant survivors are 13 (`u_slice3.u_job.started`), 15 (one clamp gate of slice 1 held open, on bit 2 of the peak word's tag), 32 (`u_slice1.u_code.u_out.advance`, numbered 31 before commit `b80de5d`, which changed the list) and 98 (`u_slice3.u_job.slew_state`), all present since the first mutants run. Survivor 15 changes no output of the top, since the merge takes that bit only while the clamped `pk_valid` is high, but the proof that would set it aside does not finish on the full design; the power-cycle simulation's clamp check sees such a fault. Other known weaknesses: another synthesis of the slice's code generator let an unexplained unknown reach slice 0's Walsh bank in an earlier power-cycle simulation, and a register-port read of a finger-table entry that was never written returns unknown data.

Building and testing
--------------------

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off and which the project needs. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make ci` (CI calls it through `.ci/run`). It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow of `srch_slice` through global placement, `signoff run --early` on the placed slice and on the top's synthesized netlist, and `scripts/check_floorplan.py` on both levels.

`make place` builds both levels through detailed placement, `make -k signoff` rebuilds every level to GDS (the top's routed database passes the ECO stage `flow/eco.tcl`, which swaps threshold flavours on the violating paths and changes no wire, before its final stage), builds the hand-off (`make handoff`: GDS, LEF, Liberty at three corners, netlist, SPEF and each mode's SDC under `build/handoff/`, read back by OpenROAD and OpenSTA, and the pin order of the north, south and west edges), runs the whole sign-off of the slice and then of the top (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `--release` applies the release bars), and then the project's own checks (`scan-sim`, `xcheck`, `power-cycle`, `own-checks`, `flat-timing`, `upf-check`, `ir-sum`), which `flow/checks.mk` and `flow/handoff.mk` define. `make power-cycle` runs three bench cases on the netlists (`POWER_CASES`, about 45 minutes one after another; each case can run alone with its own `CHECKS` folder), and `POWER_FAULT=BIT` holds a clamp of slice 0 open to show that the check fails. Each stage writes a checkpoint under `build/` and reruns only when the content of its inputs changes. The flow runs at eight threads (`THREADS`), the top's tree stage at four and its detailed route at twelve (about 2 h 10 min), the counts at which the recorded runs were made, since the placer, the tree stage and the routers repeat exactly only at a fixed count. `python3 model/gen_cases.py` regenerates the bench's cases in `tests/cases/`.
