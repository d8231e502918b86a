Mutants and the stronger bench
==============================

The sign-off command's mutant check draws 30 mutants over all modules and 20 in control logic, and needs 26 and 14 of them caught. The first draw on the top caught 22 of 30 and 15 of 20.

::

   FAIL  mutants      1 of 2 items passed, 339 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

One survivor lay inside the project's model of ``fakeram_256x64``, which stands for a hard macro and had been drawn from because the models are listed with the RTL. The configurations now keep the three SRAM models out of the draw by module name, with that reason. With them out, the prover could also finish on the top, and settled survivors 2, 8, 17 and 22 and control 108 as equivalent (17 because the third partial-product row of that squarer has bit 4 always zero).

The bench and the cases were then strengthened rather than the draw changed: exact SLICE_HYP for every slice after each case's searches, SLICE_BUSY held to 32 cycles per hypothesis where no bubble can occur, exact bubble counts, every RW register written with ones and read back, WO registers reading zero, command writes with no command bit, the search-queue overflow and finger-lost interrupts, ``irq`` checked against IRQ_ENABLE, an AHB read cut by a core reset (new program opcode 11), a merge-order search, symbol counts from one to four, and ``one_carrier``'s streaming searches checked against every word that a possible pass start can give. The four-symbol search found a fault in the dispatcher: the pass length was formed in two bits, so N = 4 gave a 7-chip pass and the dispatcher stalled. It was fixed in ``srch_dispatch.sv``.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - All (26 needed)
     - Control (14 needed)
   * - top, first bench
     - 22 of 30
     - 15 of 20
   * - top, stronger bench
     - 27 of 30
     - 18 of 20
   * - top, stronger bench, seed 2
     - 27 of 30
     - 18 of 20
   * - slice, first bench
     - 25 of 30
     - passed
   * - slice, stronger bench
     - passed
     - passed

Survivors that remain on the top, with the reason no input shows them:

- 13, the index of ``started`` in slice 3's job queue: the top sends a slice's job word at least a few cycles after the previous job's first chip, so a job never arrives while the other entry holds one not yet started.
- 15, one clamp bit of ``pk_data`` held open: the merge stores that bit only under the clamped ``pk_valid``, and the RTL does not model the rail going off. The four-state power-cycle simulation is the check that can see it.
- 29, slice 1's code advance on ``bc_first``: slice 1 always skips two chips, so the job's load recomputes the state that the mutant changes.
- 90 and 98 (control): the first moves a tracker group against a merge scan by one turn, visible only in a one-cycle coincidence. The second leaves the slice's slew state at the same ``code_first`` by another path.

These are listed as known weaknesses of the bench. The slice-level survivors (mask-slew jump threshold, Walsh write slot, code load without ``chip_valid``, start during a skip) need input sequences that the top never produces, and a slice-level bench is the place to reach them.
