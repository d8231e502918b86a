r29: causes of r28's misses, and the repairs that follow
========================================================

r28 (commit ``6ba6a93``) left release 1.4 with a failing power-cycle simulation, a hold miss of 0.109 ps at the top and the top's static drop over its 1.9% share. This record gives the causes, the repairs in commits ``b4ee21b`` to ``f4b68fd``, and the short checks made on them. The full build from an empty folder on ``f4b68fd`` was started but had not ended when the work landed, so none of the repairs is yet measured on a routed database or by sign-off.

Power-cycle simulation
----------------------

On r28's final netlists, ``sleep``, ``power_cycle`` and ``power_load`` failed with the slice's peak data unknown at the top after a wake. Each flop of slice 1 was printed when unknown (a monitor on the power bench, not committed), and then the Walsh bank's ports and a dump of the slice from 2,100 to 2,156 ns in ``sleep``:

::

   W0 2151.825 ce 1 we 1 addr 60 wdX 1          first job after the wake, lane 6, word 0
   u_despread/walsh_q[54]  x from 2,100 (off period) until 2,134.944 ns
   u_despread/code_line[*]  known from 2,130.499 ns, the job's first chip

The job's first chips, codes and tags were known. The despreader's four-chip sum of lane 6 (``walsh_q`` bit 6) stayed unknown through the first group of four chips. The first chip of a group ignores the old sum, but synthesis merged that select into the adder, so in the netlist the old sum, unknown since the off period, reached the new one. The word went to the Walsh bank, the transform and the profile carried it to the peak scan, and ``pk_valid`` and 1,066 top registers followed. This is the despreader path that r09 left open. Release 1.3's netlist happened not to have the merged form; release 1.4's slice was synthesized anew.

Repair (``b4ee21b``): the four-chip sums take the slice's reset. With that slice synthesized and r28's final top netlist:

::

   POWER PASS slice off periods 6 6 6 6 over 2737 cycles, 10948 injections, 10948 clamp checks, 7698 top registers known and kept, 27 resets with every reset flop known   (sleep)
   POWER PASS slice off periods 3 3 3 3 over 1647 cycles, ...                                      (power_cycle)
   POWER PASS slice off periods 2 2 2 2 over 8549 cycles, ...                                      (power_load)

The slice bench passes on the new RTL with the same figures (32 and 46.43 cycles at 8 lanes). The final netlists of the new RTL have not been simulated.

The top's drop at peak
----------------------

Both rails dropped most at the slices' pins (VSS 13.98 mV at slice 3 against 9.14 mV at the worst top cell). The top's grid was rebuilt on r28's floorplan, ``2_2_floorplan.odb``, with variants of ``flow/srch_top_pdn.tcl``, each slice at its peak power of 31.3 mW and the layer resistances of sign-off's extraction, and solved by ``analyze_power_grid`` from the bump pins. The top's own cells draw nothing in this estimate, so VSS reads a little low.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDDS
     - VSS
   * - r28's grid (M7 straps 0.544 um at 16.2 um)
     - 2.05% (sign-off: 2.053%)
     - 1.98% (sign-off: 1.997%)
   * - M8 and M9 straps of 1.96 um at 9.0 um
     - 2.22%
     - 
   * - bumps of the rows between slices given to VDDS
     - 1.77%
     - 1.98%
   * - M7 straps of 1.0 um at 16.2 um
     - 1.97%
     - 
   * - M7 straps at 8.1 um
     - 1.67%
     - 1.54%
   * - M7 straps at 8.1 um and the rows between slices on VDDS
     - 1.41%
     - 1.54%

The M7 straps take the current from M8 down to the slices' M6 straps, and their cuts and spreading held a large part of the drop. Wider M8 and M9 straps cost more than they gained, since fewer of them lie under each bump. M7 at 10.8 um stopped pdngen (PDN-0179, channels at the east edge). Repair (``8b4dda6``): M7 straps at 8.1 um, which keeps the bump assignment. The straps then block about a quarter of M7's tracks over a slice, where r28's global route used 23% of the layer.

Hold from ``scan_in[7]`` to slice 2
------------------------------------

The path read +16.2 ps at r28's global route, -13.5 ps on the routed wires before the ECO, +0.48 ps after it in the flow, and -0.109 ps in sign-off. After routing, the register that sets the port's budget (``u_track/early_excess[13]_reg``) was clocked 26.6 ps earlier and the slice's pin 6.0 ps earlier, and both buffers on the path were already of the slowest flavour, so the ECO had no swap left. Repair (``9ebfa7e``): the top's hold repair at global route sees 33 ps of hold uncertainty (8 + 25) at the slices' clock pins, and the constraint is restored after it. On r28's global route this moves the path to -8.8 ps, and four paths into a slice stood under 25 ps, none between 25 and 35 ps.

Floorplan
---------

With the sums' reset the slice placed at 54.2% in its 430 rows, and CI's floorplan check, which holds it to 53% within a point, failed. Repair (``f4b68fd``): up to 434 rows. The strap-clearance search, run by hand on the new heights before the change, gave 754.65 um for the strip, which the floorplans of the new build gave too:

::

   slice outline 89.59 x 117.72 um for 5566 um2 of cells and macros, 53.7% of the core
   top outline 90.72 x 754.65 um (8.32 to 1), stretch 254.61 um for 6725 um2 of cells and 8488 um2 of memories

That is 10,546 um2 against the slice's goal of 10,600 and 68,462 um2 against the top's 68,500. The CI dry run passed on ``f4b68fd`` (``PASS  starting utilisation: 53.7% against 53%``).

Not run
-------

- sign-off of either level, the flat timing, the release targets and the own checks on the new databases; r28's figures stand for the rest until that build ends
- the power-cycle simulation on final netlists of the new RTL
- the top's drop with its own cells' power on the new grid, and the effect of the denser M7 straps on the top's routing
