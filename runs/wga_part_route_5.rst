Trunk-first detailed route of the partition (trial)
==================================================

The partition's clock trunk still had 239.51 um of wire below M5 in 19 faults after
the global-route stage routed the trunk nets again alone on M5 and M6 (run
``wga_part-route-9``, runs/wga_part_route_4.rst): the detailed router lays
pin-access jogs and short runs between two pins at one height outside the guides,
and no setting of this router bounds one net's layers. This record tries the second
way: the detailed router routes the trunk first, alone, with every layer below M5
blocked except round the trunk's pins, and the other nets route afterwards around
the trunk held fixed. The scripts are flow/trials/trunk_route.tcl and
flow/trials/trunk_pass.tcl; no flow stage calls them.

All runs below started from the global-route database of the second clean build
(runs/signoff_clean_2.rst), whose stages up to ``5_1_global_route`` are those of
a50e485, on 6 or 8 threads.

Method
------

1. Trunk pass, in an OpenROAD session of its own: every signal net other than the
   124 trunk nets (``clock_trunk_nets``, as the check clock_layers walks them) is
   made special, its guides are kept aside and its pins are taken off it; blockages
   cover M2, M3 and M4 over the whole die except a window round each trunk pin; the
   trunk alone is routed on M2 to M6; the blockages are removed and the held nets
   get their pins and guides back.
2. Other nets: each trunk net's wire is copied into special shapes of the same
   net, its ordinary wire is detached and its pins are taken off it, and the
   detailed router routes everything else. The trunk then gets its wire and pins
   back.

Three faults of the tools shaped this:

- With ``pin_access`` run before the blockages were laid, the router ignored them
  altogether (on the flow's small test design, a trunk routed on M5 under a blockage
  of all of M5); it reads blockages only when it first reads the design, so the
  trunk pass runs in a session of its own.
- With the other nets' pins still on their (special) nets, the router stopped with
  ``DRT-0300 Preferred access point is not found`` at its end, since the blockages
  leave no access to them.
- With the trunk's pins still on its special nets in step 2, the router stopped with
  a segmentation fault in ``odb::dbITerm::setAccessPoint`` while writing its result,
  after 35 minutes of routing (run ``wga_part-trunk-1``). The same database with the
  trunk's pins taken off did not (runs ``wga_part-trunk-4``, two iterations each, the
  first reproducing the fault).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Trunk route
     - Trunk wire below M5
     - Faults of the trunk
   * - ``wga_part-trunk-1``
     - one round each pin shape, 0.36 um a side
     - 0 violations after 28 minutes; the route of the other nets converged to 0
       violations and then stopped with the segmentation fault above
     - 157.12 um
     - 4: pieces of 1.04 to 1.19 um on M2 to M4, and one net with 2.16 um for 2 pins
   * - ``wga_part-trunk-2``
     - as above, each at most 0.9 um across
     - 0 violations
     - 157.07 um
     - the same 4
   * - ``wga_part-trunk-3``
     - one round each pin's bounding box, at most 0.9 um across
     - 0 violations
     - 157.94 um
     - 5: pieces of 1.01 to 1.44 um
   * - ``wga_part-trunk-5``
     - as above, at most 0.7 um across
     - 3 violations left through 36 iterations; stopped
     -
     -

The figures of the trunk wire count the trunk pass's database, where the leaf nets
have no wire yet; the clock_layers check there fails on those as well, which the
table leaves out.

The faults lie where clock gates stand packed: the eight scale-line gates of the
output-gradient store's two sets (``u_og_store/g_set[*].g_block[*].u_scale_gate``)
stand within a few micrometres of one another, on four trunk nets. Each gate's clock
pin is 0.54 um wide (an M2 bar and M1 stubs), so the windows of gates less than 1 um
apart join across nets, and the trunk of one net runs through the window of another
net's pin: the 1.44 um piece on M4 of ``clknet_leaf_3_clk`` lies in windows of four
other gates. Smaller windows left pins that the trunk could not reach without a
violation.

Against the 239.51 um and 19 faults of the flow's route, the trunk-first route left
34% less trunk wire below M5 and 5 faults, but only on its own: the complete route
of the other nets with the trunk held was seen to converge once (``wga_part-trunk-1``)
and to fail in the tool as it wrote the result.

Outcome
-------

The trial is not in the flow: it costs a second detailed route of the whole die
(28 minutes for the trunk alone, where the flow's route takes about 40), it misses
the check where gates are packed, and the one complete route of the other nets
stopped in the tool. The check stays open in signoff/pending. What would clear the
faults at their cause is to keep the clock gates of one trunk net apart from those of
another in placement, or to route the trunk nets in groups whose windows do not
meet.
