Clock trunk routed ahead of the signal route, in the flow
=========================================================

runs/trunk_ahead_1.rst tried the method as a trial outside the flow: route the
clock trunk before any other net, from a via stack at each trunk pin to a pin box
on the lowest clock layer and then on the clock layers alone, and hold it through
the signal route. Its last run (``wga_part-trunk-14``) stopped at the start of the
signal route, on a patch (``RECT``) in a trunk net's wire that the Tcl decoder
could not read. This record covers the fix and the first runs with the method in
the flow.

Change (commit 9019bb8)
-----------------------

- The procedures moved to flow/scripts/trunk_ahead.tcl, the two trunk steps of
  each level became flow stages ``5_2_trunk_stacks`` and ``5_2_trunk_upper``
  (flow/part/ and flow/top/, listed in each level's route.mk), and each level's
  ``5_2_detail_route.tcl`` now reads ``5_2_trunk_upper.odb`` and holds the trunk
  nets fixed through the signal route and the antenna repair
  (``trunk_fix``, ``trunk_unfix``). Nets with a port or a pin of a block are left
  to the signal route, as in the trial (1 in the partition, 6 at the top).
- ``trunk_wire_type``, which encodes a trunk net's wire again with FIXED paths
  (the router reads a net as fixed only from its encoded wire), now takes
  patches: their offsets come from the wire's raw words (``dbWire getOpcode`` and
  ``getData``: a RECT word and three operand words), the k-th patch of the decoder
  being the k-th there. Beside the shape check it now also requires the raw words
  to come out the same, with only the wire type of the words that start a path
  masked off.
- The self-test (flow/scripts/trunk_ahead_selftest.tcl, ``make
  check-trunk-selftest``, part of ``make test``) adds two patches to its synthetic
  wire and a second bad copy that drops them. Output at 9019bb8:

  .. code-block:: text

     selftest: round trip PASS (13 operations)
     selftest: bad copy FAILED as it must: trunk route: bad has other shapes once encoded as FIXED
     selftest: bad copy without patches FAILED as it must: trunk route: bad2 has other raw words once encoded as FIXED

- ``5_2_detail_route.tcl`` snapshots the trunk nets' shapes before the signal
  route and prints how many changed after it.

Partition (run ``wga_part-trunk-15``)
-------------------------------------

A clean ``make signoff`` at fea3db9 was started in a fresh clone to see a whole
rebuild early; it was stopped during the partition's detailed route to give its
cores to this run, and decided nothing else. Its stages up to
``5_1_global_route`` have the same inputs at 9019bb8 (the change touches only the
stages from ``5_2``), so its folder was copied into a checkout of the change and
``make`` went on from there: the trunk stages and the signal route ran, the
earlier stages were not run again. 8 threads; another 8-thread run shared the 15
cores for about 25 of the signal route's 64 minutes.

.. code-block:: text

   trunk stacks: 123 trunk nets, 677 pins                 (0 violations, 6 min 44 s)
   trunk upper: 123 trunk nets, 677 pin boxes, 1087 shapes of the stacks joined to them
   trunk upper: 64 pin boxes where the stack and the upper part end apart, joined
                                                          (0 violations, 8 min 57 s)
   signal route, violations by iteration: 13423, 1458, 949, 21, 3, 3, 0   (64 min 15 s)
   trunk route: 0 of 123 trunk nets changed by the signal route
   [INFO ANT-0002] Found 0 net violations.
   clock_layers: PASS 124 trunk and 420 leaf clock nets, 57.81 um of trunk wire below M5

The clock layer check on the routed database passes: from 239.51 um below M5 in
19 faults (the fourth clean build, run ``wga_part-route-12``) to 57.81 um of pin
access and no fault. The longest pin access of one net is 2.42 um over its 24
pins (``clknet_4_10__leaf_clk_regs``). The same checkout went on to the final
partition (setup +194.16 ps at SS, hold +2.31 ps at FF by the flow's report, from
+192.8 and +0.19 ps).

Top (run ``wga_top-trunk-12``)
------------------------------

The same checkout went on with ``make signoff``: the partition's final database,
GDS and views, then the top from synthesis, on 8 threads a stage, with the clean
build of runs/signoff_clean_5.rst sharing the machine.

.. code-block:: text

   trunk stacks: 225 trunk nets, 1078 pins                (0 violations)
   trunk upper: 225 trunk nets, 1078 pin boxes, 1852 shapes of the stacks joined to them
   trunk upper: 38 pin boxes where the stack and the upper part end apart, joined
                                                          (0 violations)
   signal route, violations by iteration: 11707, 1044, 538, 34, 2, 2, 0   (28 min 24 s)
   trunk route: 0 of 225 trunk nets changed by the signal route
   [INFO ANT-0002] Found 0 net violations.
   clock_layers: PASS 231 trunk and 617 leaf clock nets, 147.29 um of trunk wire below M6

From 516.61 um below M6 in 74 faults on 52 nets (the fourth clean build, run
``wga_top-route-21``) to 147.29 um of pin access and no fault; the longest pin
access of one net is 3.84 um over its 26 pins (``clknet_4_5__leaf_clk_regs``).
