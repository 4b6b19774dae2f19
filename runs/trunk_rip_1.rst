Clock trunk repair by local rip-up on the routed databases (trial)
=================================================================

The project check clock_layers fails at both levels of the third clean build
(runs/signoff_clean_3.rst): 239.51 um of trunk wire below M5 in 19 faults on 13
trunk nets in the partition (run ``wga_part-route-11``), 516.61 um below M6 in 74
faults on 52 nets at the top (run ``wga_top-route-20``). Three attempts had missed
at each level (runs/wga_part_route_4.rst, runs/wga_part_route_5.rst,
runs/wga_top_route_5.rst). This record is a fourth, at both levels: repair only the
trunk nets that break the rule, on the routed database, after the full route.

The scripts are flow/trials/trunk_rip.tcl (procedures and the driver),
flow/trials/trunk_rip_pass.tcl (one pass, in a session of its own) and
flow/trials/trunk_rip_run.tcl (the runner); no flow stage calls them. Every run
below started from the routed databases of the third clean build
(``5_2_detail_route.odb`` of both levels, e699eb1), on 6 to 8 threads beside other
runs. The figures of trunk wire and of nets that break the rule are the trial's own
measure, which follows the check clock_layers (each segment along its centre line;
a piece over 1 um on a layer below the lowest clock layer, or more than 1 um a pin
in all): on the starting databases it read the check's 239.51 um and 516.61 um, on
13 and 52 nets.

What the routed wire showed first
---------------------------------

Before the trial, the low wire of the top's faulty nets was listed piece by piece.
Most faulty trunk nets at the top are short: a clock gate's output to the balance
buffer beside it (two pins 1 to 2 um apart), or a leaf buffer to four clock gates
packed within 2 um. The global route of such a net stays within one or two cells,
so its only guides are the pin cells' guides on M2 to M5, and the detailed router
joins the pins there directly:

.. code-block:: text

   clknet_leaf_1_clk   pins 5   (4 unload gates' CLK, leaf buffer Y, within 1.7 um)
     M3 253.224 149.724 .. 253.242 151.362   1.62 um
   u_unload/g_part[3].g_entry[2].entry_clk   pins 2 (gate GCLK, buffer A, 1.0 um apart)
     M2 252.738 110.106 .. 253.782 110.124   1.03 um

The rule of the level asks these nets to climb to M6 and come down again. Nothing
in the router's settings asks for that, so the trial blocks the lower layers round
them.

Method
------

1. Choose the trunk nets that break the rule.
2. Give each a region: its pins' bounding box grown by 0.5 um, or where that box
   is over 20 um on a side, a box of 2 um round each pin.
3. Every non-trunk net with wire below the lowest clock layer in a region loses
   its wire and is held out of the next route (made special, its pins and guides
   taken off it). Other trunk nets keep their wire.
4. Trunk step (a session of its own): the chosen nets lose their wire and get
   guides on the clock layers over their regions; blockages cover the layers below
   the lowest clock layer over the regions, less a window round every trunk pin,
   the supply grid's shapes, the macros, and the other trunk nets' wire grown by
   0.1 um; the router routes the chosen nets alone.
5. Nets step (a session of its own): the trunk is held (its wire copied into fixed
   special shapes, its pins taken off it) and the router routes the nets of step 3.
6. Where violations are left, a plain route of the whole design.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Variant
     - Router's result
     - Trunk nets that break the rule, trunk wire below the clock layers
   * - ``wga_top-trunk-1``
     - columns only: the nets with wire in each faulty pin's window (0.8 um) lose
       it, no blockage, trunk step only (117 trunk nets and 2,559 other nets routed
       again)
     - 0 violations after 2 iterations
     - 52 nets, 499.92 um (from 52, 516.61 um): the router joins close pins low
       again once the columns are free
   * - ``wga_part-trunk-6``
     - as ``wga_top-trunk-1`` (42 trunk nets, 873 other nets)
     - stopped in iteration 2 with ``DRT-1231`` (a pin without access point)
     -
   * - ``wga_top-trunk-2``
     - regions and blockages; windows the pin's own bounding box; 2 iterations
     - 40,360 violations: via enclosures on the pins overlap the blockages
     - 0 nets, 260.52 um
   * - ``wga_top-trunk-3``
     - windows the pin's box grown by 0.2 um, at most 0.8 um across; 2 iterations
     - 19,193 violations: spacing and end-of-line to blockages that abut other
       trunk nets' wire
     - 7 nets, 331.08 um
   * - ``wga_part-trunk-7``
     - as ``wga_top-trunk-3``, with 0.1 um of clearance round other trunk nets'
       wire; 2 iterations (13 trunk nets, 9,515 other nets, 55 regions)
     - 239, then 166 violations (82 on M2 beside the supply rails, 69 on M4)
     - 2 nets, 183.76 um
   * - ``wga_top-trunk-4``
     - as ``wga_part-trunk-7`` (52 trunk nets, 16,172 other nets, 356 regions)
     - 2,408, 560, then about 96 violations from iteration 8 on; stopped
     -
   * - ``wga_top-trunk-5``
     - windows grown by 0.35 um, at most 0.95 um across; 24 iterations
     - 875, then 18 violations from iteration 5 on (M5, trunk wire against
       blockage edges)
     - 32 nets, 427.12 um: windows of packed clock gates join into open areas, and
       pieces of 1.0 to 3.4 um run through them
   * - ``wga_part-trunk-8``
     - as ``wga_top-trunk-5``
     - 255, 100 violations, then stopped in iteration 2 with ``DRT-1231``
     -
   * - ``wga_top-trunk-6``
     - windows of different pins cut apart by 0.1 um of blockage (647 pairs; 316
       pairs of pins stand too close, mostly a buffer's input and output)
     - 3,792, then 434 violations from iteration 10 on; stopped
     -
   * - ``wga_part-trunk-9``
     - the driver as in Method, windows as ``wga_part-trunk-7``, trunk step of up
       to 24 iterations
     - 239 violations, then stopped in iteration 2 with ``DRT-1231``; run again
       with that pin's net held as well, stopped at the same pin; stopped
     -
   * - ``wga_part-trunk-10``
     - the driver as in Method, windows as ``wga_part-trunk-7``; trunk step of 2
       iterations
     - trunk step: 166 violations, 2 nets, 183.76 um; nets step (9,515 nets):
       7,861, 612 violations, then stopped with ``DRT-1231`` at
       ``u_drain/g_shadow[1].value_q[150]$_DFF_P_/D``
     - the round's database was not kept: 13 nets, 239.51 um
   * - ``wga_top-trunk-7``
     - the driver, windows as ``wga_top-trunk-4``; trunk step of 5 iterations
     - trunk step: 134 violations (66 on M5), 13 nets, 330.46 um; nets step (16,172
       nets): 10,409, 767 violations, then stopped with ``DRT-1231`` at
       ``u_unload/g_part[3].g_entry[2].entry_data[77]$_DFF_P_/SI``
     - the round's database was not kept: 52 nets, 516.61 um

``wga_part-trunk-6``, ``wga_part-trunk-8`` and ``wga_part-trunk-9`` stopped at the
same pin, ``u_drain/g_lane[1].u_convert/magnitude_1[35]$_DFF_P_/D``. The second
trunk step of ``wga_part-trunk-9``, with that pin's net held as well (the driver
retries so), stopped there again: the router wants an access point for the pin even
while it is off its net.

Outcome
-------

The fourth attempt missed at both levels, and is not in the flow. Blocking the
layers below the clock layers round the faulty nets is what moves them up (52 to 13
nets at the top, 13 to 2 in the partition, in the trunk step alone), but three
limits of the router stop it short:

- The blockages must leave windows at the pins. Windows big enough for the via
  stacks beside the supply rails and straps join where clock gates stand packed,
  and the trunk runs low through them; windows cut apart leave violations that the
  router cannot clear (434 left).
- The router clears fewer violations against blockage edges than against wires:
  every variant that kept the trunk off the lower layers left 18 to 166 violations.
- Routing the cleared nets back around the held trunk stops in the tool
  (``DRT-1231``) at both levels, where the trunk's via stacks take the access
  points of a neighbouring pin inside a window.

The faults sit where a clock gate and its balance buffer, or four gates and their
leaf buffer, stand within 2 um of one another. Keep-outs of six sites round the
trunk cells (0.32 um, third attempt at the top, runs/wga_top_route_5.rst) made no
difference; room of several micrometres has not been tried, and the partition's
M4 runs of up to 9.8 um between two pins outside the trunk's guides suggest that
distance alone would not lift such a net either.
