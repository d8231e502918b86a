Slice to GDS and its first whole sign-off run
=============================================

The slice went through scan stitching, clock tree, global and detailed routing, antenna repair, fill and GDS, with both corners loaded for repair (SS for setup, FF for hold) and the SDC read again after the tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Area (um2, utilisation)
   * - detailed placement
     - +0.23
     - -17.66
     - 5,383 (53%)
   * - clock tree, before repair
     - -49.91
     - -54.47
     - 5,501 (55%)
   * - clock tree, repaired
     - +0.21
     - +10.00
     - 5,623 (56%)
   * - global route
     - +0.22
     - +10.01
     - 5,625 (56%)
   * - final, extracted
     - +11.66
     - +4.11
     - 5,625 (56%)

Global routing had no overflow (16% of the routing resources used, M2 and M3 at 29% and 31%), and the detailed router and the antenna check finished with no violation.

.. image:: srch_slice_route.png
   :width: 320

The first whole ``signoff run`` of the slice failed structure and constrained because the chains were not yet stitched (4,388 undriven SI pins). With the chains stitched, the second run passed 26 checks, among them timing in both modes at every corner, IR drop, DRC, LVS, gate-level simulation, equivalence, coverage and mutants, and failed two:

::

   FAIL  rtl          4 of 6 items passed, 595 s
           fail registers: 48 of 4355 registers' next states differ from the RTL: u_profile_unit.complete[0], ...
           fail macros: 6 of 225 macro inputs differ from the RTL: u_profile_unit.u_profile.g_bank.u_macro/addr_in[0], ...
   SIGNOFF FAIL srch_slice (not signed off): 26 passed; failed: rtl, record

The equivalence of the final netlist with the synthesized one passed, so the difference lies between the RTL and synthesis, in the profile unit's scan sequencer. It has not been diagnosed yet. The record check failed only because runs/signoff.csv did not exist before a run with ``--record``.

The run with ``--record`` wrote runs/signoff.csv. Its main figures: setup slack +12.7 ps (func, SS), hold slack +4.1 ps (FF), clock skew 57 ps and latency 262 ps by sign-off's measure, power 26.3 mW with the workload's activity (15.5 mW in the memories, 3.4 mW in the clock), and static IR drop 0.16% (1.1 mV) against the slice's share of 0.5%.
