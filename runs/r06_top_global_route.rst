Top clock tree and the congested global route
=============================================

With the routed slice's views in place, the top's clock tree was built and repaired to -18.51 ps of setup and +9.85 ps of hold (SS and FF, 5% OCV). Global routing then stopped on congestion.

::

   M2              427001        167380           39.20%            12 /  1 / 5604
   M3              582364        391442           67.22%             0 / 22 / 104555
   M5              486323        192873           39.66%             0 / 11 / 22153
   Total          2645537        945970           35.76%            26 / 36 / 133958
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 13,671 congested tiles, 7,430 lie between y = 100 and 250 um and 5,805 between 450 and 600 um. Slice 2 spans y = 129 to 244 um and slice 1 y = 482 to 596 um, with the stretch between them, so most of the overflow lies over the inner slices, which the top's nets to the outer slices 0 and 3 must cross. Over a slice only M7 is free to the top, and the buses toward an outer slice (broadcast, pass states, job words, peaks, about 290 signals) cross it there, beside the M7 power straps. Most of the overflow is on M3 (104,555 of 133,958), a layer that the slice's abstract obstructs, so the router is pushing vertical top nets across the slices where only M7 is open. A trial with one of the slice's obstruction layers removed from the abstract still overflowed by 127,885, with M3 at 99,127, so the cause is the number of vertical nets that must cross, not one layer's blockage. The top stretch itself, with the top's 41,604 cells at 85% of the core including the four slices, is the next suspect.

Not done yet, and the next run's work: read the congestion map against the pin order of the slices, move the outer slices' registers next to their pins, give the channels and the stretch room, and route the buses over the slices on M7 by layer assignment before global routing. No detailed routing, GDS or sign-off run of the top exists yet.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow
   * - detailed placement
     - +0.28
     - -11.64
     - 
   * - clock tree, repaired
     - -18.51
     - +9.85
     - 
   * - global route
     - 
     - 
     - 133,958 (failed)
