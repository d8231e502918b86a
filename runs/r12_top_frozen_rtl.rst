Top on the frozen RTL
=====================

The top was built again from synthesis of the frozen RTL (``3e6be05``) with the slice's routed views of r11, on eight threads up to global routing and twelve for detailed routing.

Port registers and the clock tree
---------------------------------

The tree builder reaches the top's registers 596 to 784 ps after the clock pin (mean 686 ps, standard deviation 35 ps, slow corner without derates), since it balances the register tree against the slices' own insertion and balances gated branches coarsely. Sign-off holds the registers on port paths within 5% of the period or 30 ps of the mean, and the port budgets count from that mean. In the first route (r10) the report stage stood about 60 ps early, which alone cost the ``rpt_ready`` input 52 ps of its budget.

``flow/port_clocks.tcl``, run in the top's tree stage (``flow/srch_top_cts.tcl``) before timing repair, finds the registers that start or end a port path of ``clk`` and ``hclk``, groups those more than 12 ps off the mean by leaf net, and gives each group a branch of its own from a net higher in the tree: delay stages beside that net's driver and a leaf buffer among the registers, rebuilt from measured arrivals until the group meets the mean. A late register behind a clock gate moves the gate instead. On the placed top, 24 groups of ``clk`` (144 port registers) were moved, the 64 sample registers by their clock gate's branch, and all came within 12 ps of the mean at the slow corner; the 89 port registers of ``hclk`` were already within it. Tried first on the tree of r10, the same code left the worst port register 9.7 ps off the mean at the slow corner and 14.7 ps at the fast one.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Area (um2, utilisation)
   * - detailed placement, ideal clocks
     - +0.76
     - -10.34
     - 56,043 (85%)
   * - clock tree, before repair
     - -241.87
     - -111.76
     - 56,309 (85%)
   * - clock tree, repaired
     - +0.39
     - +9.59
     - 56,631 (85%)
   * - global route, repaired
     - +0.30
     - -0.36
     - 56,665 (85%)

Global routing had no overflow (M2 34.5%, M3 41.9%, M7 23.7%).

Bench, mutants and simulations on the frozen RTL
------------------------------------------------

A new bench run, ``finger_turns``, checks the finger table's order of service: with AHB commands pending at the end of each candidate's scan, a block that became ready during the merge's assignments goes before the next candidate. It catches the tracker mutant that drops the merge-served term from ``start_block``, which failed it with an unexpected POSITION report of finger 5 in block 3; on the RTL all eleven runs pass. ``signoff run --only lock,design,bench,coverage,mutants`` then passed bench, coverage and mutants, with 27 of 30 caught in the whole draw and 19 of 20 in the control draw.

The four mutants that still survive were each applied to a scratch copy of the RTL, run through all eleven bench runs and, for the slice's three, through the slice's own bench, and argued from the specification and the RTL to be unreachable from the top's ports under legal stimulus:

- ``started[!start_pointer]`` in slice 3's job control marks the job behind the current one as started. It shows only if a second job word reaches the slice before the start of the job that it holds. The top sends slice 3 its next job at least 16 cycles after that start (the next pass is chosen no sooner than 16 cycles after a launch, and slice 3's word is the fourth of the pass); a monitor over all runs saw 16 cycles at least, and a stress case streaming one word a cycle 17. The slice's own bench, which sends jobs as early as credits allow, does fail with it.
- The clamp of slice 1's tag bit 2 of ``pk_data`` held open reaches only the link's ``pk_data`` register, which the merge stores only with ``pk_valid``, whose clamp is intact. It would show as an unknown in a top register in the four-state power-cycle simulation, which the mutants check does not run.
- ``advance`` of slice 1's code generator without its ``!chip_first`` term differs only in first-chip cycles, where a load takes priority in the step and the output's masks, zero count and early flag are all loaded again at the job's first code chip; no first chip falls between a load and the job's last code chip.
- The match of ``SLEW_READY`` stuck at 0 in slice 3 leaves the state in READY until the job's first code chip and then goes to FREE, which is where READY, IN_USE and FREE lead in the same cycle, since every job starts in READY (the assertion of ``srch_job_ctrl``) and its first code chip follows its start.

On the frozen RTL's placed netlists the scan shift simulation passed through all eleven chains at the top (3,944, 3,944 and 89 flops, and 2,192 and 2,191 in each slice copy) and both chains of the slice, and the four-state reset check passed on the RTL and on both synthesized netlists.

Sign-off's gate-level simulation of the top (``--only`` run, before the route) passed every bench run from its three random starts and failed every one from all ones: the slice's assertion on the profile unit's credits (``credits <= 4``, disabled only while the slice's ``rst_n`` is low) fires at time 0. From all ones the power controller's slice reset register starts released and the credit count at 7, and the slice sees a clock edge before the core reset reaches that register. The register takes the core reset at that same edge (``srch_pwr``), so the check comes before any reset has acted; the assertion, not the logic, is wrong there, and it needs to wait for the slice's first reset. It is an RTL change for the next pass, since it rebuilds both levels.

The four-state power-cycle simulation with the slice's final netlist (and the top's synthesized one) stops at its first check: the slices' ``scan_out`` ports are unknown after reset. In the final netlist each slice chain ends on a data register without reset, which the clamp passes once the slice is awake, while in the RTL and the synthesized netlist the slices tie ``scan_out`` low. With ``scan_out`` forced low in a diagnostic run, the rest passed (BENCH PASS, POWER PASS over 24 slice off periods, 7,469 top registers known and kept). Holding the scan outputs low outside test mode is an RTL change for the next pass; until then the check fails on the final netlists.

Detailed route and the final database
-------------------------------------

Detailed routing on twelve threads took 2 h 03 min and six passes: 15,106 violations after the first, then 1,879, 1,322, 23, 1, 1 and none. The first two passes took about 25 and 40 minutes; the first pass of r10 had taken 52 minutes on eight threads.

The final database, extracted, read -49.74 ps setup (TNS -387 ps) and -19.59 ps hold (TNS -186 ps) in the flow. The paths fall in four groups, each for an ECO round on the routed database or the next floorplan:

- the slices' ``scan_out`` through the clamps to the scan ports on the west edge, across slice 1 from slice 0 and across slice 2 from slice 3 (-49.7 ps; in functional mode these ports carry no data but keep half a cycle);
- ``rpt_data`` from the report registers in the stretch to the south edge across slices 2 and 3 (-41.8 ps);
- ``iso_en`` from the power controller to slice 3's link register ``st_hyp`` (-40.7 ps), and a few despreader paths of the tracker's third set (-27.3 ps);
- hold between the report stage's holding registers and its output registers (-9.7 ps at the fast corner in the flow), which the port balancing put on different branches.

The flow's electrical report lists 92 pins over the 320 ps slew limit at the slow corner. Eleven are synthesis buffers of the dispatcher (``u_dispatch/_4291_`` to ``_4301_``, up to 901 ps) and most of the rest are inputs at the far end of wires across slices. Three are leaf buffers of the port branches, whose first stage, a BUFx2 beside the tree net, drives the wire to the registers (535 ps at ``clkbuf_port_412/A``): that stage needs a stronger cell or repair like the rest of the tree.

SLVT is 13.8% of the top's 49,960 cells.

The GDS writer found no LEF for the slice, since KLayout looks for a relative LEF path in the DEF's folder, and placed the two mirrored slices by an empty outline, one slice height too low. Sign-off's LVS saw it (``u_slice2 is not at its place in the GDS``). The writer now passes every LEF with its full path, and writes no time stamps, so that the same layout gives the same file (two writes of the slice's GDS were byte for byte equal). The slice's GDS was written again by it; its LEFs were already given with full paths, so only its time stamps changed.

Sign-off
--------

The first whole ``signoff run`` of the top with ``--record`` (``-j 10``, 34 minutes, DRC the longest) ended ``SIGNOFF FAIL srch_top: 23 passed; failed: rtl, clocks, levels; open: gatesim, slack, electrical``. Its 18 figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, grid, macros, routing, power, parasitics, corners, sdc, constrained, exceptions, goals
     - pass
   * - bench, coverage, mutants
     - pass (eleven runs; mutants 27 of 30 and 19 of 20)
   * - crossings
     - pass (9 of 9), with the entries named by register
   * - equiv
     - pass (6 of 6)
   * - lvs
     - pass (7 of 7), on the corrected GDS
   * - drc
     - pass on 150 of the die's 750 windows, which the command draws; 129,674 markers in 18 rules that stock blocks break too are not judged
   * - ir
     - pass: VDD 1.147% (8.03 mV, at the user table), VSS 1.199% (8.39 mV, at the finger table), against 1.9%; VDDS reads 0%, since the top's configuration gives the slices no power of their own
   * - slack (open)
     - setup -40.7 ps (func, SS, ``iso_en`` to slice 3's ``st_hyp``; 25 of 17,385 endpoints), output setup -31.0 ps (slice 0's ``scan_out`` to ``scan_out[3]``), hold -19.6 ps (the report stage, 23 endpoints)
   * - electrical (open)
     - slew over 320 ps on 89 pins at SS, 50 at TT and 39 at FF
   * - gatesim (open)
     - every run passes from the three random starts, on the synthesized and the final netlist; every run fails from all ones, at the slice's credit assertion (above)
   * - clocks (failed, row added after the run started)
     - the port registers pass at every corner (port skew 44.1 ps against 5% of the period, 44.45 ps); clock-pin slew 72.6 ps at TT on 2 of 8,139 pins, against 60 ps, on a leaf of a dispatcher clock gate's tree
   * - rtl (failed, row added after the run started)
     - ``u_ring.pass_left[0]`` differs: synthesis replaced the dispatcher's ``pass_length[0]``, which has no reset and always loads 1 since every pass length is odd, by a constant, and the check starts the RTL register at any value
   * - levels (failed)
     - the slice's GDS had been written again (the writer's fix) after its own run; the slice's whole run was repeated on it (``SIGNOFF PASS``, 27 passed), and levels then passed

Power at the top is 36.5 mW with the SRAMs at the statement of work's estimates (23.0 mW of it), the slices not counted. Sign-off takes a hardened block's power from its own run, and the slice's run on record had judged its earlier GDS, so none was taken; after the slice's repeated run, ``--only levels,power,ir`` passed all three: 144.0 mW with the four slices (130.6 mW in macros), VDDS 1.571% (11 mV, in slice 1), VSS 1.711% (12 mV, in slice 3) and VDD 1.147%, against 1.9%. Sign-off's clock figures are 651 ps of latency and 267 ps of skew.

Flat timing (``make flat-timing``, each slice copy as its own netlist and parasitics) failed: setup -103.1 ps at SS (slice 0's ``scan_out`` to ``scan_out[3]``; TNS -11,314 ps), hold -19.6 ps at SS and -9.7 ps at FF (the report stage), and a ``clk`` skew of 202.8 ps against the project's 88.9 ps, with insertion from 553.5 to 756.3 ps; ``hclk`` passes (23.0 ps). On the worst path slice 0's first clock buffer takes 162 ps: slice 0's clock gate was placed in the stretch beside the others, 128 um from its slice, and drives the slice's clock pin over that wire. The top alone, with the slice's timing view, reads the same path 53 ps better (-49.74 ps in the flow); that difference has not been traced yet.

With the corrected cell models the four-state power-cycle simulation of both final netlists fails as above (``scan_out``), and passes with ``scan_out`` forced low in a diagnostic run made by hand (BENCH PASS, POWER PASS over 24 slice off periods, 7,469 top registers known and kept). The scan shift simulation and the four-state reset check were run again with the corrected models.

Next pass: an ECO round on the routed database (hold buffers in the report stage, repair of slew on the long wires and the port branches' first stages), slice 0's clock gate beside its slice, the report registers and the scan outputs' paths nearer their ports, and the two RTL changes (the credit assertion, and the scan outputs held low outside test mode), with ``pass_length`` given a reset or an entry of its own.
