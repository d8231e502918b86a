Interface
=========

Baotou-SRCH has two levels. ``srch_top`` runs on the always-on rail VDD and is the block that chip integration instantiates. ``srch_slice`` runs on the switched rail VDDS and is placed four times inside it as ``u_slice0`` to ``u_slice3``. This document gives what is seen at the ports and registers of both levels. The algorithms behind the results are in the plan, under Function.

All core logic runs on ``clk``. The AHB-Lite slave runs on ``hclk``. Every register resets synchronously, except the two flops of the ``rst_n`` synchroniser.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, asserted low asynchronously, released through a two-flop synchroniser on ``clk``
   * - ``smp_valid``
     - in
     - 1
     - north
     - sample word valid
   * - ``smp_ready``
     - out
     - 1
     - north
     - sample word accepted when high together with ``smp_valid``
   * - ``smp_sync``
     - in
     - 1
     - north
     - marks the word at system chip 0 of the 80 ms period
   * - ``smp_data``
     - in
     - 64
     - north
     - one chip of samples for both carriers
   * - ``rpt_valid``
     - out
     - 1
     - south
     - report word valid
   * - ``rpt_ready``
     - in
     - 1
     - south
     - report word taken when high together with ``rpt_valid``
   * - ``rpt_data``
     - out
     - 64
     - south
     - report word
   * - ``hclk``
     - in
     - 1
     - west
     - AHB clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - west
     - AHB reset, released synchronously to ``hclk`` by the fabric
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 
     - west
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     - 
     - west
     - AHB-Lite slave outputs
   * - ``pm_sleep_req``
     - in
     - 1
     - west
     - asynchronous, synchronised on ``clk``
   * - ``pm_vdds_ok``
     - in
     - 1
     - west
     - asynchronous, synchronised on ``clk``
   * - ``pm_sleep_ack``
     - out
     - 1
     - west
     - register on ``clk``
   * - ``irq``
     - out
     - 1
     - west
     - level interrupt, register on ``hclk``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - west
     - scan shift enable and test mode
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - in, out
     - 11
     - west
     - chains 0 and 1 on ``clk`` in the top, chain 2 on ``hclk``, chains 3 + 2s and 4 + 2s in slice s

``scan_out`` is tied low in the RTL and the chains are stitched after placement. ``test_mode`` holds the isolation clamps open and selects the scan shift mode.

Sample link
~~~~~~~~~~~

A word is transferred in each cycle in which ``smp_valid`` and ``smp_ready`` are both high. ``smp_ready`` is low while the core is in reset and while the write queue of either carrier is full. ``smp_data`` holds 32 bits for each carrier, carrier 0 in bits 31 to 0 and carrier 1 in bits 63 to 32. Within one carrier's 32 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Antenna
     - Half chip
     - Component
   * - 3:0
     - 0
     - 0 (on time)
     - I
   * - 7:4
     - 0
     - 0
     - Q
   * - 11:8
     - 0
     - 1 (half a chip later)
     - I
   * - 15:12
     - 0
     - 1
     - Q
   * - 19:16
     - 1
     - 0
     - I
   * - 23:20
     - 1
     - 0
     - Q
   * - 27:24
     - 1
     - 1
     - I
   * - 31:28
     - 1
     - 1
     - Q

Samples are 4-bit two's complement. The word with ``smp_sync`` high carries system chip 0, and each later word the next chip. The front end may send words at any rate up to one per cycle. The real rate is one word every 915 cycles.

Report link
~~~~~~~~~~~

``rpt_valid`` stays high with ``rpt_data`` unchanged until ``rpt_ready`` is high. ``rpt_valid`` is low while the core is in reset. Bits 63 to 60 give the type.

.. list-table::
   :header-rows: 1

   * - Bits
     - PEAK (1)
     - ASSIGN (2)
     - POSITION (3)
     - LOST (4)
   * - 59:53
     - user
     - user
     - user
     - user
   * - 52
     - carrier
     - carrier
     - carrier
     - carrier
   * - 51
     - antenna
     - antenna
     - antenna
     - antenna
   * - 50:39
     - delay in half chips
     - 
     - 
     - 
   * - 50:37
     - 
     - position in eighth chips
     - position in eighth chips
     - position in eighth chips
   * - 38:33
     - Walsh index
     - 
     - 
     - 
   * - 36:30
     - 
     - finger
     - finger
     - finger
   * - 32:28
     - pass block
     - 
     - 
     - 
   * - 29:25
     - 
     - 
     - tracked block
     - 
   * - 27:0
     - energy
     - 
     - 
     - 
   * - 23:0
     - 
     - 
     - early plus late energy
     - 
   * - 15:0
     - 
     - finger energy
     - 
     - 

Unused bits are zero. The pass block is bits 12 to 8 of the system chip count of the pass's first chip. The tracked block is bits 12 to 8 of the system chip count of the first chip of the replayed block. PEAK words leave in the order in which the peak merge takes them from the slices. ASSIGN and LOST words of one search end leave in the order of assignment. A LOST word for a replaced finger comes before the ASSIGN word of the finger that replaces it.

The sources share the link in round-robin order: peak merge, then tracker. A source that is not served waits, so report back-pressure stalls the merge, then the slices' peak queues, then the dispatcher, and also the tracker. No report is dropped.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave takes 32-bit transfers only (``hsize`` = 2). Any other size gets a two-cycle ERROR response. So does an access that the slave takes while it sees the core domain in reset, and one that a core reset cuts into. An access in the first cycles after the core leaves reset waits with ``hreadyout`` low and completes with OKAY. ``hburst`` and ``hprot`` are not ports, since bursts and protection are ignored. Every register lives in the ``clk`` domain. A transfer is carried across by a four-phase handshake and takes about eight ``hclk`` cycles, during which ``hreadyout`` is low. Addresses that no register uses read zero and ignore writes, with an OKAY response. A write to USER_CMD or FINGER_CMD completes only when the command has finished, so a read right after it sees the result. Of the command bits, bit 0 is served first, then bit 1, then bit 2.

Registers
---------

Addresses are byte offsets on ``haddr[11:0]``. RW registers read back what was written. Reset values are zero unless stated.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x000
     - ID
     - RO
     - 0x53524348
   * - 0x004
     - CTRL
     - RW
     - bit 0 search enable (gates the start of new searches), bit 1 tracker enable
   * - 0x008
     - STATUS
     - RO
     - bit 0 time valid, bit 1 slices on, bit 2 ``pm_sleep_ack``, bits 7:4 slice busy, bits 9:8 request queue of carrier 0 and 1 not empty, bit 10 dispatcher idle
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - bit 0 search done, bit 1 ECC single error, bit 2 ECC double error, bit 3 request queue overflow, bit 4 finger lost by the tracker
   * - 0x010
     - IRQ_ENABLE
     - RW
     - same bits; ``irq`` is the OR of enabled status bits
   * - 0x014
     - LC_NEXT_LO
     - RW
     - long-code state for the next mark, bits 31:0
   * - 0x018
     - LC_NEXT_HI
     - RW
     - bits 9:0 are state bits 41:32; a write arms the load
   * - 0x01C
     - SRCH_REQ
     - WO
     - bits 6:0 user, bit 8 carrier; queues a search
   * - 0x020 to 0x02C
     - THR0 to THR3
     - RW
     - search thresholds, 28 bits, chosen by the user entry
   * - 0x030
     - TRK_LOCK
     - RW
     - tracker lock threshold, 24 bits
   * - 0x034
     - USER_IDX
     - RW
     - bits 6:0
   * - 0x038
     - USER_LO
     - RW
     - entry bits 31:0
   * - 0x03C
     - USER_HI
     - RW
     - entry bits 63:32
   * - 0x040
     - USER_CMD
     - WO
     - bit 0 writes {USER_HI, USER_LO} to entry USER_IDX, bit 1 reads that entry into USER_LO and USER_HI
   * - 0x044
     - FINGER_IDX
     - RW
     - bits 6:0
   * - 0x048
     - FINGER_LO
     - RW
     - finger bits 31:0
   * - 0x04C
     - FINGER_HI
     - RW
     - finger bits 63:32
   * - 0x050
     - FINGER_CMD
     - WO
     - bit 0 writes the finger and sets it active, bit 1 reads it, bit 2 releases it without a LOST word
   * - 0x054 to 0x060
     - ACTIVE0 to ACTIVE3
     - RO
     - active fingers 31:0 to 127:96
   * - 0x064
     - ECC_SINGLE
     - RO
     - corrected words
   * - 0x068
     - ECC_DOUBLE
     - RO
     - uncorrectable words
   * - 0x06C
     - ECC_INJECT
     - RW
     - bits 5:0 first bit, bits 13:8 second bit, bit 16 second bit enable, bit 17 carrier, bit 31 arm; the next word written to that carrier's ring buffer has the bits inverted, and bit 31 clears
   * - 0x070
     - CHIP_COUNT
     - RO
     - system chip count of the last chip written; not cleared by COUNTER_CLEAR
   * - 0x080 + 8s
     - SLICE_HYP(s)
     - RO
     - hypotheses finished by slice s
   * - 0x084 + 8s
     - SLICE_BUSY(s)
     - RO
     - job-busy cycles of slice s
   * - 0x0A0
     - PASS_COUNT
     - RO
     - passes started
   * - 0x0A4
     - BUBBLE_COUNT
     - RO
     - broadcast cycles with ``bc_valid`` low inside a pass
   * - 0x0A8
     - SEARCH_COUNT
     - RO
     - searches finished
   * - 0x0AC
     - SKIP_COUNT
     - RO
     - tracker blocks skipped
   * - 0x0B0
     - CYCLE_COUNT
     - RO
     - ``clk`` cycles since the counters were cleared
   * - 0x0B4
     - COUNTER_CLEAR
     - WO
     - bit 0 clears every counter of this table from 0x064 on

Counters are 32 bits and wrap. A transform occupies the 256/``LANES`` cycles in which it takes in its 64 points. A slice's job-busy counter counts the cycles of each job from the first cycle of its first transform to the last cycle of its last transform, stalls included, once for cycles in which two jobs overlap. The transform's fixed latency after its last point is not counted, because back to back it overlaps the next job's first transform.

User entry
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 41:0
     - mask
     - long-code mask of the user
   * - 51:42
     - start
     - delay of the window's first offset, in chips
   * - 57:52
     - jobs
     - window length in jobs, minus one; a job covers ``LANES``/4 chips
   * - 59:58
     - nsym
     - symbols accumulated, minus one
   * - 61:60
     - thr_sel
     - threshold register, 0 to 3
   * - 63:62
     - 
     - zero

Finger entry
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 6:0
     - user
     - user index
   * - 7
     - carrier
     - 
   * - 8
     - antenna
     - 
   * - 22:9
     - position
     - path delay in eighth chips
   * - 24:23
     - misses
     - consecutive visits below the lock threshold
   * - 40:25
     - energy
     - peak energy at assignment, shifted right by 12 and saturated
   * - 63:41
     - 
     - zero

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - ring buffer of one carrier
     - sample write, pass broadcast, tracker replay
     - A queued write goes ahead whenever its buffer is idle. While a reader holds the buffer, writes wait until the queue holds three words, or until the oldest has waited 4,096 cycles, and then one word takes one cycle from the reader and leaves a bubble. Broadcast and tracker replay never share a buffer: a pass and a replay each hold the buffer until they end. When a tracker block is waiting on a carrier, the dispatcher starts no new pass on it until the replay has run.
   * - user table
     - AHB command, dispatcher fetch, tracker fetch, merge
     - One access a cycle, AHB first, then dispatcher, then tracker. A search reads its entry once when it starts, so an entry written during a search applies from the next search of that user. A tracker visit reads whichever entry is stored at its fetch.
   * - finger table
     - AHB command, tracker update, merge assignment
     - The tracker and merge exchange the table between tracker groups, so a visit and an assignment never interleave on one finger. An AHB write or release applies between tracker groups.
   * - report link
     - merge and tracker
     - round robin, as above
   * - sleep request during a search
     - power controller and dispatcher
     - Passes already started run to the end and their peaks are reported. Searches not yet started stay queued and start after wake.
   * - search queue
     - SRCH_REQ write when four searches of that carrier are queued
     - the request is dropped and IRQ_STATUS bit 3 set

Resets
------

``smp_ready`` and ``rpt_valid`` fall as soon as ``rst_n`` falls. ``rst_n`` resets the core domain alone: sample input, ring-buffer bookkeeping, system time, dispatcher, merge, tracker, report output and every register of the map. The active-finger register clears, so no finger is tracked. The power controller resets to the slices-off state (isolation on, slice clocks stopped, slice resets asserted, ``pm_sleep_ack`` high). Searching and tracking resume at the first armed mark after reset. While the core is in reset, ``smp_ready`` and ``rpt_valid`` are low and AHB accesses get ERROR.

``hresetn`` resets the AHB slave alone. A transfer in the first cycle after ``hresetn`` rises is accepted. If a register access was crossing to ``clk`` when ``hresetn`` asserted, the core domain completes it and then waits for the request to fall before it takes another, so no access is performed twice.

Each slice has its own synchronous reset from the power controller.

Slice ports
-----------

Every functional slice input is registered inside the slice, and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - gated core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``bc_valid``
     - in
     - 1
     - broadcast chip valid; low is a bubble, in which the slice holds
   * - ``bc_first``
     - in
     - 1
     - first chip of a pass
   * - ``bc_data``
     - in
     - 32
     - one carrier's samples for one chip, laid out as on the sample link
   * - ``bc_state``
     - in
     - 89
     - ``code_state_t``: pass id, short-PN chip count and I and Q states, long-code state, valid with ``bc_first``
   * - ``job_valid``
     - in
     - 1
     - job word valid
   * - ``job_data``
     - in
     - 111
     - ``job_t``
   * - ``job_ready``
     - out
     - 1
     - one-cycle pulse returning one job credit
   * - ``pk_valid``
     - out
     - 1
     - peak word valid
   * - ``pk_data``
     - out
     - 53
     - ``peak_t``
   * - ``pk_ready``
     - in
     - 1
     - one-cycle pulse returning one peak credit
   * - ``st_busy``
     - out
     - 1
     - high in each job-busy cycle
   * - ``st_hyp``
     - out
     - 1
     - one-cycle pulse for each hypothesis finished
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - 2
     - scan chains; ``scan_out`` tied low in the RTL

The job link runs on credit. The slice holds two jobs. After reset the top holds two job credits, and it spends one for each job word sent. The slice returns a credit when a job has sent its last peak word. The peak link runs on credit too. The top holds a four-word queue for each slice, and the slice starts with four peak credits after reset. The top returns a credit when the merge takes a word from the queue.

A job starts at the first ``bc_first`` whose pass id equals the job's. The job word must reach the slice at least 128 cycles before that chip, because the slice slews the job's masks in that time, and after the ``bc_first`` of the pass four passes before its own, because the pass id has two bits. The dispatcher sends the jobs of the next pass during the current one, so back-to-back passes lose no cycle to it. Fields of ``job_t``:

.. list-table::
   :header-rows: 1

   * - Field
     - Description
   * - mask
     - the user's long-code mask
   * - delay
     - delay d of lane offset 0, in chips
   * - skip
     - chips of the pass before the job's first chip
   * - pass_id
     - pass that carries the job
   * - nsym
     - symbols accumulated, minus one
   * - threshold
     - energy threshold, 28 bits used
   * - tag
     - bits 12:8 pass block, bit 7 carrier, bit 6 search slot, bits 5:0 job index in the search; returned with every peak

Fields of ``peak_t``: energy (28 bits), Walsh index of the last symbol, antenna, offset in half chips from the job's delay, ``empty`` (the job has no peak and this word only ends it), ``last`` (the job's last word) and the tag. A job's peaks leave antenna 0 first, then antenna 1, each in increasing offset.
