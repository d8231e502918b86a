Baotou-SRCH
===========

Baotou-SRCH is the reverse-link searcher of a cdma2000 base-station modem, built in ASAP7 for a 1.125 GHz core clock. It buffers the chips of two 1x carriers on two receive antennas in ring buffers, searches each user's delay window with four searcher slices (long code and short PN set by mask, despreading, a 64-point fast Hadamard transform, noncoherent energy, profile and peak scan), merges the peaks into up to 128 fingers, and keeps every finger on its path with an early-late tracker. The always-on top `srch_top` runs on VDD. The slice `srch_slice` is hardened once and placed four times on the switched rail VDDS, which the chip drops at light traffic while the top keeps buffering and tracking.

![srch_slice routed, memories along the north edge, pins on the south edge](runs/srch_slice_route.png)

The specification is `doc/plan.rst` (function, sizes, floorplan, clocking, budgets), the ports and registers are in `doc/interface.rst`, chip integration notes in `doc/integration.rst`, and the review of the plan in `doc/design_review.rst`. Run records are in `runs/`.

Status
------

The design is not signed off. RTL freeze is declared at commit `3e6be05` (below). The slice is signed off at its own level on the frozen RTL: its whole `signoff run` ends `SIGNOFF PASS` (27 checks passed, seven not applicable, `runs/r11_slice_frozen_rtl.rst`), as it did on the RTL before freeze. The top routes globally with no overflow since M8 was put in the router's range at no capacity; its first detailed route was stopped in its second pass when the RTL changed, so it has no routed database, GDS or whole sign-off run yet. Figures come from the runs named in the last column, on the RTL that the run record names, and the table was last brought up to date in the commit that changes it.

| Target (statement of work) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | 889 ps | slice +1.64 ps in sign-off (+3.87 ps in the flow); top -26.66 ps at global route, on the RTL before freeze | `runs/r11_slice_frozen_rtl.rst`, `runs/r10_top_first_route.rst` |
| Hold, FF | 0 ps | slice +3.98 ps in sign-off; top +9.96 ps at global route, on the RTL before freeze | same |
| Hypothesis interval, scaled to 16 lanes | at most 16 cycles | 16.00 (32.00 at 8 lanes) | bench `workload` |
| Sustained interval, scaled to 16 lanes | recorded | 23.82 (47.63 at 8 lanes) | bench `workload` |
| Slice size | about 25,000 cells | 20,841 logic cells in sign-off, 22,066 after synthesis, at 8 lanes (31,010 at 16) | `runs/r11_slice_frozen_rtl.rst` |
| Top size | about 17,000 cells | 42,848 after synthesis on the frozen RTL, planned size corrected | `runs/r01_first_synthesis.rst`, `runs/r09_power_cycle_diagnosis.rst` |
| SLVT share | at most 35% of cells | slice 15.1% (final), top 11.5% (global route, RTL before freeze) | `make vt-share` |
| Slice starting utilisation | 53% | 52.9% | floorplan check |
| Channels between slices | at most 12 um | 9.18 um | floorplan check |
| Outline | about 8 to 1 | 90.72 x 727.38 um, 8.01 to 1 | floorplan check |
| Routing layers | slice M1-M6, top M1-M7, M8-M9 power | slice routed within them; top routed globally within them | `runs/r10_top_first_route.rst` |
| Static IR drop, 3% at 1.25 x peak, so 2.4% at peak shared as 0.5% slice and 1.9% top | 0.5% in the slice, 1.9% in the top, at peak | slice 0.17% (1.19 mV) at 26.9 mW with the sustained workload's activity; top not measured yet | `runs/r11_slice_frozen_rtl.rst` |
| Four-state power-cycle simulation | nothing unknown past the clamps, correct results after wake | passes on the synthesized netlists of the frozen RTL (24 slice off periods); final netlists not run yet | `runs/r09_power_cycle_diagnosis.rst` |
| Scan shift through every chain | all chains | passes, eleven chains at the top, on the RTL before freeze | `runs/r10_top_first_route.rst` |
| Mutants | 85% of 30 and 70% of 20 | slice 86.7% and 95%, top 27 of 30 and 18 of 20, on the frozen RTL | `runs/r11_slice_frozen_rtl.rst`, `signoff --only mutants` |
| Coverage, lines and branches | 90% | slice 100% and 100%; top passes, on the frozen RTL | `signoff --only coverage` |
| Clock skew (project's limit, 10% of the period) | 88.9 ps | slice 47.2 ps, insertion 227 to 274 ps; top judged flat, not run yet | `runs/r11_slice_frozen_rtl.rst` |

Closed: the specification and reference model, the full RTL of both levels, the self-checking top-level bench (ten runs) with mutants and coverage passing at both levels and running in CI, constraints by mode, the slice to GDS and its sign-off, scan stitching and the scan shift simulation, the top's global route, and RTL freeze.

Open, each with its figure in `signoff/pending`: the top's detailed route, GDS, hand-off views and whole sign-off run on the frozen RTL; its clock tree, which reaches the registers 650 to 790 ps after the clock pin, since the tree builder delays the register tree to meet the slices' own insertion; its report link, whose `rpt_ready` input crosses two slices to the output registers in the stretch (-52 ps after the tree); the four-state power-cycle simulation of the final netlists (it passes on the synthesized ones); flat timing across the hierarchy; and five mutants that the bench does not catch at the top (three of 30 and two of 20, within the limits but each owed a better test: a slice's job start pointer, a clamp's open input, the code generator's chip-first advance, the tracker's merge-served flag and a slice's start match).

RTL freeze
----------

The RTL is frozen at commit `3e6be05`, which added the resets that the four-state power-cycle simulation asked for (`runs/r09_power_cycle_diagnosis.rst`). From that commit on, an RTL change needs a reason from a report, a review or a failing test, written in its commit message. Known weaknesses at freeze: another synthesis of the slice's code generator let an unexplained unknown reach slice 0's Walsh bank in the power-cycle simulation, and a register-port read of a finger-table entry that was never written returns unknown data.

Building and testing
--------------------

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off and which the project needs. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make ci` (CI calls it through `.ci/run`). It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow of `srch_slice` through global placement, `signoff run --early` on the placed slice and on the top's synthesized netlist, and `scripts/check_floorplan.py` on both levels.

`make place` builds both levels through detailed placement, `make -k signoff` rebuilds every level to GDS, runs the whole sign-off of the slice and then of the top, and then the project's own checks (`scan-sim`, `xcheck`, `power-cycle`, `own-checks`, `flat-timing`), which `flow/checks.mk` defines. Each stage writes a checkpoint under `build/` and reruns only when the content of its inputs changes. The flow runs at eight threads (`THREADS`), the count at which the recorded runs were made, since the placer and routers repeat exactly only at a fixed count. `python3 model/gen_cases.py` regenerates the bench's cases in `tests/cases/`.
