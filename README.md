Baotou-SRCH
===========

Baotou-SRCH is the reverse-link searcher of a cdma2000 base-station modem, built in ASAP7 for a 1.125 GHz core clock. It buffers the chips of two 1x carriers on two receive antennas in ring buffers, searches each user's delay window with four searcher slices (long code and short PN set by mask, despreading, a 64-point fast Hadamard transform, noncoherent energy, profile and peak scan), merges the peaks into up to 128 fingers, and keeps every finger on its path with an early-late tracker. The always-on top `srch_top` runs on VDD. The slice `srch_slice` is hardened once and placed four times on the switched rail VDDS, which the chip drops at light traffic while the top keeps buffering and tracking.

![srch_top routed (r12): slice 0 at the north end, slices 1 and 2 either side of the top stretch, slice 3 at the south end; M7 carries the top's wires over the slices](runs/srch_top_route.png)

The specification is `doc/plan.rst` (function, sizes, floorplan, clocking, budgets), the ports and registers are in `doc/interface.rst`, chip integration notes in `doc/integration.rst`, and the review of the plan in `doc/design_review.rst`. Run records are in `runs/`.

Status
------

The design is not signed off. The slice is signed off at its own level: its whole run on its routed database of r11 (`runs/r11_slice_frozen_rtl.rst`), with the timing views of r13, ends `SIGNOFF PASS` with 28 checks passed. The last complete build of the top, to GDS with a whole sign-off run, is the first full pass on the frozen RTL (`runs/r12_top_frozen_rtl.rst`, flow as of commit `6b299da`): `SIGNOFF FAIL` with 23 checks passed. The table's figures come from that pass and from the slice's run unless a row names another run.

The closure round that followed (`runs/r13_top_closure_first.rst`) changed the RTL after freeze for the checks that failed (commit `195eba5`) and reworked the top's flow: cells placed by hand at the slices and in the port bands, buffers for every wire that crosses a slice or reaches one, port branches that reach the strip's ends, each slice's clock gate moved along the tree until its registers meet the top's mean, slice views indexed by clock and data slew (the slice signs off again on them), link pins spread over their edges, and no clock gates on the link registers in the port bands. The top is being rebuilt on these: its first rebuild stopped at global routing on congestion in the south port band, whose cause the second removes, and the second reached global routing with no overflow, setup -17.78 ps (inside the peak merge), hold +9.42 ps and no slew miss; its detailed route was running when this was written. The r13 figures come from the flow as of commit `a3b018c`. No routed database of the top on the current RTL exists yet, so the top's figures in the table are r12's unless a row says otherwise.

| Target (statement of work) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | 889 ps | slice +1.64 ps in sign-off; top -40.7 ps in sign-off (-49.74 ps in the flow), flat -103.1 ps (r12); top on the current RTL -17.78 ps at global routing (r13) | `runs/r11_slice_frozen_rtl.rst`, `runs/r12_top_frozen_rtl.rst`, `runs/r13_top_closure_first.rst` |
| Hold, FF | 0 ps | slice +3.98 ps in sign-off; top -9.7 ps in sign-off and flat (-19.6 ps at SS, r12); top on the current RTL +9.42 ps at global routing (r13) | same |
| Hypothesis interval, scaled to 16 lanes | at most 16 cycles | 16.00 (32.00 at 8 lanes) | bench `workload` |
| Sustained interval, scaled to 16 lanes | recorded | 23.82 (47.63 at 8 lanes) | bench `workload` |
| Slice size | about 25,000 cells | 20,841 logic cells in sign-off, 22,066 after synthesis, at 8 lanes (31,010 at 16) | `runs/r11_slice_frozen_rtl.rst` |
| Top size | about 17,000 cells | 42,848 after synthesis, 49,960 routed, planned size corrected | `runs/r01_first_synthesis.rst`, `runs/r12_top_frozen_rtl.rst` |
| SLVT share | at most 35% of cells | slice 15.1%, top 13.8% (final) | `make vt-share` |
| Slice starting utilisation | 53% | 52.9% | floorplan check |
| Channels between slices | at most 12 um | 9.18 um | floorplan check |
| Outline | about 8 to 1; slice at most 10,600 um2, top at most 68,500 um2 (goals at RTL freeze) | slice 89.59 x 117.18 um (10,498 um2); top 90.72 x 746.28 um (67,703 um2, 8.23 to 1) in the current floorplan | floorplan log, `runs/r13_top_closure_first.rst` |
| Routing layers | slice M1-M6, top M1-M7, M8-M9 power | both routed within them, no violation left | `runs/r12_top_frozen_rtl.rst` |
| Static IR drop, 3% at 1.25 x peak, so 2.4% at peak shared as 0.5% slice and 1.9% top | 0.5% in the slice, 1.9% in the top, at peak | slice 0.17% (1.19 mV) at 26.9 mW; top VDDS 1.571%, VSS 1.711% and VDD 1.147% at 144 mW with the slices' own power (`--only levels,power,ir` after the slice's repeated run; the whole run, before it, gave the slices no power) | `runs/r11_slice_frozen_rtl.rst`, `runs/r12_top_frozen_rtl.rst` |
| Four-state power-cycle simulation | nothing unknown past the clamps, correct results after wake | three cases (`sleep`, `power_cycle`, `power_load`: the statement of work's scenarios) pass on the synthesized netlists of the current RTL, with every clamp output of a slice that is off checked every cycle, and fail with a clamp held open; not yet run on final netlists of the current RTL (r12's final netlists failed on `scan_out`, which the RTL now holds low) | `make power-cycle`, `runs/r13_top_closure_first.rst` |
| Scan shift through every chain | all chains | passes, eleven chains at the top | `runs/r12_top_frozen_rtl.rst` |
| Mutants | 85% of 30 and 70% of 20 | slice 86.7% and 95%; top 27 of 30 and 19 of 20 on the current RTL, one survivor new (a clamp's enable stuck open, which the bench cannot see and the power-cycle simulation catches) | `runs/r13_top_closure_first.rst` |
| Coverage, lines and branches | 90% | slice 100% and 100%; top passes | `signoff --only coverage` |
| Port registers, ASAP7 (sign-off) | 5% of the period or 30 ps of the mean | top passes at every corner after the port branches | `runs/r12_top_frozen_rtl.rst` |
| Clock skew (project's limit, 10% of the period) | 88.9 ps | slice 47.2 ps, insertion 227 to 274 ps; top flat 202.8 ps, insertion 553.5 to 756.3 ps | `make flat-timing`, `runs/r12_top_frozen_rtl.rst` |

Closed: the specification and reference model, the full RTL of both levels, the self-checking top-level bench (eleven runs) with mutants and coverage passing at both levels and running in CI, constraints by mode, both levels to GDS by `make` (the top on the frozen RTL), the slice's sign-off, scan stitching and the scan shift simulation, the balancing of the top's port registers, the hand-off targets (`make handoff`: views for both levels, read back by OpenROAD and OpenSTA, pin order, UPF check), and the power-cycle simulation's scenarios on the synthesized netlists.

Open, each with its figure in `signoff/pending`: the top's routed database on the current RTL, and with it the top's sign-off, flat timing at both corners, the power-cycle simulation on the final netlists and `make signoff` from a clean checkout; the clock skew across the hierarchy (202.8 ps in r12 against the project's 88.9 ps), for which a designed trunk to the strip's ends is needed, since the tree builder reaches them 80 to 140 ps after its mean.

RTL freeze
----------

The RTL was frozen at commit `3e6be05`. From then on an RTL change needs a reason from a report, a review or a failing test, written in its commit message. Commit `195eba5` made the changes that the first full pass asked for (the report output stage in the south port band, an isolation register per slice, scan outputs held low outside test mode, a reset for `pass_length`, and the slice's credit assertion waiting for its first reset), each with the report or check behind it. Known weaknesses: another synthesis of the slice's code generator let an unexplained unknown reach slice 0's Walsh bank in an earlier power-cycle simulation, a register-port read of a finger-table entry that was never written returns unknown data, and the bench does not see a slice clamp held open (the power-cycle simulation does).

Building and testing
--------------------

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off and which the project needs. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make ci` (CI calls it through `.ci/run`). It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow of `srch_slice` through global placement, `signoff run --early` on the placed slice and on the top's synthesized netlist, and `scripts/check_floorplan.py` on both levels.

`make place` builds both levels through detailed placement, `make -k signoff` rebuilds every level to GDS, builds the hand-off (`make handoff`: GDS, LEF, Liberty at three corners, netlist, SPEF and each mode's SDC under `build/handoff/`, read back by OpenROAD and OpenSTA, and the pin order of the north, south and west edges), runs the whole sign-off of the slice and then of the top (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `--release` applies the release bars), and then the project's own checks (`scan-sim`, `xcheck`, `power-cycle`, `own-checks`, `flat-timing`, `upf-check`, `ir-sum`), which `flow/checks.mk` and `flow/handoff.mk` define. `make power-cycle` runs three bench cases on the netlists (`POWER_CASES`, about 45 minutes), and `POWER_FAULT=BIT` holds a clamp of slice 0 open to show that the check fails. Each stage writes a checkpoint under `build/` and reruns only when the content of its inputs changes. The flow runs at eight threads (`THREADS`), the top's tree stage at four and its detailed route at twelve, the counts at which the recorded runs were made, since the placer, the tree stage and the routers repeat exactly only at a fixed count. `python3 model/gen_cases.py` regenerates the bench's cases in `tests/cases/`.
