r26: the clk window trimmed by leaf flavour, and the top's recovery on it
==========================================================================

r25 signed off the designed trunk with a flat ``clk`` skew of 95.1 ps (404.3 to 499.4 ps at SS without derates) against the project's 88.9 ps, and with the top's setup at +0.9 ps against the release's +10 ps. The top's flavour recovery had not run on a routed top of the trunk. This round reads the window's ends, adds a step to the ECO stage that moves them, and runs the ECO and the recovery on r25's routed top. These are scratch runs of the stages' scripts by their make command lines, with ``OUT`` in a scratch folder, at commits ``20f6144`` (ECO) and ``514e898`` (both). Nothing here is recorded in ``runs/signoff.csv``; the release build that follows is.

The window's ends
-----------------

Flat timing reads the skew as OpenSTA's clock latency report: the earliest early arrival and the latest late arrival over every register of ``clk`` at SS without derates. A per-pin dump of r25's flat netlist (early and late rising arrival of each register clock pin) gave:

- the latest late arrivals are top registers, not slice registers: 153 pins after 490 ps, all but a few the dispatcher's job registers on the leaf nets under ``u_dispatch/_2270_`` and ``_2266_`` (``u_dispatch/job_data[46]_reg`` at 499.4 ps);
- the slices' registers read 426.4 to 486.3 ps, inside the window;
- 160 pins arrive early before 406 ps, on the merge unit's queue leaves and the tracker's (``u_merge/queue[0][12]_reg`` at 404.3 ps);
- a pin's late arrival stands on average 18.5 ps after its early one at the same corner, so the window is wider than the spread of the midway arrivals (97.3 ps with the lockup latches, 87.9 ps without).

Change
------

``flow/eco.tcl`` takes a step after its clock step toward the mean. A group is the registers of one leaf net of ``clk`` (575 groups on r25), or one slice, read at its clock pin plus the slow view's earliest and latest clock tree paths. The group that holds the window's latest arrival steps its private cells (the leaf driver, and the buffers above it that drive nothing else) one flavour faster, and the group that holds the earliest one slower, one cell a trial. The arrivals come from the timer with the derates on, divided by the constraints' early and late factors, which scale every delay of a clock path. A trial stays only if its group's end moves inward without passing the window's other end, and setup at SS and hold at both corners keep the lesser of zero and their slack before it. The step ends at 85 ps. The setup mend after it aims at +11 ps, the release's 10 ps and one more, since the recovery that follows keeps 10 ps on every path that it touches.

The SLVT share used to be counted over every instance for each candidate cell. It is now counted once and kept by each swap. The stage took 53 minutes in r25 and under 3 minutes here.

ECO on r25's routed top
-----------------------

.. code-block:: text

   window: clknet_3_6_0_u_dispatch\/_2270_, late end from 499.4 to 491.6 ps by BUFx4_ASAP7_75t_SL
   ...
   window: clknet_3_6_0_u_dispatch\/_2270_ stays at its late end
   window: clknet_2_3__leaf_u_merge\/_06173_, early end from 404.3 to 414.2 ps by BUFx3_ASAP7_75t_R
   ...
   window: clk from 404.3 to 499.4 ps (95.1 ps) to 406.6 to 491.6 ps (85.0 ps), 24 trials, 24 kept, over 575 groups
   setup round 1: worst -6.97 ps, 29 swaps
   eco: 71 cells swapped; in this session setup -6.97 to 15.13 ps, hold 1.49 to 1.49 ps; SLVT 6065 of 53427 cells (11.4%)

The step's starting window equals flat timing's r25 figures to the tenth of a picosecond. Ten late leaves and fourteen early ones moved one flavour each, by 7 to 11 ps. The worst setup after the window step was still -6.97 ps, and one round of 29 swaps on the failing paths took it to +15.13 ps.

Recovery on the ECO's result
----------------------------

The first run (commit ``20f6144``'s recovery) failed its own check. The stage read setup +10.07 ps after its passes, and the check's new session read +7.57 ps on the paths from ``rpt_ready`` to ``u_report_out/out_data[*]_reg``. The constraints count the port budgets from the register whose clock arrives nearest the mean, chosen on pin loads alone when a session reads them. The register swaps changed the clock pins' loads, and the new session chose ``u_dispatch/context_jobs[0][3]_reg/CLK`` where the stage had ``u_dispatch/context_jobs[1][0]_reg/CLK``. (A full update of every delay in the stage's session, tried first, changed nothing, so the stage's incremental timing was not the cause.) Registers now keep their flavours. The check's session also writes the swapped cells that it finds under the margin, and the stage puts them back and checks again, up to three times. With registers swapped, as a test of that path, the first check failed on ten cells, they went back, and the second check passed. Commit ``514e898``'s stage on the ECO's result:

.. code-block:: text

   before: 53483 cells, SLVT 6065 (11.3%), LVT 44460 (83.1%), RVT 2958 (5.5%)
   before: setup at SS +15.13 ps; hold at SS +10.89 ps, FF +1.49 ps, TT +7.04 ps
   cells that may step slower: 41481
   pass 1, SL to the next flavour, guard 30 ps: 5751 swapped, 224 taken back after 3 checks in 25 s; setup +11.54 ps, hold +1.49 ps
   pass 2, SL to the next flavour, guard 5 ps: 496 swapped, 512 taken back after 4 checks in 29 s; setup +11.46 ps, hold +1.49 ps
   pass 3, L to the next flavour, guard 30 ps: 38559 swapped, 4594 taken back after 12 checks in 143 s; setup +10.40 ps, hold +2.85 ps
   pass 4, L to the next flavour, guard 5 ps: 6631 swapped, 6619 taken back after 16 checks in 80 s; setup +10.12 ps, hold +3.06 ps
   recover: 35533 cells swapped in 4 passes
   after: 53483 cells, SLVT 613 (1.1%), LVT 15876 (29.7%), RVT 36994 (69.2%)
   after: setup at SS +10.12 ps; hold at SS +10.89 ps, FF +3.06 ps, TT +7.04 ps
   recover: cell leakage at SS 0.916126 to 0.384465 mW (0.420)
   recover: cell leakage at TT 0.115303 to 0.040418 mW (0.351)
   recover: 35533 swapped cells keep 10.0 ps of setup, and every margin holds

With registers swapped, cell leakage at TT came to 0.0288 mW. Keeping the registers' flavours costs 0.0116 mW at the top, and the result stays under the release's 0.1132 mW.

Flat timing of the result
-------------------------

``scripts/flat_timing.tcl`` ran at both corners on the recovered top's netlist and parasitics, with the project build's recovered slice (r23):

.. code-block:: text

   PASS  flat setup at slow: worst slack 10.2 ps
   PASS  flat hold at slow: worst slack 10.9 ps
   PASS  flat clk: skew 85.4 ps, at most 88.9 ps; insertion 406.6 to 492.0 ps
   PASS  flat hclk: skew 28.9 ps, at most 200.0 ps; insertion 138.6 to 167.6 ps
   PASS  flat hold at fast: worst slack 3.1 ps

The latest arrival, 492.0 ps, still misses the release's 450 ps. The window step moves a leaf by one flavour, and the late end is the top's own dispatcher leaves, 8 ps earlier now. The slices' registers end at 486 ps.

Not done here: sign-off of this top. The release build runs both levels from an empty folder with these stages.
