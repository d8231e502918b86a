Plan
====

Baotou-SRCH is the reverse-link searcher of a cdma2000 base-station modem. It buffers the received chips of two 1x carriers on two antennas, searches each user's delay window for paths, assigns the strongest paths to fingers and keeps the fingers on their paths. It is built in ASAP7 for a 1.125 GHz core clock (889 ps), with an always-on top, ``srch_top``, and four copies of a hardened searcher slice, ``srch_slice``, on a rail that the chip switches off at light traffic.

This document is the specification. Ports, registers and report words are tabled in the interface document. ``LANES`` is the slice's lane count. The RTL supports 8 and 16, and this build uses 8, set from the first synthesis (see Size).

Function
--------

System time
~~~~~~~~~~~

Each accepted sample word is one chip of system time. The top counts chips modulo 98,304 (80 ms). The word with ``smp_sync`` high is chip 0. The top runs three code generators in step with the count. Each is a Fibonacci shift register whose bit 0 is the current output, so that the state holds the next outputs in order. One step shifts the state right by one and puts the parity of the tapped bits into the top bit.

.. list-table::
   :header-rows: 1

   * - Code
     - Length
     - Characteristic polynomial
     - Taps
   * - long code
     - 42
     - x^42 + x^35 + x^33 + x^31 + x^27 + x^26 + x^25 + x^22 + x^21 + x^19 + x^18 + x^17 + x^16 + x^10 + x^7 + x^6 + x^5 + x^3 + x^2 + x + 1
     - 0x0A8E6F04EF
   * - I short PN
     - 15
     - x^15 + x^13 + x^9 + x^8 + x^7 + x^5 + 1
     - 0x23A1
   * - Q short PN
     - 15
     - x^15 + x^12 + x^11 + x^10 + x^6 + x^5 + x^4 + x^3 + 1
     - 0x1C79

The short-PN count is the chip count modulo 32,768. At count 0 the I and Q registers hold 0x5C95 and 0x5D79, which output the one that follows the longest run of zeros. The registers step on every chip except from count 32,767 to count 0, where they hold. The output at count 32,767 is forced to zero. This is the inserted zero of cdma2000, which makes a run of 15 zeros and a period of 32,768 chips.

At every mark (``smp_sync``) the chip count is set to 0 and the short-PN registers to their start states. The long-code register runs freely. Software writes the long-code state for the next mark into LC_NEXT_LO and then LC_NEXT_HI. The second write arms the load, the next mark loads it once and disarms it, and time becomes valid. A core reset disarms the load and clears time valid. Unarmed marks leave the long code running. Searching and tracking use only chips written since time became valid.

At every 256-chip block boundary of the chip count, the top writes the three register states (72 bits) into an eight-entry block table, at entry (count / 256) modulo 8. An entry therefore covers the block that the ring buffer holds at the same position.

Code phase by mask
~~~~~~~~~~~~~~~~~~

A user's long code is the parity of the user's 42-bit mask ANDed with the long-code state. The short PN outputs are the parity of a 15-bit mask ANDed with the PN state, where mask 0x0001 gives the code itself. A despreader for a path delay of d chips must apply, at received chip n, the code of chip n - d. It does so with the broadcast states of chip n and masks slewed by d chips. One slew step moves a mask one chip later:

   m' = (m >> 1) XOR (m[0] ? S : 0)

with S = 0x20547378277 for the long code, 0x51D0 for I and 0x4E3C for Q. The inverse step, one chip earlier, is m' = ((m XOR (m[n-1] ? S : 0)) << 1) | m[n-1] over n bits.

The short PN's inserted zero does not follow a mask. Let c be the short-PN count of received chip n. When c is at least d, the PN masks are slewed by d. When c is less than d, the system registers have held once at the count wrap between chip n - d and chip n, so the masks are slewed by d - 1. The output is forced to zero where the delayed count, (c - d) modulo 32,768, is 32,767. Along a stream a despreader therefore moves its PN masks one step earlier when c passes from 32,767 to 0, and one step later when c reaches d. The long code has no inserted zero and is slewed by d throughout.

Code bits map to signs by 0 as +1 and 1 as -1. The I and Q spreading codes of chip n are a_I = PN_I XOR LC and a_Q = PN_Q XOR LC.

Sample input and ring buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each carrier's 32 bits are written with seven check bits into that carrier's ring buffer, ``fakeram7_2048x39``, at address (chip count modulo 2048). The stored word is {c[6:0], data[31:0]}. Data bit i has the 6-bit column code k(i), the i-th of the numbers from 3 to 63 that have at least two bits set (3, 5, 6, 7, 9, 10, ... 38). c[5:0] is the XOR of k(i) over the set data bits, and c[6] is the parity of the data and c[5:0]. On a read, the syndrome is c[5:0] XOR the recomputed code, and p is the parity of all 39 bits.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - p
     - Outcome
   * - zero
     - 0
     - no error
   * - zero, or one bit set
     - 1
     - check bit in error, data used as read, single error counted
   * - equal to k(i)
     - 1
     - data bit i inverted, single error counted
   * - any other
     - 1
     - uncorrectable, data used as read, double error counted
   * - not zero
     - 0
     - uncorrectable, data used as read, double error counted

The buffer has one port. Writes wait in a four-word queue for each carrier, and ``smp_ready`` falls when either queue is full. A write goes ahead whenever its buffer is idle. While a pass or a replay reads the buffer, writes wait until the queue holds three words or the oldest has waited 4,096 cycles, and then one word takes one cycle, which the reader sees as a bubble. At the real sample rate three words take about 2,700 cycles to arrive, longer than a pass, so alternating passes see no bubble, while a carrier that streams back to back still writes within a bounded time. W is the number of chips written into a buffer, counted from time valid.

Searches, jobs and passes
~~~~~~~~~~~~~~~~~~~~~~~~~

A search is queued by writing a user and carrier to SRCH_REQ. Each carrier has a four-entry queue. The dispatcher takes the head search of a carrier when CTRL bit 0 is set, the slices are on and the merge has a free slot for that carrier, and reads the user's entry once. The window is split into (jobs + 1) jobs. Job j covers the ``LANES``/2 half-chip offsets from delay d_j = start + j * ``LANES``/4 chips. Each job accumulates N = nsym + 1 symbols.

A pass takes the next J jobs of one search, at most four, and gives job i of the pass to slice i. It streams the carrier's chips from P to P + L - 1, where

   L = 256 N + J * ``LANES``/4 - 1

and P is the largest count with P = d_0 modulo 256, P + L at most W, and P at least W minus the chips written since time valid. The dispatcher waits until such a P exists. It chooses the next pass up to 256 chips before the current one ends, with W at that moment, and launches it at least 128 cycles after its last job word, so that the slices have slewed their masks. A sample write never overtakes the oldest chip that a chosen or running pass, or a replay, has still to read: the write queue fills and ``smp_ready`` falls instead. This matters only when samples arrive far faster than the real rate. Job i of the pass skips i * ``LANES``/4 chips, so that every job starts on its own symbol boundary. Passes alternate between the carriers whenever both have work, and a carrier's searches run in queue order. Before the broadcast starts, the top steps the block-table entry of P forward to P, several steps a cycle.

Broadcast
~~~~~~~~~

A pass reads one chip a cycle. The read data passes the wrapper's register, the SECDED correction register and two broadcast stages in the top, and reaches every slice's input register six cycles after the read, the same for all four. A bubble in the reads appears as ``bc_valid`` low at the slices. The first chip carries ``bc_first`` and the code states of chip P with the pass id.

Slice
~~~~~

The slice takes its oldest queued job at the first ``bc_first`` with the job's pass id, counts off ``skip`` valid chips and then despreads 256 N chips. Lane k, for k below ``LANES``/2, serves antenna 0 and offset k, and lane k + ``LANES``/2 serves antenna 1 and offset k. For code chip t (t = 0 at the job's first chip, received chip n), lane (a, k) takes the sample of antenna a at half chip k modulo 2 of received chip n + k/2 rounded down. With the codes of chip n slewed by d (the job's delay), the despread value is

   y_I = x_I a_I + x_Q a_Q,  y_Q = x_Q a_I - x_I a_Q

Walsh chip w of symbol s is the sum of y over code chips 256 s + 4 w to 256 s + 4 w + 3, for I and Q, each 8-bit. The transform is the 64-point Hadamard transform of each lane's 64 Walsh chips,

   Y[k] = sum over n of (-1)^popcount(k AND n) X[n]

on I and Q alike, built as in "Comparison of Initial Cell Search Algorithms for W-CDMA Systems", section 5.1: the first stage pairs points n and n + 32, each later stage halves the distance, the upper output is the sum and the lower the difference. No result is rounded. Energy is E[k] = Y_I[k]^2 + Y_Q[k]^2, and the best of 64 is the largest E with the lowest k on ties.

A lane's profile entry is the sum of its best energies over the N symbols, and its Walsh index is that of the last symbol. After the last symbol the slice scans the job's entries. Offset k of antenna a is a peak when its energy exceeds the threshold, exceeds the energy at offset k - 1 (if any) and is at least the energy at offset k + 1 (if any), both of the same antenna. Peaks leave antenna 0 first, each antenna in increasing offset, the last word marked ``last``. A job without a peak sends one word with ``empty`` and ``last``.

Each slice finishes one hypothesis (one lane's symbol) every 256/``LANES`` cycles while its job's chips stream without bubbles. ``st_hyp`` pulses for every hypothesis. ``st_busy`` is high from a job's first transform start to its last transform end.

Peak merge
~~~~~~~~~~

A search owns one of two merge slots of its carrier from its start until its last job's last peak word. The merge takes peak words from the slices' queues in slice order and reports each peak as a PEAK word. A peak's delay in half chips is 2 d_j + offset. For each search the merge keeps the four strongest peaks, ordered by energy, then lower delay, then antenna 0 first.

When the search's last job ends, the merge takes its candidates strongest first. A candidate is dropped when a candidate already given a finger at this search end, of the same antenna, lies within one chip (at most two half chips), or when an active finger of the same user, carrier and antenna lies within one chip (eight eighth chips) of it. Otherwise it goes to the lowest free finger at position 4 x delay (eighth chips), with energy (candidate energy >> 12, saturated to 16 bits) and misses 0, and an ASSIGN word. With no free finger, it replaces the active finger of lowest energy (lowest index on ties) when its own finger energy is larger: a LOST word for the old finger, then the ASSIGN word. The search then counts as done.

Tracker
~~~~~~~

Once per 256-chip block of each carrier, the tracker visits every active finger of that carrier in index order, in groups of four, one group for each replay of the block. Block B is ready when W reaches 256 B + 262. The tracker keeps one waiting block for each carrier. When the next block of a carrier becomes ready before the waiting one has started, the waiting one is skipped and counted. From the start of a block's first replay to the end of its last, the dispatcher starts no pass on that carrier. A finger at position D has integer delay D_i = D >> 3 and fraction f = D modulo 8. It processes the 256 code chips from t_0, the smallest multiple of 4 with t_0 + D_i at least 256 B + 1, with its user's mask slewed by D_i as in a search. The early and late samples of code chip t lie at eighth-chip positions 8 (t + D_i) + f - 4 and + 4. A sample at position p is interpolated between half chips m = p >> 2 and m + 1 as x[m] (4 - r) + x[m + 1] r, with r = p modulo 4. The despread values of four consecutive code chips (a Walsh chip) are summed coherently, squared and added over the 64 Walsh chips into E (early) and L (late), 24 bits each.

The finger moves one eighth chip earlier when E - L exceeds (E + L) >> 3, and one later when L - E does, never below 0. When E + L is below TRK_LOCK the miss count rises, otherwise it clears, and a finger with three misses is released with a LOST word. The move rule applies on a miss too, and the position is held within 0 to 16,383. E + L saturates at 24 bits. Every visit that keeps the finger sends a POSITION word, and a release a LOST word, both with the position after the move.

Power sequence
~~~~~~~~~~~~~~

The power controller resets to the slices-off state: isolation on, slice clocks stopped, slice resets asserted and ``pm_sleep_ack`` high. Wake starts whenever the synchronised ``pm_sleep_req`` is low and ``pm_vdds_ok`` high, as levels. The slice clocks run for 16 cycles with reset held, isolation turns off, reset releases and ``pm_sleep_ack`` falls. Sleep starts when ``pm_sleep_req`` is high: the dispatcher starts no pass, the slices finish their jobs and the merge takes their peaks, then isolation turns on, the slice clocks stop and the slice resets assert, in that order, and ``pm_sleep_ack`` rises. A request that changes during a sequence is answered when the sequence ends. The tracker, the sample input and the registers run throughout.

Thresholds
~~~~~~~~~~

The threshold follows the false-alarm rule of "Comparison of Initial Cell Search Algorithms for W-CDMA Systems", section 4.3.2, P_FA = exp(-V_TH / V), where V is the mean noise energy of one hypothesis. With the transform summing 64 Walsh chips of four despread chips each, V = 1024 s^2 for a sample variance of s^2 on each of I and Q. For N symbols software writes N V ln(1 / P_FA):

.. list-table::
   :header-rows: 1

   * - P_FA
     - ln(1 / P_FA)
   * - 1e-2
     - 4.61
   * - 1e-3
     - 6.91
   * - 1e-4
     - 9.21
   * - 1e-5
     - 11.51
   * - 1e-6
     - 13.82
