Power-cycle simulation: the second cause
========================================

The four-state power-cycle simulation (``make power-cycle``, the ``sleep`` case on the synthesized netlists, every slice flop, latch and memory word driven unknown while VDDS is off) still fails on the netlists of this commit:

::

   BENCH FAIL unknown value on a clk domain output (command 61, 2869.248 ns)
   POWER FAIL 397 unknown values in the top, 16 slice off periods

The unknown job and mask registers of slice 1 at 2,121 ns, which the first diagnosis pointed at, are not the cause. At 2,118.9 ns the job controller's read pointer moves to an entry that was never written, since slice 1 took one job only, and the four-state RTL run without any injected unknown shows ``slew_mask`` unknown at the same time. Nothing reads those values.

The unknown that reaches ``pk_valid`` takes two paths on which the gate netlist is more pessimistic than the RTL. In both, ABC merged a select into an adder or subtractor, so an old unknown operand leaks through although the select does not pick it.

1. The transform's delay lines (``srch_fht_delay``, no reset). At 2,361.2 ns ``second`` is 0 and the new point is known, so the line's new entry is known in the RTL, but its D input in the netlist reads the unknown old entry through the merged subtractor. The unknown circulates, and ``result_walsh`` is unknown from 2,397.2 ns.
2. The profile accumulation (``sum <= (add_first ? 0 : profile_rdata) + add_energy``). The RAM wrapper's read register is unknown after wake until the first read, and with ``add_first`` high ``sum[14]`` is still written unknown (2,426.5 ns). The next symbol reads that word back, and ``pk_valid`` follows at 2,874.6 ns.

Resetting the delay lines and the wrapper's read register (the slice clock runs 17 cycles with reset held after wake) removed both, in a local synthesis outside the flow: the slice outputs stayed known through 24 off periods, 18 reports came back and the bench passed. The cost is 870 cells in the slice (21,196 to 22,066, +2.4% area) and 440 in the top, where the wrapper is shared. The change is not in the RTL of this commit, and its timing has not been checked.

With that change the monitor still reports 540 top registers, 182 in the tracker and 358 in the peak merge. All of them are also unknown at the same times in the four-state RTL run with nothing injected: tracker sets that never received a finger (their code masks load only on ``load``), a finger loaded before the first replay of ``current_chip``, and candidate slots of the merge that were never written but are rotated while their valid bits are known. None reaches an output, and the bench passes. They break the monitor's rule that a top register which has become known stays known, which is stricter than the requirement of nothing unknown past the clamps. Whether to reset them or to restrict the rule to registers that the slices feed is open.

Not run: the simulation on the final netlists, and the timing of the proposed change.
