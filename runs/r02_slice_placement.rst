Slice placement and the job port
================================

The first placement of the 8-lane slice (53% utilisation, ideal clocks, both corners loaded) missed setup by 55 ps on a single path family.

::

   Startpoint: job_valid (input port clocked by clk)
   Endpoint: u_job/started[0]_reg (rising edge-triggered flip-flop clocked by clk)
                                   -54.85   slack (VIOLATED)

``job_valid`` entered the job queue's pointer logic before its first register, with 533 ps of the cycle already given to the top's register and the channel wire. The plan requires every functional slice input to be registered inside the slice, so the slice now registers ``job_valid`` and ``job_data`` at the port, which adds a cycle to the job link that the credit scheme and the 128-cycle job lead absorb. The next placement also ran repair_timing at placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cell area (um2)
   * - 8 lanes, first placement
     - -54.85
     - -1,011
     - -16.82
     - 5,347
   * - port registered, repair at placement
     - -0.89
     - -1.74
     - -17.69
     - 5,393

Hold is repaired after the clock tree, so its placement figure is only read for size. For comparison, the 16-lane slice had placed at -15.76 ps on 6,831 um2.
