Integration
===========

``srch_top`` is the block that the modem instantiates, once per sector. It is a hard block with four copies of the hardened slice ``srch_slice`` inside it, on two supplies (VDD always on, VDDS switched by the board regulator) and one ground. It runs on the core clock ``clk`` at 1.125 GHz and the AHB clock ``hclk`` at 500 MHz. The ports, registers and report words are specified in the interface document, and the floorplan and budgets are derived in the plan.

Outline and pins
----------------

The outline is 90.72 by 727.11 um (first floorplan), a strip running north to south between the front end and the finger demodulators. The plan, Floorplan, gives the formulas from which the scripts size it. The signal pins are on M5 along the north and south edges and on M4 along the west edge. The supply pins are the bump pads on M9 (see Bumps).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - north
     - ``smp_valid``, ``smp_ready``, ``smp_sync``, ``smp_data[63:0]``
     - 67
   * - south
     - ``rpt_valid``, ``rpt_ready``, ``rpt_data[63:0]``
     - 66
   * - west, from 244.08 to 483.03 um (beside the top stretch)
     - ``clk``, ``rst_n``, the AHB-Lite ports, ``pm_sleep_req``, ``pm_vdds_ok``, ``pm_sleep_ack``, ``irq``, ``scan_en``, ``test_mode``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - 118
   * - east
     - none
     - 0

The pins are placed by the tool within these ranges, so their order along each edge comes from pin placement and will be read from the top's abstract once it is built. An order fixed for the neighbours on the north and south edges has not been written yet.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``hclk``
     - State
   * - ``func``
     - 0.889 ns
     - 2.0 ns, asynchronous to ``clk``
     - ``scan_en`` and ``test_mode`` low, both rails on
   * - ``sleep``
     - 0.889 ns
     - 2.0 ns
     - VDDS off, isolation on, slice clock gates closed
   * - ``shift``
     - 10 ns from the tester
     - 10 ns from the tester
     - ``scan_en`` and ``test_mode`` high, both rails on

Setup uncertainty is 25 ps on ``clk`` and 50 ps on ``hclk`` and on both shift clocks, and hold uncertainty 8 ps. The slices' clocks are gated inside the block, so the block takes only ``clk`` and ``hclk``. The two clocks meet only at the AHB handshake, where every wire between the domains is bounded to 889 ps.

Port budgets
------------

Every port is driven by ``BUFx2_ASAP7_75t_L`` and loads 3 fF. Input and output delays are measured from the mean arrival of their clock at the block's registers, so the block's clock insertion delay is not charged to its neighbours.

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
     - 1,000 ps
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

``irq`` is timed as an AHB output because the interrupt controller samples it on the fabric clock. The power manager must synchronise ``pm_sleep_ack`` itself.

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

Both rails have the same voltage, so there are no level shifters. Every slice output is clamped to 0 in the top, on VDD, by a kit AND gate (``AND2x2_ASAP7_75t_R``) behind the wrapper ``srch_clamp``, 59 for each slice. The clamps are open while ``clamp_open`` is high, that is while ``iso_en`` is low or ``test_mode`` is high. ``iso_en`` comes from an always-on register of the power controller. The slices' inputs come from always-on registers of the top and need no isolation.

Power-manager handshake
-----------------------

The handshake is four-phase on ``pm_sleep_req`` and ``pm_sleep_ack``, with ``pm_vdds_ok`` reporting that VDDS is up. The block synchronises both inputs on ``clk``, so each change is seen two or three cycles after it. ``pm_sleep_ack`` is high whenever the slices are off and isolated, which includes the time from a core reset to the first wake.

.. list-table:: Sleep, in ``clk`` cycles
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - the power controller sees ``pm_sleep_req`` high, and the dispatcher starts no search and chooses no pass
   * - 0 to d
     - passes already chosen or running end, and the merge takes their last peaks. The time d depends on the work in flight and grows while report back-pressure holds the merge.
   * - d
     - isolation on, STATUS bit 1 falls
   * - d + 1
     - slice clocks stop
   * - d + 2
     - slice resets asserted and ``pm_sleep_ack`` rises

.. list-table:: Wake, in ``clk`` cycles
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - the power controller sees ``pm_sleep_req`` low and ``pm_vdds_ok`` high
   * - 1
     - first slice clock edge, with the slice resets asserted
   * - 17
     - isolation off
   * - 18
     - slice resets released, STATUS bit 1 rises
   * - 19
     - ``pm_sleep_ack`` falls

The power manager may switch VDDS off only while ``pm_sleep_ack`` is high, and must raise ``pm_vdds_ok`` only once VDDS is stable. ``pm_vdds_ok`` is looked at only while the slices are off, so VDDS must not fall while ``pm_sleep_ack`` is low. A request that changes during a sequence is answered when the sequence ends. A power manager that holds ``pm_sleep_req`` low and ``pm_vdds_ok`` high sees the slices wake by themselves after every core reset.

Bumps
-----

Supply enters from a 50 um bump array centred on the strip, two columns at x = 20.36 and 70.36 um and fifteen rows at y = 13.555 + 50 j um (j = 0 to 14). A row over a slice carries VDDS and VSS, and a row over the top stretch VDD and VSS, alternating as a checkerboard. Each bump is a pin of its net on M9, made of the pieces of that net's M9 straps that cross the bump's 20 um pad.

.. list-table:: First floorplan
   :header-rows: 1

   * - j
     - y (um)
     - Over
     - West bump
     - East bump
   * - 0
     - 13.555
     - slice 3
     - VDDS
     - VSS
   * - 1
     - 63.555
     - slice 3
     - VSS
     - VDDS
   * - 2
     - 113.555
     - slice 3
     - VDDS
     - VSS
   * - 3
     - 163.555
     - slice 2
     - VSS
     - VDDS
   * - 4
     - 213.555
     - slice 2
     - VDDS
     - VSS
   * - 5
     - 263.555
     - top stretch
     - VSS
     - VDD
   * - 6
     - 313.555
     - top stretch
     - VDD
     - VSS
   * - 7
     - 363.555
     - top stretch
     - VSS
     - VDD
   * - 8
     - 413.555
     - top stretch
     - VDD
     - VSS
   * - 9
     - 463.555
     - top stretch
     - VSS
     - VDD
   * - 10
     - 513.555
     - slice 1
     - VDDS
     - VSS
   * - 11
     - 563.555
     - slice 1
     - VSS
     - VDDS
   * - 12
     - 613.555
     - slice 0
     - VDDS
     - VSS
   * - 13
     - 663.555
     - slice 0
     - VSS
     - VDDS
   * - 14
     - 713.555
     - slice 0
     - VDDS
     - VSS

That is 5 VDD, 10 VDDS and 15 VSS bumps. VDDS crosses the top stretch on M7 to M9 beside VDD, and VDD runs the length of the strip to feed the channels and port bands. The static drop limits are 1.9% in the top, on both rails, and 0.5% inside each slice (plan, Power).

Resets
------

``rst_n`` is the core reset. It may be asserted at any time, asynchronously, and its release is synchronised inside the block, so it needs no timing relation to ``clk``. ``clk`` must run while it is low, because every register but the synchroniser's two flops resets synchronously. ``hresetn`` is the AHB reset. The fabric must release it synchronously to ``hclk``, as AMBA requires, because it is used directly as the ``hclk`` domain's synchronous reset, and ``hclk`` must run while it is low. Either reset may be applied alone. What each one does is given in the interface document, under Resets. The slices' resets come from the power controller and are not ports.

Scan and test
-------------

In shift, ``scan_en`` and ``test_mode`` are high, both rails are on and both clocks run at 100 MHz from the tester. ``test_mode`` holds the isolation clamps open, and every clock gate passes its clock while ``scan_en`` is high. Every flop becomes a scan flop, except the two flops of the core reset synchroniser, and each chain stays within one clock domain. The slice chains pass between the top's ports and the slices without registers, through the clamps on the way out. The chains are stitched after placement, which has not been done yet, and until then ``scan_out`` is tied low. The lengths below are the flop counts of the first synthesis split evenly.

.. list-table::
   :header-rows: 1

   * - Chain (bit of ``scan_in`` and ``scan_out``)
     - Domain
     - Flops
   * - 0, 1
     - top, ``clk``
     - about 3,955 each
   * - 2
     - top, ``hclk``
     - about 92
   * - 3 + 2s, 4 + 2s
     - slice s, its gated ``clk``
     - about 2,194 each

The longest chains take about 40 us to load at 100 MHz.

SRAM models
-----------

The block uses three SRAM macros of the kit: ``fakeram7_2048x39`` (ring buffers) and ``fakeram7_128x64`` (user and finger tables) in the top, and ``fakeram_256x64`` (Walsh banks and profile) in each slice. Their Liberty views exist at one typical condition only, so they are used at every corner with a 10% derate, and every figure that rests on them is an estimate: SRAM timing, the slice's timing views, and IR drop from the SRAM power of the plan, Power. For simulation the project has its own model of each macro, which overwrites on a write, reads unknown until written and goes unknown while its rail is off. The kit's own models cannot be used, because they OR each write into the old word.

Hand-off views
--------------

``make handoff`` builds the views below for both levels, each stage in its own database under ``build/<level>/``. The slice is built first, because the top reads its abstract, timing models and layout. So far every level has been built through detailed placement. The clock tree and later stages, and therefore the routed views, have not been built yet.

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
   * - power intent (UPF)
     - ``upf/srch_top.upf``
     - written by the team

Until the slice is routed, the top's placement and CI use timing models of the slice with ideal clocks, made from its global placement (``build/srch_slice/views/ideal/``, ``make views``). Timing read from them is an estimate. The block has not been closed or signed off, and its first placement does not yet meet timing at the top.
