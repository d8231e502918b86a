Slice on the frozen RTL
=======================

The resets of the freeze commit (``3e6be05``) grew the slice from 21,193 to 22,066 cells after synthesis, most of them in the transform's delay lines, which lie on the slice's critical paths. The flow was rerun from synthesis with no other change.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Area (um2, utilisation)
   * - clock tree, repaired
     - -0.32
     - +10.02
     - 
   * - global route, repaired
     - -6.16
     - +10.01
     - 
   * - final, extracted (flow)
     - +3.87
     - +3.98
     - 5,745 (56%)

Global routing used 15.8% of the resources with no overflow, and detailed routing ended with no violation after four passes. The clock tree reaches the registers 226.6 to 273.7 ps after the clock pin, 47.2 ps of skew by the project's check, and SLVT is 15.1% of the cells.

The whole ``signoff run`` with ``--record`` on this layout ended ``SIGNOFF PASS srch_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record``, and its figures replace the earlier ones in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Before freeze (``c31eda4``)
     - Frozen RTL (``3e6be05``)
   * - setup slack, func, SS (ps)
     - +8.42
     - +1.64
   * - hold slack, FF (ps)
     - +4.21
     - +3.98
   * - clock skew and latency (ps)
     - 66.1, 264.6
     - 51.2, 246.4
   * - logic cells (synthesis)
     - 20,219 (21,193)
     - 20,841 (22,063)
   * - power, sustained workload (mW)
     - 26.3
     - 26.9
   * - static IR drop
     - 0.15% (1.03 mV)
     - 0.17% (1.19 mV)
   * - mutants, all and control
     - 86.7%, 95%
     - 86.7%, 95%

The setup margin of 1.64 ps is thin. Flat timing of the whole hierarchy has not been run, and on other blocks it read hold inside a block a few picoseconds worse than the block alone, so the slice may need an ECO once the top is routed.

.. image:: srch_slice_route.png
   :width: 320
