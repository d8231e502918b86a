Integration
===========

``srch_top`` is the block that the modem instantiates, once per sector. It is a hard block with four copies of the hardened slice ``srch_slice`` inside it, on two supplies (VDD always on, VDDS switched by the board regulator) and one ground, VSS. It runs on the core clock ``clk`` at 1.125 GHz and the AHB clock ``hclk`` at 500 MHz. The ports, registers and report words are specified in the interface document, and the floorplan and budgets are derived in the plan.

Outline and pins
----------------

The outline is a strip 90.72 um wide running north to south between the front end and the finger demodulators. Its length follows the synthesized sizes by the formulas of the plan, Floorplan. It is 746.28 um in the routed top of r14, from which this section and Bumps take their figures, and 753.03 um in r18, whose port band and channels grow by rows to keep the slice edges clear of the top's M6 straps (plan, Floorplan); the bump sites follow the length by the formula in Bumps. The signal pins are on M5 along the north and south edges and on M4 along the west edge, each 0.024 um wide along its edge. The supply pins are the bump pads on M9 (see Bumps).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span
   * - north
     - ``smp_valid``, ``smp_ready``, ``smp_sync``, ``smp_data[63:0]``
     - 67
     - x = 42.20 to 48.54 um
   * - south
     - ``rpt_valid``, ``rpt_ready``, ``rpt_data[63:0]``
     - 66
     - x = 42.20 to 48.44 um
   * - west
     - ``clk``, ``rst_n``, the AHB-Lite ports, ``pm_sleep_req``, ``pm_vdds_ok``, ``pm_sleep_ack``, ``irq``, ``scan_en``, ``test_mode``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - 118
     - y = 248.99 to 491.10 um, beside the top stretch
   * - east
     - none
     - 0
     - 

The pins are placed by the tool within their edge (the west pins within the top stretch's span), so their order comes from pin placement. ``make handoff`` writes the order of each edge from the final database into ``build/handoff/pins/``, one file an edge: ``srch_top_north.csv``, ``srch_top_south.csv`` and ``srch_top_west.csv``. Each line gives a pin's order along the edge, its port, its offset along the edge, its layer and its width. The front end and the finger demodulators place their pins against the north and south files, and the chip's routing takes the west file.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Reaches
   * - ``clk``
     - the chip's core clock
     - 0.889 ns (1.125 GHz)
     - the top, and each slice through its own clock gate in the top
   * - ``hclk``
     - the AHB fabric clock, asynchronous to ``clk``
     - 2.0 ns (500 MHz)
     - the AHB-Lite slave
   * - ``clk`` and ``hclk`` in shift
     - the tester
     - 10 ns (100 MHz)
     - every scan chain of the domain

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``hclk``
     - State
   * - ``func``
     - 0.889 ns
     - 2.0 ns
     - ``scan_en`` and ``test_mode`` low, both rails on
   * - ``sleep``
     - 0.889 ns
     - 2.0 ns
     - VDDS off, isolation on, slice clock gates closed
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` and ``test_mode`` high, both rails on

The block generates no clock of its own. The slices' clocks are gated from ``clk`` inside the block, so the block takes only ``clk`` and ``hclk``. Setup uncertainty is 25 ps on ``clk`` and 50 ps on ``hclk`` and on both shift clocks, and hold uncertainty is 8 ps. The two clocks meet only at the AHB handshake, where every wire between the domains is bounded to 889 ps. ``clk`` must run whenever ``rst_n`` is low or the power manager expects an answer, and ``hclk`` whenever ``hresetn`` is low, because both resets act synchronously.

Resets
------

``rst_n`` is the core reset. It may be asserted at any time, asynchronously, and its release passes a two-flop synchroniser on ``clk``, so it needs no timing relation to ``clk`` beyond the 889 ps bound from the port to that synchroniser. ``hresetn`` is the AHB reset. The fabric must release it synchronously to ``hclk``, as AMBA requires, because it is used directly as the ``hclk`` domain's synchronous reset and is timed like any AHB input. The slices' resets come from the power controller and are not ports.

Either reset may be applied alone, in any state of the other domain, and the interface document, Resets, gives what each one does. In short:

* ``rst_n`` resets the core domain. ``smp_ready`` and ``rpt_valid`` fall at once, queued sample words and untaken report words are lost, every register of the map returns to its reset value, and system time becomes invalid until the next armed mark. At the first ``clk`` edge after ``rst_n`` falls the clamps close, the slice clocks stop and ``pm_sleep_ack`` rises, without a drain. The ring buffers and the user and finger tables keep their contents. AHB accesses get ERROR while the core is in reset.
* The core leaves reset two ``clk`` edges after ``rst_n`` rises, and ``smp_ready`` rises at the third. With ``pm_sleep_req`` low and ``pm_vdds_ok`` high the slices then wake by themselves, and ``pm_sleep_ack`` falls at the 24th edge after ``rst_n`` rises.
* ``hresetn`` resets the AHB slave alone. The core domain, the registers, the links and the power handshake go on, and a transfer in the first cycle after ``hresetn`` rises is accepted.

Port budgets
------------

Every port is driven by ``BUFx2_ASAP7_75t_L`` and loads 3 fF. Input and output delays are measured from the mean arrival of their clock at the block's registers, so the block's clock insertion delay is not charged to its neighbours. The figures are those of the mode constraints (``constraints/srch_top_func.sdc``, ``srch_top_sleep.sdc`` and ``srch_top_shift.sdc``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` and ``sleep``
     - ``shift``
   * - ``smp_valid``, ``smp_sync``, ``smp_data``
     - ``clk``
     - input 400 ps
     - input 4 ns
   * - ``smp_ready``
     - ``clk``
     - output 440 ps
     - output 4 ns
   * - ``rpt_valid``, ``rpt_data``
     - ``clk``
     - output 440 ps
     - output 4 ns
   * - ``rpt_ready``
     - ``clk``
     - input 400 ps
     - input 4 ns
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - ``hclk``
     - input 900 ps
     - input 4 ns
   * - ``hreadyout``, ``hrdata``, ``hresp``, ``irq``
     - ``hclk``
     - output 1,000 ps
     - output 4 ns
   * - ``scan_in``, ``scan_out`` except bit 2
     - ``clk``
     - 444 ps (no data outside shift)
     - 4 ns
   * - ``scan_in[2]``, ``scan_out[2]``
     - ``hclk``
     - 1,000 ps (no data outside shift)
     - 4 ns
   * - ``rst_n``, ``pm_sleep_req``, ``pm_vdds_ok``
     - none
     - at most 889 ps from the port to the synchroniser, no hold requirement
     - the same
   * - ``pm_sleep_ack``
     - none
     - at most 889 ps from its register to the port, no hold requirement
     - the same
   * - ``scan_en``, ``test_mode``
     - none
     - held low
     - held high

The minimum input and output delays are 0 ps at every clocked port. ``irq`` is timed as an AHB output because the interrupt controller samples it on the fabric clock. The power manager must synchronise ``pm_sleep_ack`` itself. The sample link's data registers stand in the north port band under their pins, and the report link's output stage in the south port band under its pins. ``smp_ready`` and the registers behind ``smp_valid`` and ``smp_sync`` stand in the north port band under their pins too, so every sample-link port meets a register in the band. The reset gates of ``smp_ready`` and ``rpt_valid`` take two flops that follow the core reset synchroniser's last flop, cleared by ``rst_n`` itself, one in the north band and one in the south band.

Power domains
-------------

The UPF (``upf/srch_top.upf``) has two domains and three supply ports.

.. list-table::
   :header-rows: 1

   * - Domain
     - Elements
     - Power
     - Ground
   * - ``PD_TOP``
     - the top, its memories and the isolation clamps
     - VDD
     - VSS
   * - ``PD_SLICE``
     - ``u_slice0`` to ``u_slice3``
     - VDDS
     - VSS

.. list-table::
   :header-rows: 1

   * - State
     - VDD
     - VDDS
     - VSS
   * - ``func``
     - on, 0.70 V
     - on, 0.70 V
     - ground
   * - ``sleep``
     - on, 0.70 V
     - off
     - ground

Both rails have the same voltage, so there are no level shifters. Every slice output is clamped to 0 in the top, on VDD, by a kit AND gate (``AND2x2_ASAP7_75t_R``) behind the wrapper ``srch_clamp``, 59 for each slice. Each slice's clamps are open while that slice's isolation register is low or ``test_mode`` is high. The four isolation registers are always-on registers beside the slices' clock pins, and they take the power controller's isolation request one cycle later. The slices' inputs come from always-on registers of the top and need no isolation. Every scan output passes one more kit AND gate with ``test_mode`` at its port, so ``scan_out`` is 0 outside test mode.

Power-manager handshake
-----------------------

The handshake is four-phase on ``pm_sleep_req`` and ``pm_sleep_ack``, with ``pm_vdds_ok`` reporting that VDDS is up. The block takes both inputs as levels through a two-flop synchroniser on ``clk``. ``pm_sleep_ack`` is a register on ``clk``, high whenever the slices are off and isolated, which includes the time from a core reset to the first wake. The tables count ``clk`` edges from the edge at which the synchroniser's first flop takes the new level (edge 0). That edge comes less than one cycle after the change at the port, or one cycle later if the first flop resolves late.

.. list-table:: Sleep, in ``clk`` edges
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - the synchroniser takes ``pm_sleep_req`` high
   * - 2
     - the dispatcher starts no search and chooses no pass, while passes already chosen or running go on and the merge takes their peaks
   * - D, at least 3
     - drain complete, isolation requested, STATUS bit 1 falls
   * - D + 1
     - clamps closed
   * - D + 2
     - last slice clock edge
   * - D + 3
     - slice resets asserted, ``pm_sleep_ack`` rises

With nothing in flight ``pm_sleep_ack`` therefore rises at edge 6, so the power manager sees it 6 to 8 core cycles after it raises ``pm_sleep_req``, before its own synchroniser. Work in flight adds D - 3. With a pass running, the slices finish their jobs (a pass broadcasts up to 1,031 chips, one a cycle) and their last transforms and peak scans, and the merge takes every peak word. In the bench's sleep run a request during a pass was acknowledged at edge 581. A pass already chosen whose carrier has a tracker block pending waits for that block first, and report back-pressure stops the merge, so D has no fixed bound.

.. list-table:: Wake, in ``clk`` edges
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - the synchroniser takes the later of ``pm_sleep_req`` low and ``pm_vdds_ok`` high
   * - 2
     - slice clock enables rise, and the slices are clocked from edge 3 with their resets held
   * - 19
     - clamps open
   * - 20
     - slice resets released, STATUS bit 1 rises
   * - 21
     - ``pm_sleep_ack`` falls, the dispatcher may start work, IRQ_STATUS bit 5 is set (from release 1.2)
   * - 24
     - at the earliest, the first job word in slice 0's input register, for a search whose passes were held over the sleep
   * - 30
     - at the earliest, the first job word in slice 0's input register, for a search queued before or during the sleep whose chips are written and which has a merge slot

From the rise of ``pm_vdds_ok`` (with ``pm_sleep_req`` already low) to the first job is therefore 24 to 26 core cycles for held-over work and 30 to 32 for a new search, at the earliest. The pass's first chip follows at least 128 cycles after its last job word, since the slices slew their masks in that time. A request that changes during a sequence is answered when the sequence ends. One that rises during wake lets ``pm_sleep_ack`` fall at edge 21 and rise again four edges later, and one that falls during the drain lets the sleep finish and then starts wake at once. ``pm_vdds_ok`` is looked at only while the slices are off.

The power manager and the regulator must guarantee the following:

* VDDS is switched off only while ``pm_sleep_ack`` is high, and never falls while it is low.
* Once a wake has started (``pm_sleep_req`` low with ``pm_vdds_ok`` high), VDDS stays on until ``pm_sleep_ack`` has fallen and risen again.
* ``pm_vdds_ok`` is high only while VDDS is on and stable, and falls before VDDS starts to fall. The block sets no ramp time, since wake waits for ``pm_vdds_ok``.
* VDDS, when on, has the voltage of VDD (0.70 V), since there are no level shifters.
* The block is timed with 0.63 V at its cells (the slow corner) and keeps its own static drop within 3% of 0.70 V (21 mV), so both rails at the bumps must stay at or above 0.651 V.
* VDD stays on whenever the block is in use. The top keeps its registers, buffers samples and tracks fingers while VDDS is off.

Bumps
-----

Supply enters from a 50 um bump array centred on the strip, with as many sites as whole 20 um pads fit along each side: floor((W - 20) / 50) + 1 = 2 columns at x = 20.36 and 70.36 um, and floor((H - 20) / 50) + 1 = 15 rows at y = (H - 700) / 2 + 50 j (j = 0 to 14), which is 23.14 + 50 j um for H = 746.28 um. Sites alternate between a supply and VSS as a checkerboard, VSS where the column and row numbers add to an odd number. A supply site over a slice carries VDDS, and any other supply site VDD (the top stretch, and the channels between slices 3 and 2 and between slices 1 and 0). Each bump is a pin of its net on M9, made of the pieces of that net's M9 straps that cross the bump's 20 um pad. ``scripts/check_bumps.py`` holds the database to these rules (make target ``bumps``, part of ``own-checks``).

.. list-table:: Bump map, routed top, north at the bottom of the table
   :header-rows: 1

   * - j
     - y (um)
     - Over
     - West, x = 20.36 um
     - East, x = 70.36 um
   * - 0
     - 23.14
     - slice 3
     - VDDS
     - VSS
   * - 1
     - 73.14
     - slice 3
     - VSS
     - VDDS
   * - 2
     - 123.14
     - channel
     - VDD
     - VSS
   * - 3
     - 173.14
     - slice 2
     - VSS
     - VDDS
   * - 4
     - 223.14
     - slice 2
     - VDDS
     - VSS
   * - 5
     - 273.14
     - top stretch
     - VSS
     - VDD
   * - 6
     - 323.14
     - top stretch
     - VDD
     - VSS
   * - 7
     - 373.14
     - top stretch
     - VSS
     - VDD
   * - 8
     - 423.14
     - top stretch
     - VDD
     - VSS
   * - 9
     - 473.14
     - top stretch
     - VSS
     - VDD
   * - 10
     - 523.14
     - slice 1
     - VDDS
     - VSS
   * - 11
     - 573.14
     - slice 1
     - VSS
     - VDDS
   * - 12
     - 623.14
     - channel
     - VDD
     - VSS
   * - 13
     - 673.14
     - slice 0
     - VSS
     - VDDS
   * - 14
     - 723.14
     - slice 0
     - VDDS
     - VSS

.. list-table:: Sites by rail
   :header-rows: 1

   * - Rail
     - Bumps
     - Sites (column, j)
   * - VDD
     - 7
     - west 2, 6, 8, 12 and east 5, 7, 9
   * - VDDS
     - 8
     - west 0, 4, 10, 14 and east 1, 3, 11, 13
   * - VSS
     - 15
     - every other site

VDDS crosses the top stretch on M7 to M9 beside VDD, and VDD runs the length of the strip to feed the channels and port bands. Each slice has two VDDS bumps.

IR drop
-------

The statement of work allows a static drop of 3% on VDD and on VDDS at 1.25 times peak-load power, which is 2.4% at peak. The drops of the two levels add, so the limit is shared between them in the levels' limits files: 0.5% inside the slice, from its pins to its cells, and 1.9% in the top, from the bumps to the top's cells and to the slices' pins. The top's share binds both rails there and the ground. Peak load is all slices searching with every lane busy, while the tracker runs 128 fingers and samples stream in. The SRAMs are taken at the statement of work's powers (2.0 mW per ``fakeram_256x64``, 1.2 mW per ``fakeram7_128x64`` and 4.0 mW per ``fakeram7_2048x39``), and each slice at the power of its own sign-off run, so every figure below is an estimate.

.. list-table:: Static drop at peak load, over the workload's peak window, final databases (r28)
   :header-rows: 1

   * - Level
     - Share at peak
     - Share at 1.25 x peak
     - Power
     - Drop
   * - slice
     - 0.5%
     - 0.625%
     - 31.3 mW each
     - VDDS 0.144% (1.0 mV), VSS 0.165% (1.15 mV)
   * - top
     - 1.9%
     - 2.375%
     - 163.0 mW with the four slices
     - VDDS 2.053% (14.4 mV), VSS 1.997% (14.0 mV), VDD 1.166% (8.16 mV), over the top's share on VDDS and VSS
   * - block
     - 2.4%
     - 3.0%
     - 
     - VDDS 2.197%, VSS 2.162%, VDD 1.166% at peak, at most 2.75% at 1.25 x peak

The drop ahead of the bumps, in the package and the chip's own grid, is not part of these shares and is chip integration's to budget.

Scan and test
-------------

In shift, ``scan_en`` and ``test_mode`` are high, both rails are on and both clocks run at 100 MHz from the tester. ``test_mode`` holds the isolation clamps and the scan output gates open, and every clock gate passes its clock while ``scan_en`` is high. Every flop becomes a scan flop, except the core reset synchroniser's flops (its two stages and two copies of the second), and each chain stays within one clock domain. The slice chains pass between the top's ports and the slices without registers, through the clamps and the scan output gates on the way out. The chains are stitched by location after placement. Outside shift, ``scan_en`` and ``test_mode`` must be held low, ``scan_in`` may take any value and ``scan_out`` is 0.

.. list-table::
   :header-rows: 1

   * - Chain (bit of ``scan_in`` and ``scan_out``)
     - Domain
     - Flops (r14)
   * - 0, 1
     - top, ``clk``
     - 4,011 and 4,012
   * - 2
     - top, ``hclk``
     - 89
   * - 3 + 2s, 4 + 2s
     - slice s, its gated ``clk``
     - 2,192 and 2,191

The report output stage and the four isolation registers add 134 flops to chains 0 and 1, so the longest chains hold about 4,010 flops and take about 40 us to load at 100 MHz. The stitching report of each build gives the exact lengths (``build/<level>/3_3_scan.chains.txt``).

SRAM models
-----------

The block uses three SRAM macros of the kit: ``fakeram7_2048x39`` (ring buffers) and ``fakeram7_128x64`` (user and finger tables) in the top, and ``fakeram_256x64`` (Walsh banks and profile) in each slice. Their Liberty views exist at one typical condition only, so they are used at every corner with a 10% derate, and every figure that rests on them is an estimate: SRAM timing, the slice's timing views, and IR drop and power from the SRAM powers above. For simulation the project has its own model of each macro, which overwrites on a write, reads unknown until written and goes unknown while its rail is off. The kit's own models cannot be used, because they OR each write into the old word.

Hand-off views
--------------

``make handoff`` builds the views below for both levels, each stage in its own database under ``build/<level>/``. The slice is built first, because the top reads its abstract, timing models and layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - GDS
     - ``build/<level>/6_final.gds``, the top's with the slice's layout inside
     - ``make gds``, from the final DEF with the kit's cell layouts
   * - abstract (LEF)
     - ``build/srch_slice/views/srch_slice.lef``, ``build/srch_top/views/srch_top.lef``
     - ``make handoff``, the slice's from its power-grid database and the top's from its final database
   * - Liberty, slow, fast and typical
     - ``build/<level>/views/<level>_{slow,fast,typical}.lib``
     - ``make handoff``, from the final database and its parasitics, one session a corner
   * - netlist
     - ``build/<level>/6_final.v``, after fill
     - ``make final``
   * - parasitics (SPEF)
     - ``build/<level>/6_final.spef``
     - ``make final``, with the kit's extraction rules
   * - constraints (SDC)
     - ``build/<level>/6_final.sdc``, and by mode in ``constraints/`` (``srch_top_{func,sleep,shift}.sdc``, ``srch_slice_{func,shift}.sdc``, ``sleep`` applied on top of ``func``)
     - ``make final``, and written by the team
   * - pin order
     - ``build/handoff/pins/srch_top_{north,south,west}.csv``
     - ``make handoff``, from the top's final database
   * - power intent (UPF)
     - ``upf/srch_top.upf``
     - written by the team

The block is not signed off yet. The README lists what stays open, and every timing figure taken from these views rests on the SRAMs' typical-only views.

What chip integration supplies
------------------------------

* ``clk`` at 1.125 GHz and ``hclk`` at 500 MHz from the AHB fabric, both running through their resets, and both at 100 MHz from the tester in shift.
* ``rst_n``, asserted at any time, and ``hresetn``, released synchronously to ``hclk``.
* VDD, VDDS and VSS at the bump sites above, VDD always on and VDDS switched as the power-manager handshake allows.
* A power manager that follows the handshake, synchronises ``pm_sleep_ack`` and drives ``pm_vdds_ok`` from the regulator's state.
* Neighbours whose pins follow the north and south pin-order files, and drivers and receivers within the port budgets.
* ``scan_en`` and ``test_mode`` held low outside test, and an interrupt controller that samples ``irq`` on ``hclk``.
* The budget for the supply drop ahead of the bumps.
