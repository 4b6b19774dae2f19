Integration
===========

The engine is delivered as one hard block, ``wga_top``, with four hardened ``wga_part`` partitions placed inside it. The chip sees a core clock and reset, a 128-bit load port from the NPU DMA on the west edge, a 128-bit gradient port to the optimizer on the east edge, a configuration ring node with its own clock and reset, and 11 scan chains. The NPU carries four engines on one configuration ring. Ports, registers and stream formats are specified in the interface document, and the structure and budgets in the specification.

The views and figures below are those of the released build, the partition of run ``wga_part-signoff-7`` and the top of run ``wga_top-signoff-12``. The top's run gives ``SIGNOFF PASS``. The partition's run failed only its ``record`` check, because three recorded figures had moved, and the release run of the same partition (``wga_part-release-1``) gives ``SIGNOFF PASS`` on 28 checks. The engine is not signed off as a whole, because two of the project's own checks miss (section Margins and open items).

Hand-off views
--------------

``make handoff`` writes the hand-off into ``build/handoff``. It first compares the final databases, the GDS files, the partition views and the top SDCs with the checksums that each sign-off run recorded in its ``report.json``, and stops if any file has changed since it was judged.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``wga_part.gds``
     - routed partition, placed four times inside ``wga_top.gds``
   * - ``wga_part.lef``
     - abstract for all corners, with the layers that the partition occupies obstructed
   * - ``wga_part_slow.lib``, ``wga_part_typical.lib``, ``wga_part_fast.lib``
     - timing models at SS, TT and FF, each written in a session of its own
   * - ``wga_part.v``, ``wga_part.pg.v``
     - netlist of the partition's sign-off run, without and with supply connections
   * - ``wga_part_SS.spef``, ``wga_part_TT.spef``, ``wga_part_FF.spef``
     - the partition's parasitics per corner
   * - ``wga_top.gds``
     - the whole engine, with the partition GDS merged
   * - ``wga_top.v``, ``wga_top.pg.v``
     - netlist of the top's sign-off run, with the partitions as instances of ``wga_part``
   * - ``wga_top_SS.spef``, ``wga_top_TT.spef``, ``wga_top_FF.spef``
     - the top's parasitics per corner
   * - ``wga_top.func.sdc``, ``wga_top.shift.sdc``
     - stand-alone SDC per mode
   * - ``grade.tcl``, ``grade/grade.sdc``, ``grade/grade.tcl``, ``grade/grade.mk``
     - grade script, and what it wrote for this build
   * - ``clock_layers_wga_part.rpt``, ``clock_layers_wga_top.rpt``
     - routed wire of each clock net by layer, from the final databases
   * - ``pins_wga_part.rst``, ``pins_wga_top.rst``
     - pin tables of both levels (section Outline and pins)
   * - ``signoff_wga_part.json``, ``signoff_wga_top.json``
     - reports of the two sign-off runs
   * - ``manifest.csv``
     - each file with its SHA-256, size, source, sign-off run and that run's verdict

The hand-off stops if the folder holds a file that the manifest does not name. Its logs are kept in ``build/handoff/logs``.

The top is timed on the partition views with the kit libraries of the same corner. The SRAM macros have a typical view only, which all three corners read. A partition view is written from the partition's functional SDC without a driving cell and with no input load, because the top's drivers and wires would otherwise be counted twice. The view script leaves ``scan_en`` free, so that the views carry its setup and hold arcs for the top's shift mode. The latency from the partition clock pin to its registers is given in each view (``max_clock_tree_path`` of ``clk``), so the top needs no clock latency of its own for the partitions. The kit has one set of extraction rules, so the SPEF files of the three corners hold the same parasitics.

Each mode SDC of the top is read with the sign-off netlist, its parasitics and the partition views at all three corners, and written out as plain SDC with the grade's derates and limits in it. The port delays of the written file refer to the clock pin of the register nearest the mean clock arrival over the three corners, so the file must be read with all three corners loaded. The hand-off keeps the file only if it gives the same worst slacks as the mode SDC at every corner.

The kit's SRAM macros have no layout. They stand in both GDS files as empty cells by name (``fakeram_256x64`` at the top, ``fakeram7_256x32`` and ``fakeregfile_128x64`` in the partition), and their layout must be merged from the memories' own views at chip assembly.

Outline and pins
----------------

The engine is 312.714 x 261.900 um, and its core 312.714 x 260.820 um with two rows of margin at the north and south edges (run ``wga_top-signoff-12``). The spine runs west to east through the middle, 56.160 um tall, with ``u_part0`` and ``u_part1`` above it in MX and ``u_part2`` and ``u_part3`` below it in R0, so that the pin edge of every partition faces the spine. The two partition columns are 10.422 um apart (``channels``, run ``wga_top-signoff-12``). A partition is 151.146 x 102.330 um, with a core of 146.826 x 98.010 um (run ``wga_part-signoff-7``).

The side pins of the engine are on M4 at a pitch of at least 0.192 um, because the M6 straps of the grid run out to the die edge. ``clk`` is on M5 at the middle of the south edge. The load port, the ring and both resets are on the west edge and the gradient port on the east edge, within the height of the spine, and the scan pins lie on the west edge below the load port. The engine routes its signals on M1 to M7, over the partitions on M7 only. M8 and M9 over the engine carry its supply mesh and are used for nothing else.

The tables below are generated by ``flow/handoff/pin_tables.tcl`` from the final databases of runs ``wga_top-signoff-12`` and ``wga_part-signoff-7`` and are rebuilt by ``make handoff``. Positions run along each edge from the lower left corner of the outline as drawn, so those of the partition hold in both of its orientations.

.. csv-table:: Pins of wga_top, by distance along the edge from the lower left corner of the outline
   :header-rows: 1

   Pin, Direction, Edge, Layer, Pins, Position (um)
   ``scan_in[10:0]``, input, west, M4, 11, 104.028 to 110.172
   ``scan_out[10:0]``, output, west, M4, 11, 104.604 to 110.364
   ``scan_en``, input, west, M4, 1, 108.252
   ``load_data[127:0]``, input, west, M4, 128, 118.620 to 143.388
   ``load_valid``, input, west, M4, 1, 124.764
   ``load_ready``, output, west, M4, 1, 128.412
   ``ring_in_data[15:0]``, input, west, M4, 16, 147.612 to 150.492
   ``ring_in_valid``, input, west, M4, 1, 150.684
   ``ring_out_data[15:0]``, output, west, M4, 16, 150.876 to 153.756
   ``ring_out_valid``, output, west, M4, 1, 153.948
   ``ring_rst_n``, input, west, M4, 1, 154.140
   ``rst_n``, input, west, M4, 1, 154.332
   ``ring_clk``, input, west, M4, 1, 154.524
   ``grad_data[127:0]``, output, east, M4, 128, 117.468 to 142.236
   ``grad_valid``, output, east, M4, 1, 117.660
   ``grad_ready``, input, east, M4, 1, 124.572
   ``clk``, input, south, M5, 1, 156.348

.. csv-table:: Supply pins of wga_top
   :header-rows: 1

   Pin, Use, Layer, Shapes
   ``VDD``, power, "M1, M2, M6, M8, M9", 580
   ``VSS``, ground, "M1, M2, M6, M8, M9", 575

.. csv-table:: Pins of wga_part, by distance along the edge from the lower left corner of the outline
   :header-rows: 1

   Pin, Direction, Edge, Layer, Pins, Position (um)
   ``og_wr_addr[8:0]``, input, north, M5, 9, 56.412 to 57.180
   ``og_wr_data[31:0]``, input, north, M5, 32, 57.276 to 60.252
   ``og_wr_sel``, input, north, M5, 1, 60.348
   ``og_wr_valid``, input, north, M5, 1, 60.444
   ``bc_act[23:0]``, input, north, M5, 24, 73.212 to 77.148
   ``bc_base[9:0]``, input, north, M5, 10, 73.500 to 77.340
   ``bc_scale[7:0]``, input, north, M5, 8, 73.788 to 77.916
   ``bc_first``, input, north, M5, 1, 73.884
   ``bc_rows[2:0]``, input, north, M5, 3, 74.652 to 77.820
   ``bc_init``, input, north, M5, 1, 74.748
   ``clk``, input, north, M5, 1, 75.564
   ``bc_valid``, input, north, M5, 1, 77.436
   ``bc_last``, input, north, M5, 1, 77.628
   ``bc_og_sel``, input, north, M5, 1, 77.724
   ``rst_n``, input, north, M5, 1, 78.012
   ``scan_en``, input, north, M5, 1, 78.108
   ``scan_out[1:0]``, output, north, M5, 2, 78.204 to 78.300
   ``part_busy``, output, north, M5, 1, 78.396
   ``ul_data[127:0]``, output, north, M5, 128, 91.932 to 104.124
   ``ul_data_valid``, output, north, M5, 1, 104.220
   ``ul_rd_addr[7:0]``, input, north, M5, 8, 104.316 to 104.988
   ``ul_rd_ready``, output, north, M5, 1, 105.084
   ``ul_rd_valid``, input, north, M5, 1, 105.180
   ``scan_in[1:0]``, input, north, M5, 2, 150.300 to 150.396

.. csv-table:: Supply pins of wga_part
   :header-rows: 1

   Pin, Use, Layer, Shapes
   ``VSS``, ground, M6, 19
   ``VDD``, power, M6, 18

Power
-----

The engine has one supply pair, ``VDD`` and ``VSS``. The chip grid meets it on its M9 straps. Each partition's grid ends in M6 supply pins, which the top's M7 straps join.

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition
     - Top
   * - M1, M2
     - rails every 0.54 um
     - rails every 0.54 um in the spine
   * - M5
     - pairs every 2.7 um
     - pairs every 2.16 um in the spine
   * - M6
     - pairs every 5.4 um, the supply pins
     - pairs every 5.4 um in the spine
   * - M7
     -
     - pairs of 0.544 um every 10.8 um, one pair straddling each partition's vertical centre line
   * - M8
     -
     - straps of 1.7 um every 2.7 um, VDD and VSS in turn, each over an M6 pin row of its rail
   * - M9
     -
     - straps of 1.7 um every 2.7 um, VDD and VSS in turn, a pair on each bump column

The top's share of the drop was judged with a model of the NPU's bump array, VDD and VSS bumps in a checkerboard at a pitch of 43.2 um, each a 16 um pad. Over the engine the array is 7 by 6 bumps centred on the die, 21 of each rail, and the south-west bump, centred at (26.757, 22.950) um, carries VDD. Each M9 pair stands with VDD west and VSS east of its bump column, so a pad covers three straps of its own rail whichever rail it carries. The analysis feeds each rail at 1,260 squares of 1.6 um that tile the covered straps (``flow/top/bumps.tcl``). A sparser bump array, or one whose columns do not fall between the straps of a pair, raises the drop, so the chip's bump plan must match this one or be analysed again.

.. list-table:: Static drop
   :header-rows: 1

   * - Rail
     - Partition, run ``wga_part-signoff-7``
     - Top, run ``wga_top-signoff-12``
     - Together
   * - ``VDD``
     - 0.51% (3.58 mV)
     - 0.81% (5.67 mV)
     - 1.32%
   * - ``VSS``
     - 0.49% (3.46 mV)
     - 1.23% (8.60 mV)
     - 1.72%
   * - limit
     - 1.0%
     - 2.0%
     - 3%

The top's worst points lie where the analysis draws a partition's current, at its M6 pin rows on its vertical centre line. The drop of the chip grid comes on top of these figures. The engine draws 231.2 mW at TT on the sustained workload (run ``wga_top-signoff-12``), of which each partition takes 50.0 mW (run ``wga_part-signoff-7``). The power of the SRAM macros is an estimate (4 mW per activation bank, 3 mW per gradient bank, 2 mW per output-gradient bank), so the power and the drop are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Requirement
   * - ``clk``
     - core clock
     - 1.25 ns in ``func``, 10 ns in ``shift``
   * - ``ring_clk``
     - ring clock
     - 10 ns in both modes, asynchronous to ``clk``, common to every node of the ring

``clk`` enters at the middle of the south edge. Three ``BUFx12f`` trunk buffers, the first at the port, carry it north through the column channel to the centre of the spine. On each side a spine buffer and a column buffer bring it to the hub buffers of the column's two partitions, and each hub stands beside a partition clock pin and drives that pin alone. The top's register tree hangs from the net at the spine centre. Inside the partition a buffer at the clock pin drives the tree's root, so the pin loads the hub with one buffer input. Clock wiring above the leaf level runs on M6 and M7 at the top and on M5 and M6 in the partition. The chip clock tree must be balanced to the ``clk`` port of each engine. The aged insertion delay from that port to every sink is at most 600 ps, to match the neighbouring engines, split as 250 ps to the partition clock pins, 300 ps inside a partition and 50 ps of margin. Skew is at most 100 ps over all sinks, 40 ps inside each level and 20 ps between the four partition clock pins.

.. list-table:: Late clock arrival
   :header-rows: 1

   * - Point
     - SS
     - FF
     - Run
   * - partition clock pins from ``clk`` (``u_part0`` to ``u_part3``)
     - 153.7, 148.2, 150.1, 144.4 ps
     -
     - ``wga_top-route-16`` (flow's extraction)
   * - ``u_part1/clk`` from ``clk``
     -
     - 97.4 ps
     - ``wga_top-signoff-12``
   * - partition registers from the partition clock pin, mean
     - 229.7 ps
     - 142.1 ps
     - ``wga_part-signoff-7``
   * - the top's core-domain registers from ``clk``, mean
     - 330.9 ps
     - 202.1 ps
     - ``wga_top-signoff-12``
   * - ring-domain registers from ``ring_clk``, mean
     - 78.7 ps
     - 46.2 ps
     - ``wga_top-signoff-12``
   * - latest clock pin, flat
     - 390.4 ps
     -
     - ``flat_timing``

The slow view of the partition of run ``wga_part-signoff-7`` gives 208.4 ps of latency from its clock pin. Flat timing on runs ``wga_top-signoff-12`` and ``wga_part-signoff-7`` reads a spread of 51.8 ps against 100 ps over the 23,436 clock pins of both levels. Inside each level it reads 35.4 ps for every partition and 50.3 ps for the top's own clock pins, against 40 ps. The third clean build (``make signoff`` at commit e699eb1, runs ``wga_top-signoff-15`` and ``wga_part-signoff-11``), whose top tree moves far registers to a nearer leaf and slows early clock gates after routing, reads 35.6 ps there, 45.9 ps over all clock pins and 384.7 ps of latest arrival; ``make handoff`` wrote a hand-off from that build too (28 files in its manifest), and the figures of this document's tables remain release 1.0's. The sign-off command reads 32.3 ps for the partition's registers (run ``wga_part-signoff-7``) and 49.1 ps for the top's (run ``wga_top-signoff-12``).

The grade script (``flow/grade.tcl``) reads the installed kit and writes the derates and limits below into ``build/grade``, and the SDCs of the flow source them. The script must therefore be run against the kit in use before those SDCs are read. The stand-alone hand-off SDCs carry them written in. Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF.

.. list-table:: Timing environment
   :header-rows: 1

   * - Item
     - Value
   * - Late derate on cell delays, clock and data
     - 1.092 (5% OCV and 4% aging)
   * - Late derate on nets
     - 1.05
   * - Early derate on cells and nets
     - 0.95
   * - SRAM macros (typical view only)
     - 1.144 late, 0.90 early
   * - Maximum transition
     - 60 ps on clocks, 150 ps on data
   * - ``clk`` uncertainty
     - 40 ps setup, 10 ps hold
   * - ``ring_clk`` uncertainty
     - 300 ps setup, 10 ps hold
   * - Hold uncertainty at SRAM clock pins
     - 17.2 ps

The SRAM macros have no fast view, so their 50 ps hold requirement is taken with the late macro derate, 1.144 x 50 ps = 57.2 ps. This adds 7.2 ps of hold margin at the inputs of a typical-only macro, set as hold uncertainty on the macro clock pins (``clk``, ``rclk`` and ``wclk``) in both modes at both levels.

The crossings between ``clk`` and ``ring_clk`` are bounded to one core period and have no hold check. ``scan_en`` is the exception in ``shift``, where its hold into the ring domain's scan flops and the ``ring_out_valid`` mask is checked against ``ring_clk``. Each reset input is bounded to one period of its domain from the port and has no hold check, so the chip need not time its resets to either clock.

The port budgets below are met by the chip wiring. They are measured from the mean clock arrival at the top's registers of the port's clock (table above), and the port registers of ``clk`` lie within 25.1 ps of that mean at SS and 25.7 ps at FF (run ``wga_top-signoff-12``). Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the engine
   * - ``load_valid``, ``load_data``, ``load_ready``
     - ``clk``
     - 680 ps in and out
   * - ``grad_valid``, ``grad_data``, ``grad_ready``
     - ``clk``
     - 500 ps in and out
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns in and out
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - shift clock of each chain
     - 4 ns in ``shift``, 750 ps in ``func`` for the core-domain scan ports

Reset and start-up
------------------

Both reset inputs, ``rst_n`` for the core and ``ring_rst_n`` for the ring, are asynchronous and active low. Each enters a two-flop synchronizer in its own domain, and all registers take their reset synchronously. The clock of a domain must therefore run while its reset is low. A core reset pulse that spans a rising edge of ``clk`` resets the whole engine, which holds its core reset for at least 16 ``clk`` cycles after ``rst_n`` rises. The ring reset has no stretch, so ``ring_rst_n`` must be low across a rising edge of ``ring_clk``.

At power-up the engine is started as follows:

#. Both clocks run, and ``rst_n`` and ``ring_rst_n`` are low across at least one rising edge of their clocks.
#. Both resets are released, in either order.
#. The flit sampled at the third ``ring_clk`` edge after ``ring_rst_n`` rises must be idle, and the first packet header can arrive at the fourth edge.
#. The host reads ``ID`` and sets ``CTRL.LOAD_EN`` once the DMA is ready to send its first header beat. A packet that reaches an engine whose core is still in reset, or whose ring side has not yet seen the core leave it, returns refused, and the host sends it again.

A reset of one domain alone is allowed during operation, with the effects given in the interface document (section Resets). After a core reset the DMA must discard any burst that it had started, because the load port has no other means of finding a burst boundary. A node in ring reset neither forwards nor acts on flits, so a ring reset of one engine breaks the ring for all four engines until it ends, and the packets caught by it are lost.

The host drives ``ring_in`` of the first engine, the ``ring_out`` of each engine drives ``ring_in`` of the next, and the last engine returns to the host. Engines are addressed by hop count, 0 for the first engine after the host, so they need no identity strap. Each node registers every flit once, so the four engines add four ``ring_clk`` cycles to the round trip of a packet of 10 flits, and the host time-out for a lost packet must exceed that round trip.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chain
     - Registers
     - Scan flops
     - Shift clock
     - Polarity at ``scan_out``
   * - 0 and 1
     - top, core domain
     - 2,660 each
     - ``clk``
     - as shifted in
   * - 2
     - top, ring domain
     - 109
     - ``ring_clk``
     - inverted
   * - ``3 + 2*p + i``
     - chain ``i`` of partition ``u_part<p>``
     - 2,259 each
     - ``clk``
     - inverted

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Every scan flop is ``SDFHx1_ASAP7_75t_R``, which has only an inverted output, so a chain of odd length returns its input inverted. The lengths are those of the sign-off netlists of runs ``wga_top-signoff-12`` and ``wga_part-signoff-7``. The project's ``scan_shift`` check shifted a pattern through all 11 chains of the top in 2,724 cycles on those netlists.

``scan_en`` is a static test signal. The tester raises it with the clocks stopped or running at the 10 ns shift period, shifts, and lowers it. The capture edge comes no earlier than one shift period after the fall, and ``scan_en`` rises again at least one shift period before the next shift edge. While ``scan_en`` is high every clock gate is open, the chip enables of all SRAMs are held off and ``ring_out_valid`` is held low. The shift mode times ``scan_en`` from its port against both shift clocks with the 4 ns port budget, and the functional mode holds it at 0.

Margins and open items
----------------------

.. list-table:: Worst slack
   :header-rows: 1

   * - Check
     - Partition, run ``wga_part-signoff-7``
     - Top, run ``wga_top-signoff-12``
     - Flat, ``flat_timing``
   * - setup at SS, ``func``
     - +203.1 ps
     - +25.5 ps
     - +19.6 ps
   * - hold at SS
     - +20.6 ps
     - +30.8 ps
     - +25.4 ps
   * - hold at FF
     - +0.19 ps
     - +3.8 ps (estimate)
     - +1.3 ps (estimate)
   * - setup at SS, ``shift``
     - +4,697.9 ps
     - +948.2 ps
     -

Flat timing (``flat_timing``) ran on the sign-off netlists and parasitics of runs ``wga_top-signoff-12`` and ``wga_part-signoff-7`` at SS and FF with the hand-off SDC and the 7.2 ps macro margin, and read +207.8 ps of setup at FF. The thin margins are these:

* The worst hold at FF of the partition lies on a scan path, from a drain shadow register to a PE shift register (``u_drain/g_shadow[0].value_q[46]`` to ``u_pe_array/g_row[1].g_col[1].u_pe/shift_q[5]``), across 45 ps of clock skew.
* The worst hold at FF of the top lies at a write-data pin of an activation bank (``u_act_store/g_bank[1]``), with the 7.2 ps macro margin taken. It rests on the bank's typical view, so it is an estimate.
* The worst setup of the top at SS starts at ``grad_ready`` and ends in the gradient output register (``u_unload/grad_data[116]``), with +25.5 ps against its 500 ps budget. The worst output path runs from ``u_part3`` to ``scan_out[10]``, with +45.0 ps against a core port's 750 ps budget, which the scan ports keep in ``func``.
* The worst data transition of the top is 146.2 ps at SS against 150 ps (run ``wga_top-signoff-12``).

All paths into or out of an SRAM macro rest on the typical-only view. The worst setup in ``shift`` lies on the scan enable at both levels, at a scan enable pin in the partition and from ``scan_en`` to ``ring_out_valid`` at the top. The sign-off DRC deck ran on 173 of the top's 864 windows (run ``wga_top-signoff-12``).

One target is missed and stands in the project's open items: the clock layers. The ``clock_layers`` check finds 239.51 um of partition trunk wire below M5 in 19 faults (run ``wga_part-route-9``) and 519.39 um of top trunk wire below M6 in 72 faults (run ``wga_top-route-16``), in short pieces near the pins, because the global router ignores the clock layer range. In the third and fourth clean builds they read 239.51 um in 19 faults (runs ``wga_part-route-11`` and ``wga_part-route-12``) and 516.61 um in 74 faults (runs ``wga_top-route-20`` and ``wga_top-route-21``); most of the top's faulty nets join pins that stand within 2 um, such as a clock gate and its balance buffer (runs/trunk_rip_1.rst). A trial that routes the trunk ahead of every other net (runs/trunk_ahead_1.rst) left the top's trunk without a fault on its own (run ``wga_top-trunk-8``) and with 8 faults on 5 nets, 160.45 um below M6, once the other nets were routed round it (run ``wga_top-trunk-11``). The flow now offers that route behind ``make TRUNK_AHEAD=1`` with the trunk held fixed (runs/trunk_ahead_2.rst): it left no fault at either level (57.81 um of pin access below M5 in the partition, run ``wga_part-trunk-15``; 147.29 um below M6 at the top, run ``wga_top-trunk-12``), but its one build did not pass sign-off, so it is not the default, and the hand-off's layouts are those of the fourth clean build. The spread of the top's own clock pins, 48.7 ps by the flow's extraction in release 1.0 (run ``wga_top-route-16``) against 40 ps (section Clocks), is met by the third clean build at 35.6 ps in flat timing.
