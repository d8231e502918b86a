Slice second pass: the rtl check, memory clocks and a clean sign-off run
========================================================================

The first whole run of the slice failed ``rtl`` on 48 registers and 6 macro inputs of the profile unit. The scan sequencer was the first suspect, since the RTL reading of the check recodes ``scan_state`` to one-hot while synthesis keeps it binary (``-nofsm``). An ``fsm_encoding = "none"`` attribute on ``scan_state`` removed the recoding and left the failure unchanged, so that was not the cause. The differing registers (``add_valid``, ``sum``, ``read_issued``, ``complete``, ``scan_state``) all follow the accumulation pipeline's first stage. Synthesis had merged ``add_valid[0]`` with ``st_hyp``, a second register with the same next state and reset, and the comparison then paired the profile unit's registers wrongly. ``st_hyp`` is now driven from ``add_valid[0]``, one register fewer. On a scan netlist of that RTL the check passed with and without the attribute, so the attribute was left out.

::

   PASS  rtl          7 of 7 items passed, 110 s
           note: not a full proof: 4 of 13337 compare points rest on 20000 random cycles (u_code.u_out.code_i, u_code.u_out.code_q, u_profile_unit.pending[37] and 1 more)

The clock tree stage hung each SRAM clock pin on the nearest register leaf, and the SRAM's pin load slowed that leaf's registers. Each memory now gets a buffer of its own beside that leaf buffer, fed from the same net. The project's clock-tree check also read the tree with the constraints' 5% early and late derates, which add about a tenth of the insertion to the spread. It now reads the tree's own arrivals at the slow corner, with the extracted wires once the level is routed.

.. list-table::
   :header-rows: 1

   * - Slice clock tree
     - Insertion (ps)
     - Skew (ps)
   * - first pass, final, with derates
     - 255 to 349
     - 93.7
   * - SRAMs on their own buffers, clock tree stage, with derates
     - 257.7 to 348.3
     - 90.6
   * - same, without derates
     - 271.3 to 331.7
     - 60.5
   * - final, extracted, without derates
     - 236.2 to 295.3
     - 59.2
   * - final, sign-off's measure
     - 264.6 (latency)
     - 66.1

``-balance_levels`` on the tree builder changed nothing on this tree and was not kept.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - clock tree, repaired
     - +6.07
     - +10.01
   * - final, extracted (flow)
     - +12.74
     - +4.21
   * - sign-off, func, SS and FF
     - +8.42
     - +4.21

Global routing used 15% of the resources with no overflow, and detailed routing and the antenna check ended with no violation. The whole ``signoff run`` with ``--record`` passed every check but one: ``rtl`` failed only because its pending row was still listed. With the row removed, the repeated whole run ended ``SIGNOFF PASS srch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults``, its figures within 2% of the record. Figures from that run: 20,219 logic cells (21,193 after synthesis), power 26.3 mW in the sustained workload, static IR drop 0.15% (1.03 mV) against the slice's 0.5%, DRC and router violations 0, mutants 86.7% and 95% of the control set, line and branch coverage 100%.

.. image:: srch_slice_route.png
   :width: 320
