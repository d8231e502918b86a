Baotou-SRCH
===========

Baotou-SRCH is the reverse-link searcher of a cdma2000 base-station modem, built in ASAP7 for a 1.125 GHz core clock. It buffers the chips of two 1x carriers on two receive antennas in ring buffers, searches each user's delay window with four searcher slices (long code and short PN set by mask, despreading, a 64-point fast Hadamard transform, noncoherent energy, profile and peak scan), merges the peaks into up to 128 fingers, and keeps every finger on its path with an early-late tracker. The always-on top `srch_top` runs on VDD. The slice `srch_slice` is hardened once and placed four times on the switched rail VDDS, which the chip drops at light traffic while the top keeps buffering and tracking.

![srch_slice routed, memories along the north edge, pins on the south edge](runs/srch_slice_route.png)

The specification is `doc/plan.rst` (function, sizes, floorplan, clocking, budgets), the ports and registers are in `doc/interface.rst`, chip integration notes in `doc/integration.rst`, and the review of the plan in `doc/design_review.rst`. Run records are in `runs/`.

Status
------

The design is not signed off. The slice has been taken to GDS and through a whole `signoff` run, which passed 26 checks and failed `rtl` (open, see below). The top is placed and has its clock tree, but its first global route overflowed, so it has no routed database, GDS or whole sign-off run yet. Figures come from the runs named in the last column, on the RTL of the commit that adds them.

| Target (statement of work) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | 889 ps | slice +11.66 ps routed and extracted; top -18.51 ps after the clock tree, before routing | `runs/r05_slice_first_pass.rst`, `runs/r06_top_global_route.rst` |
| Hold, FF | 0 ps | slice +4.11 ps routed; top +9.85 ps after the clock tree | same |
| Placed WNS (trial netlist) | within 5% of the period | slice +0.23 ps, top +0.28 ps | `runs/r02_slice_placement.rst`, `runs/r03_top_placement.rst` |
| Hypothesis interval, scaled to 16 lanes | at most 16 cycles | 16.00 (32.00 at 8 lanes) | bench `workload` |
| Sustained interval, scaled to 16 lanes | recorded | 23.82 (47.63 at 8 lanes) | bench `workload` |
| Slice size | about 25,000 cells | 21,198 at 8 lanes (31,010 at 16) | `runs/r01_first_synthesis.rst` |
| Top size | about 17,000 cells | 41,604, planned size corrected | `runs/r01_first_synthesis.rst` |
| SLVT share | at most 35% of cells | slice 13.6%, top 14.5% | `runs/r07_own_checks.rst` |
| Slice starting utilisation | 53% | 52.9% | floorplan check |
| Channels between slices | at most 12 um | 9.18 um | floorplan check |
| Outline | about 8 to 1 | 90.72 x 727.38 um, 8.02 to 1 | floorplan check |
| Routing layers | slice M1-M6, top M1-M7, M8-M9 power | slice routed within them; top not routed | `runs/r05_slice_first_pass.rst` |
| Static IR drop, 3% at 1.25 x peak, so 2.4% at peak shared as 0.5% slice and 1.9% top | 0.5% in the slice at peak | slice 0.16% at 26.3 mW with the peak workload's activity; top not measured | `runs/r05_slice_first_pass.rst` |
| Four-state power-cycle simulation | nothing unknown past the clamps | fails, cause partly found | `runs/r07_own_checks.rst` |
| Scan shift through every chain | all chains | passes, eleven chains at the top | `runs/r07_own_checks.rst` |
| Mutants | 26 of 30 and 14 of 20 | top 27 of 30 and 18 of 20, slice passes | `runs/r04_mutants.rst` |
| Coverage, lines and branches | 90% | passes at both levels | `signoff --only coverage` |

Closed: the specification and reference model, the full RTL of both levels, the self-checking top-level bench (ten runs) with mutants and coverage passing at both levels, constraints by mode, the flow through placement at both levels, the slice to GDS, scan stitching and the scan shift simulation.

Open, each with its figure in `signoff/pending`: the slice's `rtl` check (48 registers of the profile unit's scan sequencer), the top's routing and everything that needs its routed database (the global route overflowed over the inner slices), the four-state power-cycle simulation, the slice's clock skew against the project's own 10% limit, and flat timing across the hierarchy. RTL freeze has not been declared.

Building and testing
--------------------

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off and which the project needs. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make ci` (CI calls it through `.ci/run`). It runs `signoff run --only lock,design,bench,mutants` at both levels, the flow of `srch_slice` through global placement, `signoff run --early` on the placed slice and on the top's synthesized netlist, and `scripts/check_floorplan.py` on both levels.

`make place` builds both levels through detailed placement, `make -k signoff` rebuilds every level to GDS, runs the whole sign-off of the slice and then of the top, and then the project's own checks (`scan-sim`, `xcheck`, `power-cycle`, `own-checks`, `flat-timing`), which `flow/checks.mk` defines. Each stage writes a checkpoint under `build/` and reruns only when the content of its inputs changes. `python3 model/gen_cases.py` regenerates the bench's cases in `tests/cases/`.
