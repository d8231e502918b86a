Power-cycle simulation: the second cause
========================================

The four-state power-cycle simulation (``make power-cycle``, the ``sleep`` case on the synthesized netlists, every slice flop, latch and memory word driven unknown while VDDS is off) failed on the netlists of commit ``c31eda4``:

::

   BENCH FAIL unknown value on a clk domain output (command 61, 2869.248 ns)
   POWER FAIL 397 unknown values in the top, 16 slice off periods

The unknown job and mask registers of slice 1 at 2,121 ns, which the first diagnosis pointed at, are not the cause. At 2,118.9 ns the job controller's read pointer moves to an entry that was never written, since slice 1 took one job only, and the four-state RTL run without any injected unknown shows ``slew_mask`` unknown at the same time. Nothing reads those values.

The unknown that reaches ``pk_valid`` takes two paths on which the gate netlist is more pessimistic than the RTL. In both, ABC merged a select into an adder or subtractor, so an old unknown operand leaks through although the select does not pick it.

1. The transform's delay lines (``srch_fht_delay``, no reset). At 2,361.2 ns ``second`` is 0 and the new point is known, so the line's new entry is known in the RTL, but its D input in the netlist reads the unknown old entry through the merged subtractor. The unknown circulates, and ``result_walsh`` is unknown from 2,397.2 ns.
2. The profile accumulation (``sum <= (add_first ? 0 : profile_rdata) + add_energy``). The RAM wrapper's read register is unknown after wake until the first read, and with ``add_first`` high ``sum[14]`` is still written unknown (2,426.5 ns). The next symbol reads that word back, and ``pk_valid`` follows at 2,874.6 ns.

Resetting the delay lines and the wrapper's read register (the slice clock runs 17 cycles with reset held after wake) removed both. The monitor then still reported 540 top registers, 182 in the tracker and 358 in the peak merge, all of them unknown at the same times in the four-state RTL run with nothing injected: tracker sets that never received a finger (their code masks load only on ``load``), a finger loaded before the first replay of ``current_chip``, candidate slots of the merge that were never written but are rotated while their valid bits are known, and the finger table's read register after the merge's scan read an entry that was never written. A reset cannot cure the last one, since the unknown comes out of the memory, so the scan now reads only active entries and takes its valid from the scan state two cycles back. The candidate slots, the replay window and the tracker sets' masks are reset (``RESET_MASKS`` on ``srch_code_out``, set by the tracker only).

On netlists synthesized from that RTL:

::

   BENCH PASS
   POWER PASS 24 slice off periods over 2733 cycles, 10932 injections, 7469 top registers known and kept

With the replay-window reset removed from a copy of the top, the monitor fails again (``POWER FAIL 8 unknown values in the top``, ``g_set[0]`` ``value_i[1]`` at 1,450.6 ns), so the check still sees the fault. The RTL benches and ``xcheck`` pass. The changes cost 870 cells in the slice (21,196 to 22,066) and 1,105 in the top (41,743 to 42,848).

Open, and a weakness of the result: with the mask reset applied to the slice's code generator too, the slice netlist changed in ``u_code.u_out`` and ``u_despread`` only, and the simulation failed in slice 0 after its wake at 3,632 ns. A word written to the first Walsh bank at 3,776.9 ns carried unknown bits, was read back at 4,026.7 ns and reached ``pk_valid`` at 4,506 ns through the transform and the energy stage. The despreader's Walsh outputs were known from 3,633 to 3,780 ns, and the register that supplied the unknown bits was not found. The passing slice netlist is the one without that reset, so another synthesis of those two modules may bring the path back. The simulation has not been run on the final netlists, and the timing of the changes is checked only by the next layout runs.
