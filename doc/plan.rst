Plan
====

Baotou-SRCH is the reverse-link searcher of a cdma2000 base-station modem. It buffers the received chips of two 1x carriers on two antennas, searches each user's delay window for paths, assigns the strongest paths to fingers and keeps the fingers on their paths. It is built in ASAP7 for a 1.125 GHz core clock (889 ps), with an always-on top, ``srch_top``, and four copies of a hardened searcher slice, ``srch_slice``, on a rail that the chip switches off at light traffic.

The plan is the specification of the block. What is seen at the ports and registers, with every field and report word, is given in the interface document, and what chip integration needs is given in the integration document. ``LANES`` is the slice's lane count. The RTL supports 8 and 16, and this build uses 8, set from the first synthesis (see Size).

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

At every mark (``smp_sync``) the chip count is set to 0 and the short-PN registers to their start states. The long-code register runs freely. Software writes the long-code state for the next mark into LC_NEXT_LO and then LC_NEXT_HI. The second write arms the load, the next mark loads it once and disarms it, and time becomes valid. A core reset disarms the load and clears time valid. Unarmed marks leave the long code running. Every load makes time valid anew, so W restarts at the mark that loads. Searching and tracking use only chips written since time became valid.

At every 256-chip block boundary of the chip count, the top writes the three register states (72 bits) and bits 14 to 11 of the count into an eight-entry block table, at entry (count / 256) modulo 8. An entry therefore covers the block that the ring buffer holds at the same position.

Code phase by mask
~~~~~~~~~~~~~~~~~~

A user's long code is the parity of the user's 42-bit mask ANDed with the long-code state. The short PN outputs are the parity of a 15-bit mask ANDed with the PN state, where mask 0x0001 gives the code itself. A despreader for a path delay of d chips must apply, at received chip n, the code of chip n - d. It does so with the broadcast states of chip n and masks slewed by d chips. One slew step moves a mask one chip later:

   m' = (m >> 1) XOR (m[0] ? S : 0)

with S = 0x20547378277 for the long code, 0x51D0 for I and 0x4E3C for Q. The inverse step, one chip earlier, is m' = ((m XOR (m[n-1] ? S : 0)) << 1) | m[n-1] over n bits. The slewer takes 32 steps a cycle with a precomputed matrix and single steps for the rest, so a delay of up to 2,047 chips is slewed within 96 cycles.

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

The link's 64 data registers stand in the north port band under their pins, and take their enable at D rather than through a clock gate. They load in every cycle in which ``smp_ready`` is high: a word is taken only with ``smp_valid``, and the registers are read only in the cycle after a word was taken, so a load in any other cycle is never seen. ``smp_valid`` then reaches the flags under its pin and not the 64 enables, on whose shared wire the hold repair had put the delay that the port registers' late clock at FF asks for (r15's global route: -36.27 ps at SS with the enable on ``smp_valid``, -0.12 ps without it). ``smp_ready`` is itself a register, high when neither write queue will be full after the cycle's acceptance and write, and it is gated at the port by the synchronised core reset, taken from a copy of the synchroniser's last flop that stands in the band. The write queues count their words from the registered accepted-word flag, not from ``smp_valid``, so ``smp_valid`` and ``smp_sync`` end in registers in the north band: the ready, the accepted-word and sync flags and the enables of the data registers, all under their pins. The ready's next value is one of two room flags that the queues compute in the stretch, for the next word with or without a word accepted in this cycle, chosen in the band by that cycle's acceptance; only the room flags cross the strip, once, from registers: the queue's count takes a ring write one cycle late, from a register, so that the count and the flags depend on registers alone (r16's detailed route: with the ring's pop counted in the same cycle, the flags carried the ring's logic across slices 1 and 0, -68.9 ps at SS). The count is then at most one above the queue's words for a cycle after a write, so ``smp_ready`` falls no later than the queue fills and may rise a cycle later than it empties. Since room for two implies room for one, the choice is room for one and (room for two or no word accepted), one kit gate (OA21) instantiated in the RTL and fixed beside the ready register: written as a multiplexer, synthesis folded ``smp_valid`` into the room logic, and after placement it crossed the strip twice on its way to the ready register (-106 ps at SS in r15's placement). The behaviour at the ports was unchanged cycle for cycle until that late count. Before this change (r14) ``smp_valid`` reached the queues' counts in the stretch through their adders, 370 um from its pin, and missed setup by 40.6 ps at SS.

The buffer has one port. Writes wait in a four-word queue for each carrier, and ``smp_ready`` falls when either queue is full. A queue counts a word from its acceptance on the link to its write. A write goes ahead whenever its buffer is idle. While a pass or a replay reads the buffer, writes wait until the queue holds three words or the word at the head of the queue has waited 4,096 cycles, and then one word takes one cycle, which the reader sees as a bubble. At the real sample rate the third word arrives 1,830 cycles after the first, later than the end of the longest pass (1,031 cycles), so alternating passes see no bubble, while a carrier that streams back to back writes one word in every 915 cycles at the cost of one bubble. W is the number of chips written into a buffer, counted from time valid.

Searches, jobs and passes
~~~~~~~~~~~~~~~~~~~~~~~~~

A search is queued by writing a user and carrier to SRCH_REQ. Each carrier has a four-entry queue. The dispatcher takes the head search of a carrier when CTRL bit 0 is set, the slices are on, the merge has a free slot for that carrier, the carrier's previous search has had all its passes chosen and no pass of that carrier is being prepared. When both carriers qualify, the carrier not taken last goes first. The dispatcher reads the user's entry once and latches the threshold that the entry selects, so later writes to the entry or to THR0 to THR3 apply from the next search. CTRL bit 0 gates only the start of new searches, and a search that has started runs to its end. The window is split into (jobs + 1) jobs. Job j covers the ``LANES``/2 half-chip offsets from delay d_j = start + j * ``LANES``/4 chips. Each job accumulates N = nsym + 1 symbols.

A pass takes the next J jobs of one search, at most four, and gives job i of the pass to slice i. It streams the carrier's chips from P to P + L - 1, where

   L = 256 N + J * ``LANES``/4 - 1

and P is the largest count with P = d_0 modulo 256, P + L at most W, and P at least W minus the chips written since time valid. The dispatcher waits until such a P exists. It chooses the next pass up to 256 chips before the current one ends, with W at that moment, and no sooner than 16 cycles after the current pass was launched, because the pass states for the slices stand in one register until every slice has taken them with the first chip. A carrier that has a tracker block pending is not chosen. The jobs of the chosen pass are sent one a cycle, and the launch waits until 128 cycles after the last job word, so that the slices have slewed their masks. A sample write never overtakes the oldest chip that a chosen or running pass, or a replay, has still to read. The write queue fills and ``smp_ready`` falls instead. The same holds for the chips of a tracker block (Tracker). This matters only when samples arrive far faster than the real rate. Job i of the pass skips i * ``LANES``/4 chips, so that every job starts on its own symbol boundary. Passes alternate between the carriers whenever both have work, and a carrier's searches run in queue order. Before the broadcast starts, the top steps the block-table entry of P forward to P, eight steps a cycle. A block never spans the short-PN hold, so plain steps are exact. The pass block, bits 12 to 8 of P, is taken from the same entry when the stepping starts and stays with the pass's job words.

Broadcast
~~~~~~~~~

A pass reads one chip a cycle. The read data passes the wrapper's register, the SECDED correction register and two broadcast stages in the top, and reaches every slice's input register six cycles after the read, the same for all four (see Budgets). A bubble in the reads appears as ``bc_valid`` low at the slices. The first chip carries ``bc_first``, and ``bc_state`` holds the code states of chip P with the pass id from before the launch until after every slice has taken them.

Slice
~~~~~

The slice queues two job words. It takes its oldest queued job at the first ``bc_first`` with the job's pass id, counts off ``skip`` valid chips and then despreads 256 N chips. While the job waits, the slice slews its masks to the job's delay. Lane k, for k below ``LANES``/2, serves antenna 0 and offset k, and lane k + ``LANES``/2 serves antenna 1 and offset k. For code chip t (t = 0 at the job's first chip, received chip n), lane (a, k) takes the sample of antenna a at half chip k modulo 2 of received chip n + k/2 rounded down. With the codes of chip n slewed by d (the job's delay), the despread value is

   y_I = x_I a_I + x_Q a_Q,  y_Q = x_Q a_I - x_I a_Q

Walsh chip w of symbol s is the sum of y over code chips 256 s + 4 w to 256 s + 4 w + 3, for I and Q, each 8-bit. A staging register collects four Walsh chips of each lane, and the slice then writes one word per lane into the Walsh bank of the symbol, one word a cycle. The word at address 16 * lane + q holds Walsh chips 4q to 4q + 3 of that lane, chip 4q + p in bits 16p + 15 to 16p with Q in the upper byte. The two banks alternate by symbol. The transform starts reading a symbol in the cycle after its last write and reads ``LANES``/4 points a cycle, so one lane takes 256/``LANES`` cycles. At 16 lanes the writes and reads leave no spare cycle.

The transform is the 64-point Hadamard transform of each lane's 64 Walsh chips,

   Y[k] = sum over n of (-1)^popcount(k AND n) X[n]

on I and Q alike, built as in "Comparison of Initial Cell Search Algorithms for W-CDMA Systems", section 5.1: the first stage pairs points n and n + 32, each later stage halves the distance, the upper output is the sum and the lower the difference. No result is rounded. Energy is E[k] = Y_I[k]^2 + Y_Q[k]^2, and the best of 64 is the largest E with the lowest k on ties.

A lane's profile entry is the sum of its best energies over the N symbols, and its Walsh index is that of the last symbol. Entry ``LANES`` * slot + lane holds {walsh[33:28], energy[27:0]}, where slot is the job's number since the slice's reset, modulo 4. The first symbol writes the entry and every later symbol adds to it. After the last symbol the slice scans the job's entries. Offset k of antenna a is a peak when its energy exceeds the threshold, exceeds the energy at offset k - 1 (if any) and is at least the energy at offset k + 1 (if any), both of the same antenna. Peaks leave antenna 0 first, each antenna in increasing offset, the last word marked ``last``. A job without a peak sends one word with ``empty`` and ``last``, which is zero apart from the tag and those two bits. The scan reads the profile only when a peak credit is free and the accumulation leaves the port idle, so peaks wait in the profile and the slice buffers one outgoing word. A job's credit returns once the job is past its last chip, while a later job holds the other queue entry and at most one earlier job is still finishing. Otherwise it returns when the job's last word has left, so the top has both credits back only once the slice is empty. The slice therefore holds at most four jobs: two queue entries with their masks, delays and skips, and the thresholds and tags of up to four jobs, oldest first, beside their profile regions. With the credit back after the last chip, the job word of the pass after next arrives in time for passes of one symbol (L = 263 cycles at 8 lanes).

Each slice finishes one hypothesis (one lane's symbol) every 256/``LANES`` cycles while its job's chips stream without bubbles. ``st_hyp`` pulses for every hypothesis. ``st_busy`` is high from a job's first transform read to its last.

Peak merge
~~~~~~~~~~

A search owns one of two merge slots of its carrier from its start until its candidates have been assigned. The merge takes peak words from the slices' queues one at a time, round robin from the slice after the one last taken, and reports each peak as a PEAK word. A peak's delay in half chips is 2 d_j + offset. For each search the merge keeps the four strongest peaks, ordered by energy, then lower delay, then antenna 0 first.

When the search's last job has sent its last word, the merge takes its candidates strongest first. Searches that end together are served lowest slot first. A candidate is dropped when a candidate already given a finger at this search end, of the same antenna, lies within one chip (at most two half chips), or when an active finger of the same user, carrier and antenna lies within one chip (at most eight eighth chips) of it. Each candidate gets its own scan of the finger table, so a finger assigned for an earlier candidate counts. Otherwise the candidate goes to the lowest free finger at position 4 x delay (eighth chips), with energy (bits 27 to 12 of the candidate energy) and misses 0, and an ASSIGN word. With no free finger, it replaces the active finger of lowest energy (lowest index on ties) when its own finger energy is larger: a LOST word for the old finger, then the ASSIGN word. A replacement raises no finger-lost interrupt. When the last candidate has been taken, the search counts as done.

Tracker
~~~~~~~

A finger's state is one entry of the finger table (interface document, Finger entry) and one bit of a 128-bit active register, which a core reset clears. The entry holds the user index, carrier, antenna, position in eighth chips (0 to 16,383), miss count and the energy given at assignment. Early and late energies are not kept from one visit to the next.

Once per 256-chip block of each carrier, the tracker visits every active finger of that carrier in index order, in groups of four (``TRACK_SETS``), one group for each replay of the block. For each finger of a group it reads the entry, fetches the user's mask from the user table and slews it into one of four despreader sets. It then replays the block's 262 chips from the ring buffer, with the code states of the block's table entry, which the tracker copies in the block's first group, and finally writes every entry of the group back and sends one report for each. Block B is ready when W reaches 256 B + 262. The tracker keeps one waiting block for each carrier. When the next block of a carrier becomes ready before the waiting one has started, the waiting one is skipped and counted. From the start of a block's first group until its last group's visits end, the carrier's block is pending, and the dispatcher neither chooses nor launches a pass on that carrier. Until the last group's replay has ended, the write of chip 256 B + 2,048 of that carrier waits, so that every group replays the block's own chips. At one sample word a cycle this can hold ``smp_ready`` low for over 20,000 cycles with 128 fingers on one carrier, and for as long as report back-pressure stalls the block's groups. When CTRL bit 1 falls during a block, the group in progress finishes and the rest of the block is dropped without a skip count.

A finger at position D has integer delay D_i = D >> 3 and fraction f = D modulo 8. It processes the 256 code chips from t_0, the smallest multiple of 4 with t_0 + D_i at least 256 B + 1, with its user's mask slewed by D_i as in a search. The early and late samples of code chip t lie at eighth-chip positions 8 (t + D_i) + f - 4 and + 4. A sample at position p is interpolated between half chips m = p >> 2 and m + 1 as x[m] (4 - r) + x[m + 1] r, with r = p modulo 4. The despread values of four consecutive code chips (a Walsh chip) are summed coherently, squared and added over the 64 Walsh chips into E (early) and L (late), 24 bits each.

The finger moves one eighth chip earlier when E - L exceeds (E + L) >> 3, and one later when L - E does, never below 0. When E + L is below TRK_LOCK the miss count rises, otherwise it clears, and a finger with three misses is released with a LOST word and a finger-lost interrupt. The count stays at 3, so a miss at a count of 3 releases the finger. The move rule applies on a miss too, and the position is held within 0 to 16,383. E + L saturates at 24 bits. Every visit that keeps the finger sends a POSITION word, and a release a LOST word, both with the position after the move. The entry is always written back, so a released finger reads misses = 3.

The finger table is shared by the tracker, the merge and AHB commands, and the tracker's sequencer serves them between groups: a pending AHB command first, then the merge's scan and assignment of one candidate, then the next group. When the merge and a group both wait, they take turns. An AHB finger command reaches the tracker as a one-cycle request and waits there for the group in progress to end. An AHB release (FINGER_CMD bit 2) clears the active bit and sends no report.

Report output
~~~~~~~~~~~~~

The merge and the tracker each hold one report word in an output register of their own. The report unit in the top stretch takes one word a cycle from them, round robin with the merge first after reset, so that the two alternate while both offer words. It holds two words, an output register and a holding register, and its ready towards the sources depends only on its own registers. Its output feeds the report link's output stage (``srch_report_out``), which stands in the south port band under the ``rpt_`` pins and holds two more words in an output register and a skid register. The stage's ready towards the report unit is the skid register's empty flag, so the report unit sees a registered ready, and ``rpt_ready`` drives only registers in the band. The skid register loads in every cycle in which it is empty, since it fills only in a cycle that loads it anyway and is read only while full, so ``rpt_ready`` reaches the output register and the two flags but not the skid register's 64 load enables (r15: -57.8 ps at SS after the tree with the enable on ``rpt_ready``). ``rpt_valid`` is the output register's valid gated by the synchronised core reset. The output stage adds one cycle to the report path, so a word offered by the merge or the tracker is on the pins two cycles later when the link is free, and up to four words stand between the sources and the pins.

Power sequence
~~~~~~~~~~~~~~

The power controller resets to the slices-off state: isolation on, slice clocks stopped, slice resets asserted and ``pm_sleep_ack`` high. ``pm_sleep_req`` and ``pm_vdds_ok`` pass a two-flop synchroniser on ``clk``, and the controller acts on them as levels. Wake starts whenever it sees ``pm_sleep_req`` low and ``pm_vdds_ok`` high. Sleep starts when it sees ``pm_sleep_req`` high while the slices are on. The dispatcher then starts no search and chooses no pass, a pass already chosen is still launched, the slices finish their jobs and the merge takes their peaks. The drain ends when every slice has returned both job credits, the merge has taken every peak word and no pass is being prepared.

Each slice has an isolation register of its own (``srch_iso``), which resets to 1 and takes the controller's isolation request one cycle later. Its inverse, ORed with ``test_mode``, opens that slice's clamps, so the clamps follow the request by one cycle. The tables count ``clk`` edges from the edge at which the synchroniser's first flop takes the new level (edge 0). In the sleep table, D is the edge at which the controller sees the drain complete, at least 3.

.. list-table:: Sleep
   :header-rows: 1

   * - Edge
     - State after the edge
     - Event
   * - 0, 1
     - ON
     - synchroniser takes ``pm_sleep_req`` high
   * - 2
     - DRAIN
     - dispatcher enable falls, so no search starts and no pass is chosen
   * - D
     - ISOLATE
     - isolation request rises, STATUS bit 1 (slices on) falls
   * - D + 1
     - STOP
     - every slice's isolation register takes the request, and the clamps close
   * - D + 2
     - HOLD
     - slice clock enables fall, and this is the slices' last clock edge
   * - D + 3
     - OFF
     - slice resets asserted, ``pm_sleep_ack`` rises

.. list-table:: Wake
   :header-rows: 1

   * - Edge
     - State after the edge
     - Event
   * - 0, 1
     - OFF
     - synchroniser takes the later of ``pm_sleep_req`` low and ``pm_vdds_ok`` high
   * - 2
     - WAKE
     - slice clock enables rise
   * - 3
     - WAKE
     - first slice clock edge, with the slice resets asserted
   * - 18
     - WAKE
     - isolation request falls
   * - 19
     - RELEASE
     - every slice's isolation register takes the request, and the clamps open
   * - 20
     - ON
     - slice resets released, STATUS bit 1 rises
   * - 21
     - ON
     - ``pm_sleep_ack`` falls, dispatcher enable rises

The slices therefore see 18 clock edges with their resets asserted (edges 3 to 20), and their clamps open one edge before the release. Every slice output but the scan outputs is a reset register, so nothing unknown passes a clamp, and the scan outputs stop at their port gates outside test mode. A search with passes left keeps its merge slot and goes on after wake. A request that changes during a sequence is answered when the sequence ends. A request seen high during wake takes effect at edge 21, where ``pm_sleep_ack`` falls, and with nothing to drain it rises again at edge 25. A request that falls during the drain lets the sleep sequence finish, and wake starts at the next edge if ``pm_vdds_ok`` is high. ``pm_vdds_ok`` is looked at only in the slices-off state. The tracker, the sample input and the registers run throughout.

Thresholds
~~~~~~~~~~

A profile entry of noise alone is the sum over N symbols of the largest of 64 Walsh energies, each exponential with mean V (the false-alarm rule of "Comparison of Initial Cell Search Algorithms for W-CDMA Systems", section 4.3.2, gives P_FA = exp(-V_TH / V) for one such energy). With the transform summing 64 Walsh chips of four despread chips each, V = 1024 s^2 for a sample variance of s^2 on each of I and Q. Software writes V times the factor below, where P_FA is the chance that one profile entry of noise alone exceeds the threshold. For N = 1 the factor is ln(64 / P_FA).

.. list-table:: Threshold over V
   :header-rows: 1

   * - N
     - P_FA = 1e-2
     - 1e-3
     - 1e-4
     - 1e-5
     - 1e-6
   * - 1
     - 8.76
     - 11.07
     - 13.37
     - 15.67
     - 17.97
   * - 2
     - 14.77
     - 17.42
     - 19.97
     - 22.47
     - 24.94
   * - 3
     - 20.46
     - 23.39
     - 26.15
     - 28.82
     - 31.42
   * - 4
     - 26.01
     - 29.18
     - 32.12
     - 34.93
     - 37.66

Size
----

The lane count was set from trial syntheses of the slice. At 16 lanes the slice came to 31,010 cells and at 8 lanes to 20,978, against the estimate of 25,000, so ``LANES`` is 8, the nearer of the two. The hypothesis interval is then 32 cycles. The tables below are from the first synthesis at 8 lanes, after the job port gained its input register. Each SRAM macro counts as one cell.

.. list-table:: Slice, first synthesis, 8 lanes
   :header-rows: 1

   * - Unit
     - Estimate (16 lanes)
     - Cells
     - Cell area (um^2)
   * - code generator and mask slewer
     - 1,500
     - 2,123
     - 284.9
   * - despreader
     - 3,000
     - 2,242
     - 275.6
   * - Walsh bank control, with both banks
     - 2,500
     - 2,939
     - 461.6
   * - transform
     - 10,000
     - 6,580
     - 918.7
   * - energy and best-of-64
     - 4,000
     - 4,042
     - 502.6
   * - profile and peak scan, with the profile
     - 2,500
     - 1,963
     - 272.8
   * - job control
     - 1,000
     - 829
     - 125.7
   * - port registers
     - 
     - 480
     - 80.0
   * - total
     - 24,500
     - 21,198
     - 2,921.9

The units' estimates add up to 24,500 of the 25,000 planned for the slice. The three memories add 3 x 688.0 um^2, so the slice's synthesized area is 4,985.8 um^2. Scan insertion swaps every flop for its larger scan twin, which brings the slice to 5,348 um^2 of cells and macros in the first floorplan.

The code generator is above its estimate mainly through the slewer's 32-step matrix (952 cells) and the code output, which forms the PN parities of both slews for the inserted zero (716 cells). The transform stays below its estimate at 8 lanes, but only its adders halve with the lanes, because each stage's delay line holds the same number of points at any lane count.

The top is far above its plan. The statement of work puts it at about 17,000 cells, and the first synthesis gives 41,604, including its four memories and the four slice instances. The planned size of the top is therefore corrected to about 41,600 cells, and the block to about 4 x 21,200 + 41,600 = 126,400 cells before placement, against the 117,000 of the statement of work. The top's sign-off limits give 34,000 cells (twice the old estimate) as its planned size, and the size check, which allows 1.5 times that, passes on the first synthesis with 41,635 cells, the slices' cells not counted.

.. list-table:: Top, first synthesis
   :header-rows: 1

   * - Unit
     - Estimate
     - Cells
     - Cell area (um^2)
     - Main reason for the difference
   * - AHB slave, registers, counters and crossing
     - 3,000
     - 5,936
     - 750.1
     - fifteen 32-bit counters with their incrementers, and the 64-bit staging registers of both tables
   * - sample input and ring buffers
     - 1,800
     - 3,992
     - 505.8
     - two four-word write queues of 57 bits, check-bit coding and correction, read tags
   * - code generators, block table and pass states
     - 1,200
     - 4,049
     - 531.6
     - the block table (8 x 76 flops) and the stepper that moves 72 state bits eight steps a cycle
   * - broadcast and slice links
     - 1,000
     - 1,045
     - 163.2
     - 
   * - dispatcher, with the user table
     - 2,000
     - 2,618
     - 353.6
     - one search context and one pass candidate for each carrier
   * - peak merge
     - 2,000
     - 6,808
     - 1,022.3
     - four-word peak queues for four slices (848 flops), four candidates for each of four slots (592 flops) with sorted insertion, and the finger-scan comparators
   * - tracker, with the finger table
     - 4,600
     - 16,200
     - 2,061.2
     - four despreader sets of 2,625 cells, each with its own code output, interpolators and squares, plus the slewer, the state stepper and the 128-bit active register
   * - report output
     - 600
     - 594
     - 82.8
     - 
   * - power controller, clamps, clock gates and synchronisers
     - 800
     - 348
     - 15.8
     - 
   * - top-level cells, with the slice instances
     - 
     - 14
     - 0.9
     - 
   * - total
     - 17,000
     - 41,604
     - 5,487.3
     - 

The cell areas leave out the four memories (2 x 3,387.0 and 2 x 361.2 um^2) and the kit cells that the RTL instantiates (the clamps and the slice clock gates). After scan insertion the top's cells take 6,191 um^2 in the first floorplan.

The tracker's number of despreader sets, four, follows from the ring buffer's share and not from the fingers' update rate. Each finger is updated once per 256-chip block of its carrier, which lasts 256 x 915 = 234,240 cycles at the real rate, and at most 128 fingers share that period. For one finger update a set needs the finger's and the user's entries (7 cycles), the mask slew (2 to 96 cycles, 31 on average in the workload run), the replay of the block's 262 chips (266 cycles to the last despread chip), the drain of its squares (about 10 cycles) and the visit (4 cycles). A group costs 279 cycles once, for the group start, the grant, the replay and the drain, and 11 cycles plus the slew for each of its fingers. One set would therefore update all 128 fingers in at most 128 x (279 + 11 + 96) = 49,408 cycles, 21% of a block, so the update period alone needs only one set. More sets save replays, and while the tracker works through a block of a carrier, that carrier's passes wait. With all 128 fingers on one carrier, the worst case:

.. list-table:: Tracker cost for one block, 128 fingers on one carrier
   :header-rows: 1

   * - Sets
     - Replays
     - Ring-buffer reads (cycles, share of a block)
     - Block pending, average slews
     - Block pending, longest slews
   * - 1
     - 128
     - 33,536 (14.3%)
     - 41,088 (17.5%)
     - 49,408 (21.1%)
   * - 2
     - 64
     - 16,768 (7.2%)
     - 23,232 (9.9%)
     - 31,552 (13.5%)
   * - 4
     - 32
     - 8,384 (3.6%)
     - 14,304 (6.1%)
     - 22,624 (9.7%)

The figures leave out the merge's finger-table scans between groups and the seek past inactive entries. Fewer sets would do for tracking alone, since one set keeps every finger on its one update per block with 79% of the block to spare. The four sets hold the tracker to under 10% of a carrier's time in the worst case, against 21% with one set and 13.5% with two, at a cost of about 7,900 cells for the three extra sets (2,625 cells each in the first synthesis).

Floorplan
---------

The outline is a strip running north to south, between the front end on the north edge and the finger demodulators on the south edge. From north to south it holds a port band, slice 0, a channel, slice 1, the top stretch, slice 2, a channel, slice 3 and a second port band. Slices 0 and 1 are placed as drawn (R0) and slices 2 and 3 mirrored about the x axis (MX), so that every slice's pins are on the edge facing the top stretch. The slices use M1 to M6. The top routes its long buses north and south on M7 over the slices and places their pipeline registers in the channels and port bands. M8 and M9 carry power only. The sizes below are derived in the floorplan scripts from the synthesized netlists, so they follow the design when it changes.

.. list-table:: Floorplan constants
   :header-rows: 1

   * - Symbol
     - Value
     - Meaning
   * - W
     - 90.72 um
     - strip width, chosen for an outline of about eight to one
   * - m_x, m_y
     - 0.54 um, 0.27 um
     - core margins, which keep the outer rails' vias
   * - b
     - 5.4 um
     - port band
   * - c
     - 9.18 um
     - channel between slices, at most 12 um
   * - r
     - 0.27 um
     - row height, to which heights are rounded up
   * - u_s, u_t
     - 53%, 40%
     - starting utilisation of the slice, and of the top's cells in the space its memories leave
   * - k
     - 1.08 um
     - keep-out around each memory

The slice is as wide as the top's core less the snap of its pins to the top's tracks, w_s = W - 2 m_x - 0.054 = 89.586 um. Its core height is

   h = ceil(A_s / (u_s (w_s - 2 m_x)) / r) r = 114.21 um

for A_s = 5,348 um^2 of cells and macros after scan insertion (first floorplan), so the slice is 89.59 by 114.75 um (h + 2 m_y). Its three memories (16.72 by 42 um, pins on one long edge) stand upright in a row along the north edge, away from the pins: bank 0 mirrored (MY) and bank 1 as drawn, their pin edges facing across a 9.99 um channel, and the profile mirrored and back to back with bank 1. The row uses 60.15 um of the width and 42 um of the depth, with the transform in front of the banks and the despreaders near the pins. The pins are on the south edge in four groups from west to east, as the top's units sit: clock, reset, scan and status (0 to 12 um), job (12 to 30 um), broadcast (30 to 64 um) and peaks (64 um to the corner).

The top stretch holds the top's memories with their keep-outs (A_m = 8,488 um^2) and its cells at u_t (A_c = 6,191 um^2 after scan insertion, first floorplan), counting the port bands and channels as part of its space:

   s = ceil(((A_c / u_t + A_m) / (W - 2 m_x) - 2 b - 2 c + 2 m_y) / r) r = 238.95 um

   H = 2 b + 4 (h + 2 m_y) + 2 c + s = 10.8 + 459.0 + 18.36 + 238.95 = 727.11 um

The strip is therefore 90.72 by 727.11 um, 8.01 to 1.

The router brings the wires that cross a slice down from M7 between the slice's edge and the top's nearest M6 strap (2.7 um pitch), and r15's route stopped at 43 markers where that gap was 0.15 um. So the south port band, the two channels and the stretch then grow by whole rows, fewest rows first, until every slice edge stands at least 0.45 um from the nearest strap on the top's side and no strap runs across an edge. In r18 that takes 8 rows in the south band, 5 in channel 2-3, 6 in the stretch and 4 in channel 0-1 (6.21 um in all), for an outline of 90.72 by 753.03 um (68,315 um^2, 8.30 to 1) with channels of 9.99 um (0-1) and 10.26 um (2-3).

.. list-table:: Rows from south to north, first floorplan
   :header-rows: 1

   * - Row
     - From (um)
     - To (um)
   * - port band
     - 0
     - 5.4
   * - slice 3 (MX)
     - 5.4
     - 120.15
   * - channel
     - 120.15
     - 129.33
   * - slice 2 (MX)
     - 129.33
     - 244.08
   * - top stretch
     - 244.08
     - 483.03
   * - slice 1 (R0)
     - 483.03
     - 597.78
   * - channel
     - 597.78
     - 606.96
   * - slice 0 (R0)
     - 606.96
     - 721.71
   * - port band
     - 721.71
     - 727.11

In the top stretch the two ring buffers (20.33 by 166.6 um) stand back to back in the middle, centred on the stretch, the western one as drawn and the eastern one mirrored (MY), so that their pins face the logic on each side. The western column (24.5 um wide) holds the AHB slave, the power controller, the user table and the dispatcher, next to the west-edge pins. The eastern column holds the tracker, the finger table, the peak merge and the report output. The user table stands against the west edge and the finger table against the east edge, both at the middle of the stretch with their pins towards their column. Samples enter on the north edge and reports leave on the south edge, and every other port is on the west edge beside the stretch.

Some of the top's cells are placed by the floorplan script and fixed, each on the free sites nearest its target: each slice's clock gate and isolation register beside that slice's clock pin, the sample link's data registers in the north port band under their pins, each slice output's clamp at its pin, and the report output stage's registers in the south port band under theirs. In the top's detailed placement every signal net whose pins lie in more than one of the strip's open regions (the port bands, the two channels and the top stretch) gets a buffer at each region that it passes, so that no wire crosses more than one slice without a buffer, and at the edge where a net meets a slice's pin, since design repair passes by nets with a slice's pin on them. Every net that then holds a strip buffer gets repeaters so that no wire runs more than 100 um inside one region, and a wire that leaves its region starts within 20 um of the region's edge: design repair judges a net by its driver's slew and its length, and passed by the dispatcher's job word, which ran 247 um along the stretch from a BUFx4 to the strip buffer at its far end with the driver's slew well within the limit (r18: 629 ps at the far pin at SS, routed). While the top's trunk, global and detailed routes run, M2 to M6 are obstructed beside each slice, from the die's edge to the slice's core (1.116 um at its west side, 1.098 um at its east) over the slice's height, and the obstructions are removed before each stage writes its database, so that a wire that crosses a slice takes M7. The slice's abstract leaves 0.54 um strips of its outline open at its west and east sides. Region adjustments of the global route did not keep wires out of those strips and the die's edge beside them, since the global route's cells (0.57 um) straddle the slice's edge: r30 took 130 nets across the slices on M2 to M6 there, and three strip buffers' inputs came out over the slew limit. Blockages over the slices' open strips alone, without the die's edge, were tried and withdrawn: the vertical wires that had used the strips crowded the 0.576 um between the die's west edge and the slices, and 219 markers were left after twelve passes (r19a). The strip along the edge away from the pins (0.247 um) gets no global-route capacity below M7.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Reaches
   * - ``clk``
     - ``clk``
     - 0.889 ns
     - the top, and each slice through its own clock gate in the top
   * - ``hclk``
     - ``hclk``
     - 2.0 ns
     - the AHB-Lite slave, asynchronous to ``clk``

.. list-table::
   :header-rows: 1

   * - Mode
     - Name
     - State
   * - functional
     - ``func``
     - ``test_mode`` and ``scan_en`` low, isolation off
   * - slices off
     - ``sleep``
     - isolation on, slice clock enables low, slices unpowered
   * - scan shift
     - ``shift``
     - ``test_mode`` and ``scan_en`` high, both rails on, both clocks at 100 MHz from the tester

The slice level has the modes ``func`` and ``shift``. Setup uncertainty is 25 ps on ``clk`` and 50 ps on ``hclk`` and on both shift clocks, and hold uncertainty is 8 ps. Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip variation, and the SRAMs' typical-only views take 10%.

Each slice clock passes one kit clock gate (``ICGx4``) in the top, enabled by the power controller. Synthesis adds clock gates for register groups of at least four flops at both levels. Every clock gate takes ``scan_en`` on its test-enable pin, so that all chains get clocks in shift whatever the top's own chains hold.

The core clock enters on the west edge at the middle of the top stretch, 377 um from either end of the strip, where the floorplan pins it. Its sinks are the top's registers and clock gates, the four SRAMs, and the four slice clock gates. Each slice clock gate stands beside its slice's clock pin (in the channel for slices 0 and 3, at the stretch's edge for slices 1 and 2), so that the gated clock enters the slice at once, with a fast edge, and the slice's own tree follows it. The slice's tree is the kit's builder's, in clusters of up to 30 clock pins within 45 um on BUFx16f, rooted on a BUFx16f. Its timing view gives the tree's insertion as 179 to 224 ps at SS from the clock pin, at 20 ps of slew at the pin, so a slice's registers stand on average 201 ps after its clock pin, and the top's clock must reach each slice's clock pin about 201 ps before the top's own registers. The slice's clock pin loads 11.7 fF.

The top's clock is a designed trunk with the kit's tree builder under its taps (``flow/srch_top_cts.tcl`` and ``flow/clock_trunk.tcl``). A root buffer stands in the western column beside the pin, between the user table and the western ring buffer, and feeds two spines that run north and south along that column. The slices' spine has a node at each end of the stretch and one in each channel, and each slice gate hangs on the node of its own region. The top's spine starts behind a head buffer beside the root and has a node at each end of the stretch, in each channel and in each port band. Every node is a BUFx16f, one slice's height (about 125 um) from the last, since an unbuffered wire on the strip grows its delay with the square of its length. The top's clock pins are grouped by region into taps: the two port bands, the two channels, and the stretch in quadrants about its middle, so that each SRAM joins the quadrant of its column. In each quadrant the top's own clock gates take a tap of their own, since their registers come one gate and one more tree after the free ones. A tap is a BUFx12f at the centre of its pins, fed from the top spine's node of its region, from the head in the stretch, or, for a channel, from the slices' node of that channel, so that the channel's registers share the spine with the slice whose pins face them. The builder then builds only under the taps, under ``hclk`` and under the top's own clock gates, since it leaves every net that is not listed unbuffered, and it clusters up to 30 clock pins within 60 um. No leaf crosses a slice, and the stage fails to count as clean any clock net below the spines that spans two regions.

Every driver below the taps is then shrunk while its clock pins stay under 50 ps of slew at SS, and any driver whose pins exceed 60 ps there grows a size, so that the tree's buffers follow the slew limit (60 ps at TT) rather than the builder's choice. Each tap and slice gate is then padded with delay stages (BUFx4, 25 to 30 ps each at SS) between its spine node and itself. The common arrival is the latest unpadded slice gate's clock pin plus 201 ps, and moves later only for a tap that comes later with no stage in front of it. The slice gates are padded to the latest of them, and each tap until its registers' mean meets the common arrival, or its latest register the common arrival plus 30 ps where its branches spread wider. Any leaf whose registers still arrive more than 12 ps early takes one stage of its own driver's size in front of them. The SRAMs are taken off the clock before the builder runs and each is hung, through a buffer of its own, beside the nearest leaf buffer that drives free registers, once the leaves are padded. The groups of ``hclk``'s port registers are held to 12 ps of their clock's mean (``flow/port_clocks.tcl``), since the port budgets count from it and sign-off holds those registers within 5% of the period, while ``clk``'s port registers stand on the balanced taps of the bands and the western column. Clock nets that cross a slice are routed at twice the spacing.

The tree stage pads on the placement's wire estimate, which reads the spines at M5's resistance, while they cross the slices on M7. A stage of its own (``flow/srch_top_trunk.tcl``) therefore routes the design globally and pads the taps and gates again on the global route's wires, a stage at a time, with every other cell held in place. It stands apart from the global route stage, since the resizer refuses to repair in a session in which cells were added under the global route's estimate.

.. list-table:: The trunk at SS and FF, routed and extracted (r25, at each cell's output)
   :header-rows: 1

   * - Segment
     - Cell
     - Length
     - SS
     - FF
   * - ``clk`` pin to the root, over the user table
     - BUFx24 (grown from BUFx16f)
     - 21 um
     - 52 ps
     - 28 ps
   * - root to the head, beside it
     - BUFx24
     - 0
     - 94 ps
     - 51 ps
   * - root to the slices' nodes at the stretch's ends
     - BUFx24
     - 124 um
     - 126 to 128 ps
     - 84 to 85 ps
   * - those nodes to the slices' nodes in the channels, across slices 1 and 2 on M7
     - BUFx16f
     - 125 um
     - 197 to 199 ps
     - 140 to 141 ps
   * - a node to its slice gate (ICGx4), at its output; slices 1 and 2 take two stages first
     - ICGx4
     - 10 um
     - 225 to 231 ps
     - 140 to 159 ps
   * - head to the top's nodes at the stretch's ends
     - BUFx24
     - 124 um
     - 192 to 224 ps
     - 125 to 154 ps
   * - those to the top's nodes in the channels
     - BUFx24
     - 125 um
     - 250 to 288 ps
     - 168 to 201 ps
   * - those to the top's nodes in the port bands
     - BUFx16f
     - 124 to 125 um
     - 291 to 329 ps
     - 197 to 231 ps
   * - twelve taps, after their delay stages (0 to 8 each)
     - BUFx12f
     - at the centre of their pins
     - 252 to 414 ps
     - 157 to 266 ps

After routing, the ECO stage (``flow/eco.tcl``) trims what the estimate left. It first moves each slice and each leaf of ``clk``'s port registers toward the mean, keeping a swap only if the worst setup slack at SS stays at or above the lesser of its value before the step and 11 ps (r31), and then works on the window's ends as flat timing reads them: the leaf net that holds the latest late arrival steps its private cells (its driver, and the buffers above it that drive nothing else) one flavour faster, and the leaf net that holds the earliest early arrival one flavour slower, until the window is 85 ps or no trial helps. A trial stays only if setup and hold keep their slack. One flavour step moves a leaf by 7 to 11 ps at SS (r26). No wire changes, since the kit's flavours share outline and pins.

On r25's routed top, before the window step, the top's registers stood at 415 to 488 ps at SS and 245 to 308 ps at FF, and flat timing read every register of ``clk``, slices included, at 404.3 to 499.4 ps, 95.1 ps of skew, against 193.0 ps in release 1.2. The window's late end was the top's own dispatcher leaves, and its early end the merge unit's queue leaves, with the slices' registers inside it at 426 to 486 ps. The step moved ten late leaves and fourteen early ones, and flat timing then read 406.6 to 492.0 ps, 85.4 ps (r26, and release 1.3's build r27, which repeats its stages). The latest register comes at 492 to 499 ps, not the 450 ps that a slice's clock pin 245 um from the root first suggested. The slices set it, since the top's registers are padded to the slices' common arrival. The far slices' gates put out their clock at 229 to 231 ps, since each 125 um of the slices' spine costs about 40 ps of BUFx16f or BUFx24 and 25 to 35 ps of routed wire and the gate adds 30 to 40 ps, and the slice's own tree adds up to 246 ps after its pin (its view, at 20 ps of slew), more in flat timing. Reaching 450 ps would need the slices' pins by about 204 ps, or a shorter tree inside the slice. Since r31 the spines cross the slices on M7 (the routing obstructions beside the slices in Floorplan): the trunk stage read the slice gates at 229.8 to 244.0 ps on its global route and set the common arrival at 442.9 ps, and flat timing read 400.8 to 473.5 ps, 72.7 ps of skew.

The skew limit is the project's, 10% of the period (88.9 ps) over every register of ``clk`` at SS without the timing derates, slices included, measured by flat timing across the hierarchy. The slice's own tree takes 45 ps of it (179 to 224 ps), which leaves the top's registers a window of 44 ps around the common arrival if the slices are centred in it. The latest arrival at any register is the project's target of release 1.3, at most 450 ps at SS by the same measure.

ASAP7's scan flops have no asynchronous reset, so all logic resets synchronously. The core reset ``rst_n`` is asserted asynchronously and leaves a synchroniser on ``clk``, whose two flops, with two copies taken after its second flop, are the only reset flops and stay out of the chains. The copies take the second flop's output and are cleared by ``rst_n`` itself, so they fall with the core reset at once and rise one edge after it, at the edge at which the links' own registers first load, so ``smp_ready`` still rises at the third edge after ``rst_n``; the first flop feeds the second alone, as a synchroniser's first stage must (with the copies on the first flop, sign-off's crossings check failed on r16's database). One copy stands in each port band and gates ``smp_ready`` or ``rpt_valid``, since one register in the stretch cannot reach both ends within the output budget (r15's placement: ``rpt_valid`` -29.5 ps at SS). They are kit flops instantiated in the RTL, since synthesis merges identical registers. The AHB reset ``hresetn`` is released synchronously to ``hclk`` by the fabric, so it is the ``hclk`` domain's synchronous reset and is timed like any AHB input. Each slice has its own synchronous reset from the power controller. Synthesis keeps every synchronous reset as a kit gate at its flop's D, after any hold multiplexer, rather than letting ABC fold it into the next-state logic: folded, the tracker's cursor bit 6 took a form that is 0 in silicon but stays unknown in a four-state simulation while the bit is unknown, so the register never became known after reset and the power-cycle simulation failed on r16's and r17's netlists. The slice takes a NOR2 of the reset's active level and the inverted next value (an OR2 of the two for a register that resets to 1), the active level coming from one inverter of the active-low reset in each module. The top takes an AND2 of the next value and the reset's inactive level (an OR2 with the active level for a register that resets to 1), each module taking the reset through one kit buffer or inverter of its own: in the top the NOR2 form let ABC share the inverted sample data between the queue's reset gates in the stretch and the encoder in the north band, so that the data crossed slices 0 and 1 three times (-47.3 ps at detailed placement), where the AND2 form needs no inverted data (+2.6 ps on the top's own paths there). The slice keeps the NOR2 form, with which it is signed off. Either way each module's reset has a driver of its own, which placement's repair buffers near the module's registers; with the gates on the slice port's own net, repair chained 14 buffers across the slice (-69 ps at SS). Synthesis lists the flops with a synchronous reset, and the power-cycle simulation holds each of them to a known value on the first edge after its reset. The clock domains meet only at the AHB handshake, whose request, acknowledge, core-ready, core-reset and interrupt signals pass two-flop synchronisers while address and data are held for the whole handshake.

Scan chains stay within one domain. The top has two chains on ``clk`` and one on ``hclk``, and each slice has two. Every flop but the reset synchroniser's becomes its scan twin after synthesis, and the chains are stitched by location after placement. Where a chain passes from one clock branch to another, a lockup latch on the earlier branch holds the data for half a cycle against the skew between them. A hop longer than 50 um (one that crosses a slice) joins its two flops directly instead: behind a latch the hop would have half a cycle against that skew (r17: -48.7 ps from the merge unit across slice 1 to slice 0's link, the merge branch 183 ps late), while directly it has a whole cycle, and its wire and the hold repair after the tree cover the skew. ``test_mode`` holds the isolation clamps open, because ``iso_en`` itself shifts.

Budgets
-------

Logic depth
~~~~~~~~~~~

At SS an 889 ps cycle holds about 12 to 16 gate levels between flops. An SRAM's clock-to-output is 218 ps, and 240 ps with the 10% derate for a typical-only view, so a read lands in a register with at most a SECDED decode after it. The transform runs one butterfly stage per cycle, and each square takes two cycles, in carry-save form and then summed. Synthesis maps to LVT and SLVT cells only, because when RVT was offered as well, ABC chose it for most cells. SLVT must stay at most 35% of the cells at each level. The first synthesis has 19.1% SLVT in the slice and 17.6% in the top.

Ports
~~~~~

Every functional slice port is registered inside the slice, and the top registers every functional signal that it sends to or takes from a slice. A slice port therefore has 533 ps (60% of the cycle) outside the slice for the top's register, its buffers and the channel wire, and the slice keeps the rest for the wire to its own register. In shift the slice's ports have 6 ns of the 10 ns period outside. The job word and the pass states come from single registers in the dispatcher and the timebase, which hold them across many cycles, but they are timed as ordinary single-cycle paths to all four slices. The top's ports have the budgets of the statement of work, listed in the integration document.

Broadcast latency
~~~~~~~~~~~~~~~~~

Each slice's code phase assumes that the chip it despreads arrived a fixed number of cycles after its read, so the broadcast has one register chain, equal for all four slices.

.. list-table::
   :header-rows: 1

   * - Clock edge after the read request
     - Register
     - Place
   * - 1
     - SRAM address, with the read data driven after the edge
     - ring buffer macro
   * - 2
     - wrapper read-data register
     - beside the ring buffer
   * - 3
     - SECDED correction register
     - top stretch
   * - 4
     - first broadcast stage, shared by all slices
     - top stretch
   * - 5
     - second broadcast stage, one for each slice
     - beside the slice's pin edge, in the stretch or a channel
   * - 6
     - slice input register
     - slice

The second stage exists because the wire to slices 0 and 3 crosses slices 1 and 2 on M7, where no buffer can stand.

Pass timing
~~~~~~~~~~~

A job keeps its slice busy for 256 N cycles, 32 cycles for each of its ``LANES`` N hypotheses. A pass streams L = 256 N + J ``LANES``/4 - 1 chips, so lane fill and the skips of later jobs add J ``LANES``/4 - 1 cycles (7 at J = 4). The 128 cycles that a launch waits after the last job word, the stepping of the pass states (at most 39 cycles for 255 steps) and the sending of four job words are hidden when the next pass is chosen 256 chips before the current one ends. They show at the first pass of a burst and after any gap. A carrier whose tracker block is pending gets no pass, and a search waits for a merge slot of its carrier, which frees only when an earlier search's candidates have been assigned. While the tracker works through a block, each candidate's finger-table scan waits for the group in progress. Write bubbles cost one cycle in every 915 when one carrier streams alone at the real rate.

The sustained workload (``+test=workload``) queues twelve searches over both carriers with 128 active fingers and one tracker block ready on each carrier, and holds the samples while the searches run. It gives 32.00 job-busy cycles per hypothesis (FIGURE ``hypothesis_cycles``, held to 256/``LANES``) and 45.12 to 46.05 elapsed cycles per hypothesis per slice (FIGURE ``sustained_hypothesis_cycles``, recorded) as the case's mix of symbol counts changes. Of a 46.05 run, the 25,053 cycles of the counter window and 544 hypotheses per slice divide as follows, by the state of the ring buffer and the dispatcher in each cycle.

.. list-table:: Workload run, 8 lanes
   :header-rows: 1

   * - Where the cycles go
     - Cycles
     - Per hypothesis per slice
   * - job-busy, broadcast of the jobs' own chips
     - 17,408
     - 32.00
   * - lane fill and skips, 7 chips for each of 34 passes
     - 238
     - 0.44
   * - a pass ready but its carrier's tracker block pending, the other carrier without work
     - 3,337
     - 6.13
   * - a search waiting for a merge slot while the finger table serves the tracker
     - 2,024
     - 3.72
   * - the 128-cycle wait after the last job word and the pass preparation, not hidden behind a running pass
     - 914
     - 1.68
   * - after the last chip (last transforms, peak scans, assignments and the bench's counter reads)
     - 1,126
     - 2.07
   * - other
     - 6
     - 0.01
   * - total
     - 25,053
     - 46.05

The workload runs its searches during the tracker's visit of 128 fingers, which is the worst case. At the real rate a tracker block arrives every 234,240 cycles and its groups take a small share of that time, so the tracker's two rows shrink in proportion.

Ring-buffer ports
~~~~~~~~~~~~~~~~~

At the real sample rate each buffer takes one write in every 915 cycles, two writes for the pair. A 256-chip block lasts 234,240 cycles. The table gives the worst case for one buffer, with all 128 fingers on its carrier. The group time is the workload run's, about 575 cycles, which includes the replay, four mask slews and the merge scans between groups.

.. list-table:: One buffer, one block at the real rate, 128 fingers on its carrier
   :header-rows: 1

   * - Use
     - Cycles
     - Share
   * - sample writes
     - 256
     - 0.11%
   * - tracker replays, 32 groups of 262 chips
     - 8,384
     - 3.6%
   * - tracker block pending, replays included, 32 groups of about 575 cycles
     - 18,400
     - 7.9%
   * - left for the broadcast
     - 215,600
     - 92.0%

With the fingers spread over both carriers each buffer's tracker share halves. A block is always served well before the next one is ready, so no block is skipped at the real rate.

Slice memories
~~~~~~~~~~~~~~

At 8 lanes a Walsh bank takes 8 writes in every 16 cycles and the transform reads a word every 2 cycles from the other bank. At 16 lanes both are one a cycle. The profile takes one read and one write for each hypothesis after a job's first symbol (two accesses in 32 cycles), and the peak scan fills the free cycles.

Power
-----

The UPF (written by the project) has the domains ``PD_TOP`` on VDD and ``PD_SLICE`` on VDDS, one element for each slice instance. Both rails have the same voltage, so there are no level shifters. Every slice output passes a clamp to 0 in the top, built from a kit AND gate behind the wrapper ``srch_clamp`` (59 for each slice). Each slice's clamps are enabled by that slice's own isolation register, an always-on register beside the slice's clock pin and clamps, and ``test_mode`` holds them open, because the isolation registers shift in scan. Valid signals clamp to their idle value, so the top never takes a word from a slice that is off. Every slice output but the scan outputs is a reset register, so nothing unknown passes a clamp after wake, and the scan outputs stop at their port gates outside test mode. The sequence is given under Function, Power sequence.

Every scan output passes one more kit AND gate at its port (``u_scan_gate``, a ``srch_clamp`` of 11 bits), opened by ``test_mode``, so ``scan_out`` is 0 outside test mode and nothing unknown from a chain leaves the block in the functional or sleep mode. The top's own chains (0 to 2) are tied low before that gate in the RTL and end at its input once they are stitched, and the slices' chains pass their clamps and then the gate.

Peak load is all slices searching with every lane busy, while the tracker runs 128 fingers and samples stream in. For IR analysis the SRAMs are taken at the statement of work's figures, which are estimates.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power at peak
     - Instances
     - Rail
     - Total
   * - ``fakeram_256x64``
     - 2.0 mW
     - 3 in each slice
     - VDDS
     - 24.0 mW
   * - ``fakeram7_2048x39``
     - 4.0 mW
     - 2
     - VDD
     - 8.0 mW
   * - ``fakeram7_128x64``
     - 1.2 mW
     - 2
     - VDD
     - 2.4 mW

The static drop limit of 3% at 1.25 times peak power is 2.4% at peak. Since the drops of the two levels add, it is shared as 0.5% inside the slice and 1.9% in the top. The top's 1.9% binds both rails there: VDDS from the bumps to the slice's pins and VDD from the bumps to the top's cells. The slice's grid has M5 and M6 straps at 2.7 um pitch, twice the kit's density, to keep its own drop within 0.5%. The top's grid has rails on M1 and M2 and straps on M5 and M6 where it has cells, and M7 (8.1 um pitch), M8 and M9 (8.4 um pitch) carry VDD, VDDS and VSS over the whole strip, so VDD reaches the channels and port bands and VDDS crosses the stretch beside it. M7 also carries every top wire that crosses a slice, but its straps take the slices' current from M8 down to the slices' M6 straps, and at 16.2 um they held the top's drop at peak over 1.9% on VDDS and VSS. Power and static IR are taken over the peak-load window of the ``workload`` run (Verification) at both levels, and the top takes each slice at the slice's own figure from that window.

Bumps stand on a 50 um array centred on the strip. Each bump is modelled by the M9 straps of its net that cross its 20 um pad. The array has floor((W - 20) / 50) + 1 = 2 columns and floor((H - 20) / 50) + 1 = 15 rows, at x = 20.36 and 70.36 um and y = 13.555 + 50 j um. A row over a slice carries VDDS and VSS, and a row over the stretch VDD and VSS, in a checkerboard, so the first floorplan has 10 VDDS, 5 VDD and 15 VSS bumps. The few VDD bumps over the stretch are the weak point of the grid, since VDDS shares M8 and M9 with VDD there. The bump sites are tabled in the integration document.

Verification
------------

A reference model computes every report word, register value and counter that a case checks, from the case's samples and register program, and the top-level testbench replays the case and checks the block's reports and reads against it. The cases are generated by the model into the repository. Their samples are rectangular chips centred on each path's delay, with noise, and their thresholds are N V ln(1 / P) from the measured sample variance, with P = 1e-6 unless a case sets another value (a bench setting, not the false-alarm rate of the table in Thresholds).

The testbench changes inputs 0.1 ns after a ``clk`` edge and 0.2 ns after an ``hclk`` edge, and ``hclk`` first rises at 1.3 ns. Both resets are low at time 0. ``hresetn`` is released on the eighth ``hclk`` edge and ``rst_n`` a quarter period after the 24th ``clk`` edge. Commands 08 and 09 at the head of a program set the power-manager pins from time 0, before either reset is released. The rest of the program starts 32 cycles after ``rst_n`` rises.

Besides the cases' own checks, the bench holds every run to the link rules: ``rpt_data`` stable while ``rpt_valid`` waits for ``rpt_ready``, ``smp_ready`` and ``rpt_valid`` low while ``rst_n`` is low, AHB-Lite responses (a two-cycle ERROR), ``irq`` against IRQ_ENABLE, no unknown output after reset, and a watchdog.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - searches of one to three symbols on both carriers during a tracker block of 128 fingers, past the first ring wrap, exact per-slice counters, and the throughput figures, then a peak-load window of 4,096 cycles (every slice searching with every lane busy, the tracker on a block of 128 fingers, samples at the real rate) whose ``peak_start_ns`` and ``peak_end_ns`` give the power window
   * - ``reset_core``
     - a core reset alone in mid-traffic, an access cut by it, a write in the first cycle after it, searching from the next armed mark, a load disarmed by a core reset, a half-written long-code state, an unarmed mark, and reads of ID with ``rst_n`` falling at every ``clk`` cycle of the transfer
   * - ``reset_ahb``
     - an AHB reset alone while samples stream and a search runs, a transfer in its first cycle, refused sizes, unused addresses and register read-back, FINGER_CMD writes with ``hresetn`` first low at each ``hclk`` edge of the transfer over stepped phases, and a FINGER_CMD read command waiting for a tracker group across ``hresetn``, followed by a read of ID or a write of THR3 in the first cycle after it
   * - ``sleep``
     - sleep during a pass, wake, the first power-up with ``pm_vdds_ok`` late, requests that fall with it, and a core reset while the slices are off
   * - ``one_carrier``
     - searches of up to four symbols on one carrier while samples stream, write bubbles, the long write wait and a full search queue
   * - ``backpressure``
     - report back-pressure during a four-slice peak burst, write bubbles, and the pass block of every PEAK word of a one-symbol search whose job words wait behind back-pressure while samples rewrite the block's table entry
   * - ``secded``
     - single and double errors on both carriers, and one-symbol passes back to back: slice 0's PEAK words exactly L cycles apart over 15 passes, and a 64-job search 15 L longer than a one-pass search
   * - ``pn_wrap``
     - a search whose first code chip has delayed count 32,512 at d = 300, and tracked fingers replaying a block that starts at short-PN count 0
   * - ``job_boundary``
     - a path between two jobs, the second antenna beside a finger, a stronger candidate in a later batch, replacement of the weakest finger, paths at both ends of a 64-job window, and a candidate within one chip of one given a finger at the same search end, dropped although FINGER_CMD releases that finger before the candidate's turn
   * - ``tracker``
     - a finger on a path sending Walsh indices other than 0 over seven blocks, the move rule, a release after three misses, and 24 and 12 fingers with samples at one word a cycle past chip 2,048, the second with report back-pressure, each POSITION word as the model gives it from the block's own chips and code states
   * - ``finger_turns``
     - the finger table's order of service: with AHB commands pending at the end of each candidate's scan, a block that became ready during the merge's assignments goes before the next candidate, so that each carrier's block visits exactly the fingers assigned by then

A case is three files in ``tests/cases/NAME/``, read with ``$readmemh``. ``samples.hex`` holds one sample word a line (bit 64 ``smp_sync``, bits 63 to 0 ``smp_data``). ``program.hex`` holds one command a line, 96 bits as an 8-bit opcode and fields a (24 bits), b and c (32 bits each).

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
   * - 01
     - AHB write of c to address a
   * - 02
     - AHB read of address a, checked against c under mask b
   * - 03
     - send the next a sample words with b idle cycles between them
   * - 04
     - wait c ``clk`` cycles
   * - 05
     - wait until a reports have arrived, failing after c cycles
   * - 06
     - hold ``rst_n`` low for c ``clk`` cycles
   * - 07
     - hold ``hresetn`` low for c ``hclk`` cycles
   * - 08, 09
     - set ``pm_sleep_req`` or ``pm_vdds_ok`` to c
   * - 0A
     - wait until ``pm_sleep_ack`` equals c, failing after b cycles
   * - 0B
     - report back-pressure: a = 0 always ready, 1 ready one cycle in c + 1, 2 never ready
   * - 0C
     - stream the next a sample words in the background with b idle cycles between them
   * - 0D
     - poll address a until the data under mask b equals c
   * - 0E
     - print the throughput figures, with a lanes
   * - 0F
     - AHB access to address a expecting ERROR, a write if c bit 0 is set, ``hsize`` from c bits 6 to 4
   * - 10
     - core reset as 06, then an AHB write of b to address a in the first cycle that the core can take it
   * - 11
     - AHB read of address a, with ``rst_n`` falling b ``hclk`` cycles into it for c ``clk`` cycles; the read must get ERROR
   * - 20
     - AHB access to address a (a write of b if c bit 0 is set) with ``hresetn`` low from ``hclk`` edge c[15:8] of the transfer for c[23:16] cycles; the access must not have completed before, and the next command's access goes in the first cycle after ``hresetn`` rises
   * - 21
     - b rounds of FINGER_CMD writes of finger a, with ``hresetn`` first low at each ``hclk`` edge from 1 (the end of the first data-phase cycle) to c[7:0] for c[15:8] cycles, each write in a slot of c[31:16] ``hclk`` cycles so that its phase against ``clk`` steps; ACTIVE must show the finger for edge 2 or later and not for edge 1, and a release must clear it
   * - 22
     - b[31:16] sweeps of reads of address a with ``rst_n`` low for b[15:0] ``clk`` cycles from 0, 1, 2 and more cycles after the address phase, until a read ends before the fall; each read ends with ERROR, or OKAY and c
   * - 30, 31
     - start or stop timer a
   * - 32
     - timer a[7:0] (less timer a[15:8] if a[16] is set) must lie within b to c cycles
   * - 33
     - time the first PEAK word of each pass from source a, delays counted from b, with c[31:16] half chips a pass and c[15:0] a job
   * - 34
     - the timed first PEAK words of passes a to b must follow exactly c cycles apart
   * - 40
     - open the peak window once a tracker POSITION reports have arrived (failing after c cycles), with every slice busy and the samples streaming, and print ``peak_start_ns``
   * - 41
     - close the peak window after c cycles, print ``peak_end_ns``, and check that every slice kept all a lanes busy, that the tracker reported throughout with block b still running, and that every sample word was accepted at the stream's rate
   * - 42
     - wait until every expectation of an exact count is met, failing after c cycles
   * - FF
     - end: check the report expectations and print BENCH PASS

``expect.hex`` holds one report expectation a line: a kind, a mask and a value that a report matches under the mask, a count and, for a range, a field and its bounds. Kind 01 wants exactly that many matching reports, 02 allows any number, 03 wants at least that many with the field of the last one within its bounds, and 04 at least that many. Every report must match an expectation.

The four-state power-cycle simulation of the netlist, the four-state reset check and the scan shift simulation through every chain are make targets of their own (``power-cycle``, ``xcheck``, ``scan-sim``), all in Icarus with the kit's cell models. The power-cycle bench stops the slice clocks, holds their resets, and sets every slice flop, latch, clock gate and memory word unknown in every cycle while ``pm_sleep_ack`` is high. It runs three cases of the bench on the netlists: ``sleep`` (six off periods, sleep during a search that goes on after wake), ``power_cycle`` (first power-up with ``pm_vdds_ok`` late, sleep between passes with chips arriving while the slices are off, a core reset with VDDS down, three off periods each followed by a search) and ``power_load`` (sleep while all four slices search, samples stream and the tracker runs 128 fingers, with a search queued while off). Each requires that every clamp output of a slice that is off reads 0 in every cycle, that every top register that has become known stays known, that every output stays known, and that every search after a wake gives the reference model's peaks. ``POWER_FAULT=BIT`` holds one clamp of slice 0 open and makes the run fail. ``own-checks`` measures the SLVT share, the slice's clock tree (skew at most 10% of the period, insertion at most half of it, both from the tree's own arrivals without the timing derates) and the bump assignment. ``flat-timing`` times the top with the four slice copies' netlists and parasitics in one session, and judges the clock skew there across the whole hierarchy, since at the top alone each slice's clock pin stands early by the slice's own insertion. The top's registers are balanced against the slices' trees, so its insertion is reported without a limit.
