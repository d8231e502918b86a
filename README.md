Baotou-SRCH
===========

Baotou-SRCH is the reverse-link searcher of a cdma2000 base-station modem, built in ASAP7 for a 1.125 GHz core clock. It buffers the chips of two 1x carriers on two receive antennas in ring buffers, searches each user's delay window with four searcher slices (long code and short PN set by mask, despreading, a 64-point fast Hadamard transform, noncoherent energy, profile and peak scan), merges the peaks into up to 128 fingers, and keeps every finger on its path with an early-late tracker. The always-on top `srch_top` runs on VDD. The slice `srch_slice` is hardened once and placed four times on the switched rail VDDS, which the chip drops at light traffic while the top keeps buffering and tracking.

![srch_slice routed, memories along the north edge, pins on the south edge](runs/srch_slice_route.png)

The specification is `doc/plan.rst` (function, sizes, floorplan, clocking, budgets), the ports and registers are in `doc/interface.rst`, chip integration notes in `doc/integration.rst`, and the review of the plan in `doc/design_review.rst`. Run records are in `runs/`.

Status
------

The design is not signed off. RTL freeze is declared at commit `3e6be05` (below). The slice is signed off at its own level on the frozen RTL: its whole `signoff run` ends `SIGNOFF PASS` (27 checks passed, seven not applicable, `runs/r11_slice_frozen_rtl.rst`). The top has been built on the frozen RTL through detailed routing, GDS and its hand-off views by `make`, and its first whole `signoff run` is recorded (`runs/r12_top_frozen_rtl.rst`): `SIGNOFF FAIL` with 23 checks passed; rtl, clocks and levels failed (the first two have rows added after the run started, the third because the slice's GDS was written again after its own run, which has since been repeated); gatesim, slack and electrical are open. Figures come from the runs named in the last column, on the frozen RTL unless the row says otherwise, and the table was last brought up to date in the commit that changes it. The top's layout figures come from the flow as of commit `6b299da`; the next commit changes only a comment in the tree stage's script, which makes `make` rerun the top from that stage.

![srch_top routed: slice 0 at the north end, slices 1 and 2 either side of the top stretch, slice 3 at the south end; M7 carries the top's wires over the slices](runs/srch_top_route.png)

| Target (statement of work) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | 889 ps | slice +1.64 ps in sign-off; top -40.7 ps in sign-off (-49.74 ps in the flow), flat -103.1 ps | `runs/r11_slice_frozen_rtl.rst`, `runs/r12_top_frozen_rtl.rst` |
| Hold, FF | 0 ps | slice +3.98 ps in sign-off; top -9.7 ps in sign-off and flat (-19.6 ps at SS) | same |
| Hypothesis interval, scaled to 16 lanes | at most 16 cycles | 16.00 (32.00 at 8 lanes) | bench `workload` |
| Sustained interval, scaled to 16 lanes | recorded | 23.82 (47.63 at 8 lanes) | bench `workload` |
| Slice size | about 25,000 cells | 20,841 logic cells in sign-off, 22,066 after synthesis, at 8 lanes (31,010 at 16) | `runs/r11_slice_frozen_rtl.rst` |
| Top size | about 17,000 cells | 42,848 after synthesis, 49,960 routed, planned size corrected | `runs/r01_first_synthesis.rst`, `runs/r12_top_frozen_rtl.rst` |
| SLVT share | at most 35% of cells | slice 15.1%, top 13.8% (final) | `make vt-share` |
| Slice starting utilisation | 53% | 52.9% | floorplan check |
| Channels between slices | at most 12 um | 9.18 um | floorplan check |
| Outline | about 8 to 1 | 90.72 x 727.38 um, 8.01 to 1 | floorplan check |
| Routing layers | slice M1-M6, top M1-M7, M8-M9 power | both routed within them, no violation left | `runs/r12_top_frozen_rtl.rst` |
| Static IR drop, 3% at 1.25 x peak, so 2.4% at peak shared as 0.5% slice and 1.9% top | 0.5% in the slice, 1.9% in the top, at peak | slice 0.17% (1.19 mV) at 26.9 mW; top VDDS 1.571%, VSS 1.711% and VDD 1.147% at 144 mW with the slices' own power (`--only levels,power,ir` after the slice's repeated run; the whole run, before it, gave the slices no power) | `runs/r11_slice_frozen_rtl.rst`, `runs/r12_top_frozen_rtl.rst` |
| Four-state power-cycle simulation | nothing unknown past the clamps, correct results after wake | fails on the final netlists: the slices' `scan_out` is unknown after reset; passes on the synthesized netlists, and on the final ones with `scan_out` forced low (diagnostic) | `runs/r12_top_frozen_rtl.rst` |
| Scan shift through every chain | all chains | passes, eleven chains at the top | `runs/r12_top_frozen_rtl.rst` |
| Mutants | 85% of 30 and 70% of 20 | slice 86.7% and 95%; top 27 of 30 and 19 of 20, the four survivors shown unreachable from the ports | `runs/r12_top_frozen_rtl.rst` |
| Coverage, lines and branches | 90% | slice 100% and 100%; top passes | `signoff --only coverage` |
| Port registers, ASAP7 (sign-off) | 5% of the period or 30 ps of the mean | top passes at every corner after the port branches | `runs/r12_top_frozen_rtl.rst` |
| Clock skew (project's limit, 10% of the period) | 88.9 ps | slice 47.2 ps, insertion 227 to 274 ps; top flat 202.8 ps, insertion 553.5 to 756.3 ps | `make flat-timing`, `runs/r12_top_frozen_rtl.rst` |

Closed: the specification and reference model, the full RTL of both levels, the self-checking top-level bench (eleven runs) with mutants and coverage passing at both levels and running in CI, constraints by mode, both levels to GDS by `make`, the slice's sign-off, the top's first whole sign-off run, scan stitching and the scan shift simulation, the balancing of the top's port registers, and RTL freeze.

Open, each with its figure in `signoff/pending`: the top's timing (setup on the scan, report and isolation paths that cross slices, hold in the report stage), slew on long wires and two clock pins, and an ECO round for them; gate-level simulation from all ones, where a slice assertion fires before the slice's reset; the rtl check, where synthesis made a register without reset into a constant (the dispatcher's `pass_length[0]`); the four-state power-cycle simulation of the final netlists (`scan_out`); and flat timing across the hierarchy, where the clock skew is 202.8 ps and slice 0's clock gate stands in the stretch, 128 um from its slice, so that the slice's first clock buffer takes 162 ps on the worst path. The RTL changes that these call for (the assertion, scan outputs held low outside test mode, and a reset for `pass_length`) are for the next pass.

RTL freeze
----------

The RTL is frozen at commit `3e6be05`, which added the resets that the four-state power-cycle simulation asked for (`runs/r09_power_cycle_diagnosis.rst`). From that commit on, an RTL change needs a reason from a report, a review or a failing test, written in its commit message. Known weaknesses at freeze: another synthesis of the slice's code generator let an unexplained unknown reach slice 0's Walsh bank in the power-cycle simulation, and a register-port read of a finger-table entry that was never written returns unknown data.

Building and testing
--------------------

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off and which the project needs. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make ci` (CI calls it through `.ci/run`). It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow of `srch_slice` through global placement, `signoff run --early` on the placed slice and on the top's synthesized netlist, and `scripts/check_floorplan.py` on both levels.

`make place` builds both levels through detailed placement, `make -k signoff` rebuilds every level to GDS, runs the whole sign-off of the slice and then of the top, and then the project's own checks (`scan-sim`, `xcheck`, `power-cycle`, `own-checks`, `flat-timing`), which `flow/checks.mk` defines. Each stage writes a checkpoint under `build/` and reruns only when the content of its inputs changes. The flow runs at eight threads (`THREADS`) and the top's detailed route at twelve, the counts at which the recorded runs were made, since the placer and routers repeat exactly only at a fixed count. `python3 model/gen_cases.py` regenerates the bench's cases in `tests/cases/`.
