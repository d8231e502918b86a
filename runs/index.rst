Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner for setup and the fast corner for hold, in ps, with 5% OCV and the clocks as the stage has them (ideal before the tree). Area is cells and macros over the core. The records beside this table give the causes and fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 16 lanes
     - slice
     - detailed placement
     - -15.76
     - -101
     - -17.39
     - 
     - 
     - 6,831
     - r01_first_synthesis
   * - 8 lanes, first
     - slice
     - detailed placement
     - -54.85
     - -1,011
     - -16.82
     - 
     - 
     - 5,347
     - r02_slice_placement
   * - job port registered
     - slice
     - detailed placement
     - -0.89
     - -1.74
     - -17.69
     - 
     - 
     - 5,393
     - r02_slice_placement
   * - first
     - top
     - detailed placement
     - -2,369.40
     - -1,738,793
     - -2,405.80
     - 
     - 
     - 54,901
     - r03_top_placement
   * - ideal-clock slice views
     - top
     - detailed placement
     - -0.07
     - -0.07
     - -10.31
     - 
     - 
     - 55,049
     - r03_top_placement
   * - first pass
     - slice
     - GDS, sign-off run
     - +11.66
     - 0
     - +4.11
     - 0
     - 0
     - 5,625
     - r05_slice_first_pass
   * - first pass
     - top
     - global route (failed)
     - -18.51
     - -18.51
     - +9.85
     - 133,958
     - 
     - 55,471
     - r06_top_global_route
   * - second pass
     - slice
     - GDS, sign-off run
     - +12.74
     - 0
     - +4.21
     - 0
     - 0
     - 5,636
     - r08_slice_second_pass
   * - M8 in range at no capacity
     - top
     - global route
     - -26.66
     - -1,462
     - +9.96
     - 0
     - 
     - 55,723
     - r10_top_first_route
   * - frozen RTL
     - slice
     - GDS, sign-off run
     - +3.87
     - 0
     - +3.98
     - 0
     - 0
     - 5,745
     - r11_slice_frozen_rtl
   * - frozen RTL, port registers balanced
     - top
     - GDS, sign-off run
     - -49.74
     - -387
     - -19.59
     - 0
     - 0
     - 56,665
     - r12_top_frozen_rtl
   * - closure RTL, strip buffers, first rebuild
     - top
     - global route, stopped on congestion
     - -139.93
     - -1,219
     - +8.95
     - 912
     - 
     - 57,167
     - r13_top_closure_first
   * - pins spread, no gates on link registers, D gates placed
     - top
     - detailed placement
     - -9.10
     - -9
     - -8.18
     - 
     - 
     - 56,564
     - r13_top_closure_first
   * - slices balanced on the tree
     - top
     - clock tree
     - -57.24
     - -211
     - -91.68
     - 
     - 
     - 57,280
     - r13_top_closure_first
   * - slices balanced on the tree
     - top
     - global route
     - -17.78
     - -463
     - +9.42
     - 0
     - 
     - 57,367
     - r13_top_closure_first
   * - routed, extracted
     - top
     - detailed route
     - -51.33
     - -2,200
     - -32.11
     - 
     - 0
     - 57,367
     - r14_top_routed_rebuild
   * - flavour ECO
     - top
     - ECO, final
     - -51.30
     - -272
     - -30.45
     - 
     - 0
     - 57,367
     - r14_top_routed_rebuild
   * - link changes, rebuilt
     - top
     - global route; detailed route stopped at 43 markers
     - -36.27
     - -774
     - +9.76
     - 0
     - 43
     - 57,564
     - r15_top_link_changes
   * - link enables (branch)
     - top
     - global route
     - -0.12
     - -0.27
     - +7.82
     - 0
     - 
     - 57,497
     - r15_top_link_changes
   * - link enables, routed
     - top
     - ECO, final
     - -62.03
     - -62
     - -3.87
     - 0
     - 0
     - 57,497
     - r16_top_routed_link_enables
   * - ready count, reset copies, open strips
     - top
     - ECO, final
     - -48.66
     - -54
     - -8.64
     - 0
     - 0
     - 57,490
     - r17_top_routed_ready_count
   * - reset gates (NOR2), slice
     - slice
     - final
     - +21.20
     - 0
     - +7.43
     - 0
     - 0
     - 5,729
     - r18_top_reset_gates
   * - reset gates (AND2), hop rule, strap clearance
     - top
     - ECO, final
     - -5.05
     - -11
     - +0.73
     - 0
     - 2
     - 57,477
     - r18_top_reset_gates
   * - strip repeaters, leaf move, route blockages on M2 to M6 (r19a)
     - top
     - detailed route, stopped after 12 passes
     - +6.32 (global route)
     - 0
     - +9.91
     - 0
     - 219
     - not recorded
     - r19_top_strip_repeaters
   * - route blockage on M6 over the west and east strips (r19b)
     - top
     - ECO, final
     - +0.25
     - 0
     - -0.51
     - 0
     - 0
     - not recorded
     - r19_top_strip_repeaters
   * - clean rebuild; ECO finds cells by pin, hold trial swaps (r20)
     - top
     - sign-off
     - +0.25
     - 0
     - +0.68
     - 0
     - 0
     - 57,375
     - r20_clean_rebuild
   * - ECO wake_irq on r20's routed top (r21)
     - top
     - sign-off
     - +0.34
     - 0
     - +0.74
     - 0
     - 0
     - 57,492
     - r21_eco_wake_irq
   * - release 1.2's power baseline, bounds of release 1.3 (r22)
     - both
     - measurement of r21's top and r20's slice, no stage run
     - +0.34
     - 0
     - +0.74
     - 0
     - 0
     - 57,492
     - r22_power_baseline
   * - clock trunk, attempt 1 (r24)
     - top
     - global route
     - +10.28
     - 0
     - +9.78
     - 0
     - 
     - 57,175
     - r24_clock_trunk
   * - clock trunk, attempt 3 (r24)
     - top
     - clock tree
     - -53.70
     - -206
     - +7.98
     - 
     - 
     - 56,793
     - r24_clock_trunk
   * - clock trunk routed and signed off (r25)
     - top
     - sign-off
     - +0.9
     - 0
     - +0.1
     - 0
     - 0
     - 57,032
     - r25_trunk_signoff
   * - flavour recovery on release 1.2's routed slice (r23)
     - slice
     - final; sign-off slack, electrical, clocks, power
     - +10.04
     - 0
     - +8.24
     - 
     - 
     - 5,729
     - r23_flavour_recovery
   * - flavour recovery on release 1.2's final top (r23)
     - top
     - recovery stage
     - +2.63
     - 0
     - +5.33
     - 
     - 
     - 57,492
     - r23_flavour_recovery
   * - clk window step and setup to +11 ps in the ECO stage, on r25's routed top (r26)
     - top
     - ECO stage
     - +15.13
     - 0
     - +1.49
     - 
     - 
     - 57,032
     - r26_window_trim
   * - top recovery on that ECO's result, registers kept (r26)
     - top
     - recovery stage; flat timing
     - +10.12
     - 0
     - +3.06
     - 
     - 
     - 57,032
     - r26_window_trim
   * - release 1.3 from an empty build folder (r27)
     - slice
     - sign-off
     - +10.02
     - 0
     - +8.05
     - 0
     - 0
     - 5,729
     - r27_release_1_3
   * - release 1.3 from an empty build folder (r27)
     - top
     - sign-off
     - +10.16
     - 0
     - +3.06
     - 0
     - 0
     - 57,032
     - r27_release_1_3
   * - release 1.4's first build from an empty folder (r28)
     - slice
     - sign-off
     - +10.07
     - 0
     - +5.11
     - 0
     - 0
     - 5,845
     - r28_release_1_4_first_build
   * - release 1.4's first build from an empty folder (r28)
     - top
     - sign-off
     - +10.06
     - 0
     - -0.11
     - 0
     - 0
     - 57,141
     - r28_release_1_4_first_build
   * - causes of r28's misses, repairs checked short of a build (r29)
     - both
     - synthesis (slice), floorplan
     - 
     - 
     - 
     - 
     - 
     - 
     - r29_release_1_4_repairs
   * - build A: f4b68fd's flow, resumed (r30)
     - slice
     - sign-off
     - +10.75
     - 0
     - +6.69
     - 0
     - 0
     - 5,858
     - r30_release_1_4_builds
   * - build A: f4b68fd's flow, resumed (r30)
     - top
     - sign-off
     - +0.97
     - 0
     - +4.07
     - 0
     - 0
     - 57,534
     - r30_release_1_4_builds
   * - build C: one invocation, stages of 596fd68 (r30)
     - slice
     - sign-off
     - +9.82
     - 0
     - +5.03
     - 0
     - 0
     - 5,853
     - r30_release_1_4_builds
   * - build C: one invocation, stages of 596fd68 (r30)
     - top
     - sign-off
     - -2.11
     - -2.11
     - +6.67
     - 0
     - 0
     - 57,502
     - r30_release_1_4_builds
   * - r31: resumed on f7b0b0f, signed off (r31)
     - slice
     - sign-off
     - +11.02
     - 0
     - +5.03
     - 0
     - 0
     - 5,853
     - r31_release_1_4_signoff
   * - r31: resumed on f7b0b0f, signed off (r31)
     - top
     - sign-off
     - +10.22
     - 0
     - +7.10
     - 0
     - 0
     - 57,485
     - r31_release_1_4_signoff
   * - r32: one invocation of f7b0b0f's stages, signed off
     - slice
     - sign-off
     - +11.02
     - 0
     - +5.03
     - 0
     - 0
     - 5,853
     - r32_release_1_4_clean_build
   * - r32: one invocation of f7b0b0f's stages, signed off
     - top
     - sign-off
     - +10.22
     - 0
     - +7.10
     - 0
     - 0
     - 57,485
     - r32_release_1_4_clean_build
   * - r33: one invocation of e66c991 (f7b0b0f's stages, job_boundary's release step), signed off
     - slice
     - sign-off
     - +11.02
     - 0
     - +5.03
     - 0
     - 0
     - 5,853
     - r33_merge_release_test
   * - r33: one invocation of e66c991 (f7b0b0f's stages, job_boundary's release step), signed off
     - top
     - sign-off
     - +10.22
     - 0
     - +7.10
     - 0
     - 0
     - 57,485
     - r33_merge_release_test

The scan, four-state and measurement scripts of the project are recorded in r07_own_checks, and the diagnosis of the power-cycle failure in r09_power_cycle_diagnosis.

The bench step that tells the merge's accepted-candidate rule from the finger-table scan, with the fault it catches and the build that signs it off at gate level, is recorded in r33_merge_release_test.
