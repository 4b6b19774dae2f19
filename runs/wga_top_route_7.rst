Top: scan enable hold and the top's own clock spread
====================================================

The second clean build's top (runs ``wga_top-route-17`` and ``wga_top-signoff-13``,
record ``runs/signoff_clean_2.rst``) missed hold in the shift mode at the scan
enable, and its own clock pins spread 62.0 ps at SS in flat timing against the
40 ps of a level. This record follows both to their causes. The trials ran in a
folder of their own, from the placed top of that build (``3_4_detail_place.odb``,
whose stages are unchanged since), on its partition views; the tables name the
commit of the scripts that each ran.

Scan enable hold
----------------

Sign-off (``wga_top-signoff-13``) missed 22 endpoints by up to 23.5 ps at FF and
11.5 ps at TT, all ``SE`` pins of ``u_load/entry``, one buffer pair from the port:

.. code-block:: text

   186.1   ^ u_unload/g_part[3].g_entry[1].entry_data[83]$_DFF_P_/CLK   (reference register)
     0.0     input external delay
   230.0   v u_load/entry[0][100]$_DFFE_PP_/SE    (scan_en, input6491, wire7009)
   237.8   ^ u_load/entry[0][100]$_DFFE_PP_/CLK
   253.5     data required time (10 ps uncertainty, 5.7 ps hold)
   -23.5     slack (VIOLATED)

The flow's own reading of the same routed database (functional SDC, enable freed,
FF alone, flow extraction) was -12.7 ps: with one corner loaded the mean-arrival
rule picked a reference clocked at 197.0 ps, with both corners one at 186.0 ps,
next to sign-off's 186.1 ps. The flow's hold repair had seen these endpoints and
left them: ``RSZ-0064`` after the tree (4,318 buffers, worst -26.2 ps against its
15 ps margin) and at global route (139 buffers, worst -33.2 ps), both at
``u_load/entry[0][90]/SE``. The repair does not make a setup miss worse, and every
enable path missed setup in the functional SDC that the flow repairs with:

.. code-block:: text

   scan_en (ring_clk, 4 ns input delay) -> u_load/entry[0][100]/SE   -3006.1 ps   (1.25 ns crossing bound)
   scan_en (clk, 0.75 ns budget)        -> u_part1/scan_en           -2907.8 ps   (2.2 ns buffer chain)

The functional budget of 0.75 ns is not the enable's: capture comes at least one
shift period after the enable falls (specification, section Scan). The functional
SDC now gives the enable the shift mode's 4 ns into a 10 ns period, written as
-4.75 ns against the 1.25 ns clock (for the ring-relative delay too, under the
crossing bound), and the flow's hold repair adds 50 ps of hold margin on the
enable against its reference register (commit 3d459c8). Sign-off holds the enable
at 0 in that mode, so its functional timing is unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Hold repair after the tree
     - Hold repair at global route
     - Shift-mode hold at sign-off (FF)
   * - ``wga_top-route-17``
     - a40c763
     - 4,318 buffers, -26.2 ps left (RSZ-0064)
     - 139 buffers, -33.2 ps left (RSZ-0064)
     - -23.5 ps (``wga_top-signoff-13``)
   * - ``wga_top-route-18``
     - 749d75d
     - 4,322 buffers, +15.0 ps
     - 47 buffers, +15.0 ps
     - +6.9 ps (``wga_top-signoff-14``)

The top's own clock spread
--------------------------

On the routed top of ``wga_top-route-17`` (flow extraction, SS), grouped by the
clock gate above each register:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Earliest (ps)
     - Latest (ps)
   * - load data gate (128)
     - 340.4
     - 350.0
   * - 8 scale-line gates (1,024)
     - 347.6
     - 368.2
   * - 16 unload entry gates (2,048)
     - 349.3
     - 364.7
   * - ungated registers (2,120)
     - 361.2
     - 400.8

Two causes stood out. The latest pin, ``u_unload/event_line[23]`` at 400.8 ps (slew
55.2 ps), hung on leaf ``clkbuf_leaf_159_clk_regs`` 57 um from the leaf's eight
other registers, whose pins that wire made 10 ps later than the rest of the tree;
23 leaf nets held a register more than 20 um from their driver at the tree stage. And every gate
came early, as in ``runs/wga_top_route_6.rst``.

The tree stage now moves a register that lies more than 15 um from the centre of
the other registers of its leaf net to the leaf net of the same tree whose
registers' centre is nearest, where that is 5 um closer or more; 37 registers
moved (18 ungated, 18 in scale lines or unload entries, one in the ring tree), and
the latest register at the tree stage went from 389.6 to 379.8 ps. The ECO stage
after routing then slows early gates by cell flavour, without new wires (specification,
section Clock trees). On the routed database of ``wga_top-route-17``
alone, the root buffer's step from SLVT to LVT added 7 to 9 ps and from LVT to RVT
11 to 14 ps, and the spread went from 60.4 to 45.5 ps, held by the 400.8 ps pin
that only the tree stage moves.

``wga_top-route-18`` (commit 749d75d) has both. Its ECO stage read the top's own
pins from 339.9 to 376.4 ps and slowed one gate (the load data gate) to 31.6 ps.
Flat timing on its sign-off files (``wga_top-signoff-14`` with the partition of
``wga_part-signoff-10``) read 40.0 ps, 344.7 to 384.7 ps, the latest at the clock
pin of bank 1: the flow had read the banks 13.2 ps earlier (371.5 against 384.7
ps). The flow's parasitics did not reach the four bank clock nets at all:

.. code-block:: text

   Found 449 unannotated drivers.
    clk_leaf_u_act_store/g_bank\[0\].u_sram/u_macro/Y
    ...
   Found 3 partially unannotated drivers.
    clkbuf_4_13__f_clk_regs/Y
     clk_leaf_u_act_store/g_bank\[1\].u_sram/u_macro/A

The tree stage had named each bank's buffer and net after the bank's instance
path, and ``read_spef`` takes the slashes as hierarchy. They now take indexed
names (``clk_leaf_bank_N``, ``clk_bank_N``; commit e699eb1). The other unannotated
drivers are the tree builder's dummy loads and tie outputs, which drive no net.
With the banks seen, the ECO stage slowed nine root buffers and read 35.6 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Flow, before the ECO (ps)
     - Flow, after the ECO (ps)
     - Flat timing, SS (ps)
   * - ``wga_top-route-17``
     - a40c763
     - 48.7 (release flow on this netlist)
     - 
     - 62.0, 340.4 to 402.4
   * - ``wga_top-route-18``
     - 749d75d
     - 36.5 (banks not seen)
     - 31.6 (banks not seen)
     - 40.0, 344.7 to 384.7
   * - ``wga_top-route-19``
     - e699eb1
     - 44.8
     - 35.6, 349.1 to 384.7
     - 35.6, 349.1 to 384.7

Flat timing of ``wga_top-route-19`` ran on the sign-off command's netlist and
parasitics of the top alone (``signoff run --only parasitics,layout``, run
``wga_top-parasitics-1``) with the partition of ``wga_part-signoff-10``: SS setup
+10.4 ps, hold +20.7 ps, insertion 384.7 ps, spread 45.9 ps over all 23,436 clock
pins; FF setup +203.1 ps, hold +1.3 ps. Sign-off of ``wga_top-route-18``
(``wga_top-signoff-14``) passed every check but two that the trial folder itself
failed: ``levels`` (no partition sign-off run in that folder had judged the
partition's GDS) and ``record`` (figures against runs/signoff.csv: hold +6.9 ps
where -23.5 ps was recorded, and 31 mW of power where the partitions' power was
left out for want of their sign-off report). Its drc and lvs passed on a GDS
streamed with the partition, and its sign-off skew read 37.6 ps.

The tree's trunk wire below M6 is unchanged by both fixes: 516.61 um in 74 faults
on ``wga_top-route-18`` (project check ``clock_layers``), against 532.41 um in 79
on ``wga_top-route-17``.

A weakness found on the way: in the ECO stage, after flavour swaps, both
``worst_slack -max`` and ``report_worst_slack -max`` read -1046.7 and -1015.6 ps
where the worst path of every path group read +28.1 and +24.2 ps
(``find_timing_paths``), which a fresh session confirmed. The stage now reads worst
slacks from the paths.
