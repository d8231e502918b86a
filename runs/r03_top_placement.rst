Top placement and the slice views
=================================

The first placement of the top read -2,369 ps of setup, on every path into a slice.

::

   Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk)
                         -2450.83 -1586.83   macro clock tree delay
                                  -2369.40   slack (VIOLATED)

The slice's Liberty view had been written from its placed database before any clock tree, so the unbuffered clock net of about 4,300 flops appeared as a 2.45 ns clock-tree arc. The views are now written from an ideal-clock session until the slice has its tree, and from the routed slice afterwards, one session a corner.

The same run placed the top at 82% of its core in a strip of 85 by 794 um (9.3 to 1), because the top is 41,604 cells rather than 17,000. The strip was widened so that its length is about eight times its width, as the statement of work asks.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Area (um2, cells and macros)
   * - first placement, pre-tree slice views
     - -2,369.40
     - -1,738,793
     - -2,405.80
     - 54,901
   * - ideal-clock slice views, wider strip
     - -0.07
     - -0.07
     - -10.31
     - 55,049
