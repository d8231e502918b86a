r28: release 1.4's first build from an empty folder
===================================================

r28 is one invocation of ``make -k -j3 signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit ``6ba6a93`` with an empty build folder and the locked limits beside the clone, started at 06:04 and ended at 08:27 (2 h 23 min). It carries the repairs below, the power window at peak load, and two floorplan changes. The slice is signed off. The top is not: its hold at FF misses by 0.109 ps on one port path and its static drop at peak exceeds the top's share. Three own checks fail as well, the power-cycle simulation among them. Every miss stands in ``signoff/pending``.

Two earlier starts of the same invocation were stopped at their floorplans. With the slice's RTL 3% larger (22,543 cells after synthesis for 21,892), a 53% core gave a slice of 89.59 x 118.80 um (10,643 um2, over the 10,600 um2 goal) and a strip of 760.59 um (69,001 um2, over 68,500). The slice's core height now stops at the 430 rows of release 1.3's outline, which the new RTL fills at 53.9%. The strip then came to 755.73 um, since the search for slice edges clear of the M6 straps needed 23 added rows. Giving that search one row of the stretch's 40% brought it to 753.03 um, release 1.3's strip.

Repairs
-------

Each repair has a test in the top bench that fails on release 1.3's RTL (commit ``b7218a2``) at 8 and at 16 lanes and passes on the repaired RTL at both lane counts. The 16-lane runs were made in copies of the tree with ``LANES`` = 16 and the cases regenerated there.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Repair
     - Test (run) and its failure on release 1.3
   * - ``hresetn`` changes the address under the core (FINGER_CMD write lost, or a USER_CMD write with unequal wires)
     - the AHB slave cleared ``bus_req``, ``bus_addr`` and ``bus_write`` with ``hresetn`` mid-handshake, while the core decodes them when its synchronised request first reads high
     - the slave's request, address, write flag and write data load only when a request goes out, which waits until the previous handshake has ended, and ``hresetn`` resets only the AHB side; the acknowledge and core-ready synchronisers take no reset
     - ``reset_ahb``, command 21: ``hresetn`` first low at edge 2 of a FINGER_CMD write, the first data-phase cycle ending 228 ps before a ``clk`` edge: the write lost (7 of 9 phases at edge 2)
   * - a table command still in the core across ``hresetn``
     - the core acknowledged the command after ``hresetn`` had withdrawn its request, and the slave took that acknowledge and read data as those of its next transfer
     - as above: a request that has gone out stays until its acknowledge, which the slave then drops and ignores, and the next request waits for it
     - ``reset_ahb``, command 20: ID read 00000000 in the first cycle after ``hresetn`` (53524348 expected); in the second instance THR3 read 00000111 after a write of 00000223
   * - a core reset just after the core has performed a read
     - ``rst_n`` cleared ``bus_rdata`` while the acknowledge crossed to the slave, which then ended the read OKAY with 0
     - ``bus_rdata`` takes no reset
     - ``reset_core``, command 22: a read of ID with ``rst_n`` falling 7 cycles in ended OKAY with 00000000 (offsets 6 to 10 failed in all four sweeps)
   * - tracker blocks replay chips and code states that later samples have overwritten
     - the ring held a write back only at the address of the replay that was running, and each later group loaded its code states from a block-table entry that acceptance of chip 256 B + 2,048 had rewritten
     - the tracker holds its block from the first group until the last group's replay ends, and the ring then holds the write of chip 256 B + 2,048 of that carrier (a registered compare); the tracker copies the block's code states in its first group
     - ``tracker``: with 24 fingers and samples at one word a cycle, finger 35 (group 4) of block 0 reported E + L 104,432 for the model's 119,304; with report back-pressure, 154,816 for 185,166
   * - PEAK words carry a stale pass block
     - job words took the pass block from the block table when sent, after waiting for job credits behind report back-pressure
     - the pass block comes from the pass states, latched when the stepping starts
     - ``backpressure``: a PEAK word with pass block 10 for a pass that started in block 2
   * - one-symbol passes are not back to back
     - the slice returned a job's credit only with its last peak word, 343 to 346 cycles after the job's last chip at 8 lanes, while the job word of the pass after next had to leave by about 123 cycles
     - a job's credit returns after its last chip while a later job holds the other queue entry and at most one earlier job is still finishing; thresholds and tags of up to four jobs stand in an oldest-first queue, and the profile region is the job's number modulo 4
     - ``secded``: slice 0's first PEAK words alternated 263 and 480 cycles apart (270 and 499 at 16 lanes), and the 64-job search took 5,451 cycles more than a one-pass search for 15 L = 3,945

Peak load
---------

The ``workload`` run ends with a window of 4,096 cycles in which all four slices search with every lane busy, the tracker works through a block of 128 fingers and samples arrive at the real rate, one word in 915 cycles. The bench checks the three loads over the window and fails the run if one lapses. Power and IR at both levels count from ``peak_start_ns`` to ``peak_end_ns`` (36,713.5 to 40,354.9 ns of 42,365.5). ``make ir-sum`` now holds the levels' sum to 2.4% at peak. The power targets of release 1.3, whose bounds are release 1.2's averages over the whole workload as it then stood, are judged on power runs from 0 to ``base_end_ns`` (32,405.5 ns), where that part ends (``make power-average``).

Verdicts
--------

::

    SIGNOFF PASS srch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL srch_top (not signed off): 27 passed; failed: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  slack        61 of 63 items passed
          fail hold/func/FF: -0.000109 ns (at least 0), scan_in[7] to u_slice2/scan_in[0]; 1 of 17806 endpoints miss
          fail hold/shift/FF: -0.000109 ns (at least 0), scan_in[7] to u_slice2/scan_in[0]; 1 of 17806 endpoints miss
    FAIL  ir           1 of 3 items passed
          fail drop/VDDS: 2.0533 % (at most 1.9), 14.4 mV at u_slice2 (45.369, 192.963)
          fail drop/VSS: 1.9974 % (at most 1.9), 14 mV at u_slice3 (45.369, 66.447)
    PASS  ir VDDS: slice 0.1436 + top 2.0533 = 2.1969 % (15.40 mV) at peak power, at most 2.4 %
    PASS  ir VSS: slice 0.1647 + top 1.9974 = 2.1621 % (15.15 mV) at peak power, at most 2.4 %
    PASS  ir VDD: top 1.1663 = 1.1663 % (8.16 mV) at peak power, at most 2.4 %
    SCAN PASS 2 chains / SCAN PASS 11 chains
    XCHECK PASS 3000 cycles, outputs and slice links known after reset        (RTL and netlist)
    POWER FAIL 1066 top registers and 1 outputs unknown ... (sleep)
    POWER FAIL 1203 top registers and 1 outputs unknown ... (power_cycle)
    POWER FAIL 1207 top registers and 1 outputs unknown ... (power_load)
    POWER PASS ... (wake_irq)
    PASS  flat setup at slow: worst slack 1.7 ps
    PASS  flat hold at fast: worst slack 5.0 ps
    FAIL  flat clk: skew 102.7 ps, above 88.9 ps (10% of the period); insertion 421.7 to 524.3 ps
    PASS  clk: skew 59.2 ps, at most 88.9 ps; insertion 297.0 ps, at most 444.5 ps        (slice)
    PASS  power intent, bumps, SLVT share (0.4% and 1.3%), hand-off read back in 11 sessions

``make release-targets``, power from ``make power-average``:

::

    FAIL  flat clk skew at SS: 102.7000 ps, above 88.9000 ps
    FAIL  latest flat clk arrival at SS: 524.3000 ps, above 450.0000 ps
    PASS  top's own clk tree power: 3.9103 mW, at most 6.1814 mW
    PASS  slice cell leakage: 0.0218 mW, at most 0.0475 mW
    PASS  top cell leakage: 0.0478 mW, at most 0.1132 mW
    FAIL  slice power: 26.9940 mW, above 26.7644 mW
    PASS  top's own power: 25.0480 mW, at most 29.6269 mW
    PASS  slice setup slack at SS: 10.0660 ps, at least 10.0000 ps
    PASS  top setup slack at SS: 10.0600 ps, at least 10.0000 ps

Findings
--------

The power-cycle simulation fails in three of its four cases. After a wake, slice 1's peak data reaches the top's link registers unknown (``g_slice[1].u_link/pk_data`` at 2,883.672 ns in ``sleep``), and about 1,100 top registers follow. The clamp checks pass, so the slice was on and its output register carried an unknown value. The RTL four-state reset check passes. The cause was not found in this session. The slice's new threshold and tag queue and its four profile regions take no reset and are the first place to look.

The ECO's window step took the ``clk`` window from 108.6 to 98.4 ps in its own reading (r27: 95.1 to 85.0 ps), and flat timing reads 102.7 ps. Slice 3 holds the late end: before the ECO's clock step the slices' pins stood 41.0, 30.8, 40.5 and 52.3 ps over the mean arrival of 453.1 ps, and the step's swaps on their private gate buffers left 23.3, 4.8, 14.9 and 34.6 ps. The slices' registers end about 34 ps later than in r27.

The hold miss is the port budget's known weakness: the constraints count ``scan_in[7]``'s budget from ``u_timebase/table_lc[7][9]_reg``, chosen on pin loads, and the flow's own sessions read the path as met.

At peak each slice draws 31.30 mW (26.50 mW over the whole workload in r27) and the top 162.97 mW. The block's drop is within the statement of work's 2.4% at peak on every rail, but the top's share of 1.9% in the locked limits is exceeded on VDDS and VSS while the slice uses under a third of its 0.5%.

Not run in r28: ``signoff run --release`` (the top is not signed off), the layout picture.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r27)
     - r28
   * - cells after synthesis, slice and top
     - 21,892 and 46,605
     - 22,540 and 46,803
   * - slice outline; starting utilisation
     - 89.59 x 116.64 um; 52.9%
     - 89.59 x 116.64 um; 53.9%
   * - setup at SS in sign-off, slice and top
     - +10.02 and +10.16 ps
     - +10.07 and +10.06 ps
   * - hold in sign-off at FF, slice and top
     - +8.05 and +3.06 ps
     - +5.11 and -0.11 ps
   * - flat ``clk`` at SS
     - 406.6 to 492.0 ps, skew 85.4 ps
     - 421.7 to 524.3 ps, skew 102.7 ps
   * - ``power_mw``, slice and top, in sign-off
     - 26.50 and 141.29 mW (whole workload)
     - 31.30 and 162.97 mW (peak window)
   * - power over release 1.2's part of the workload, slice; top's own
     - 26.50; 24.90 mW
     - 26.99; 25.05 mW
   * - static drop, levels added
     - VDDS 1.936%, VSS 1.816%, VDD 1.148% (whole workload)
     - VDDS 2.197%, VSS 2.162%, VDD 1.166% (peak window)
   * - sustained hypothesis interval at 8 lanes (bench)
     - 47.63 cycles
     - 46.43 cycles
