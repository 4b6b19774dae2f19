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

Sign-off of that build (runs ``wga_part-signoff-13``, ``wga_top-signoff-17``)
-----------------------------------------------------------------------------

The same ``make signoff SIGNOFF_ARGS=--record`` went on to the sign-off command
at both levels and the project's checks (its ``--record`` wrote to that checkout's
runs/signoff.csv, which is not taken into the project's, since neither level
passed).

Partition: ``SIGNOFF FAIL wga_part (not signed off): 27 passed; failed:
routing``. Every other check passed, with setup +202.1 ps at SS and hold +2.3 ps
at FF by the sign-off command's own timing:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1319 s
           fail rules/Lef58EolKeepOut/M5: 3 in .../signoff/wga_part/routing/violations.txt:
           clknet_4_5__leaf_clk_regs at 52.944 98.560 um, clknet_4_5__leaf_clk_regs at 52.956 98.560 um,
           clknet_4_5__leaf_clk_regs at 52.968 98.560 um

The three markers are one place, a gap of 0.042 um between two pieces of one trunk
net on one M5 track (x 52.944 to 52.968 um): the M5 enclosure of the upper part's
M5-M6 via ends at y 98.539 um, and that of the stack's M4-M5 via starts at
98.581 um, the marker's own extent. Neither route could see it: the
upper part's router took the stack's shapes as pin shapes of its own net, and the
signal route does not judge two shapes that are both fixed. The gap lies inside
the end-of-line keep-out of M5's line ends (the technology LEF's
``LEF58_EOLKEEPOUT`` on M5).

Fix: the upper step now looks for such gaps, along one track between two pieces of
equal width of one trunk net on the clock layers, up to 0.2 um, and fills each
with a piece of the layer where no other shape on the layer comes within its
spacing; after the fill none may be found (``trunk_gaps``, ``trunk_bridge_gaps``
in flow/scripts/trunk_ahead.tcl). Run on this build's databases, the search finds
the marked gap and three more in the partition (two on M5 of 0.101 and 0.089 um,
one on M6 of 0.050 um, which the check did not mark), and three at the top (M6 and
M7, 0.074 to 0.162 um, none marked): the search is seen to find the fault that
sign-off found. On the same databases before the signal route, the fill filled all
4 and 3 gaps and left none open.

Top: ``SIGNOFF FAIL wga_top (not signed off): 27 passed; failed: slack, levels``.
Routing, drc (173 of 864 windows) and lvs passed; ``levels`` failed on the
partition's report; setup missed by 0.95 ps at SS on one endpoint:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 159 s
           fail setup/func/SS: -0.000949 ns (at least 0), load_valid to u_load/entry[0][59]$_DFFE_PP_/D;
           1 of 11599 endpoints miss, by 0.000949 ns in all

The flow's own figure for the top was +5.4 ps setup and +2.1 ps hold (report of
``6_2_final``), against +24.2 ps and +7.4 ps in the fourth clean build: the
top's placement and repair came out otherwise on the new partition views, and the
input path from ``load_valid`` has lost the margin it had. Sign-off's hold at FF
is +2.1 ps (+7.4 ps in the fourth clean build). This is the top's own logic, not
trunk wire; it is open.

Project checks of that build (``make -k checks`` within ``make signoff``):

.. code-block:: text

   four_state: PASS no unknown value on 15 control outputs, cycles 32 to 2064
   slvt_share: PASS 23.9% SLVT in wga_part (11050 of 46200 placed cells, limit 35%)
   slvt_share: PASS 13.0% SLVT in wga_top (4021 of 30928 placed cells, limit 35%)
   utilization: PASS 53.8% in wga_part (cells 5913 um2, macros 1826 um2, core 14390 um2, target 54%, routed limit 52 to 56%)
   channels: PASS widest channel 10.422 um (limit 12 um), spine 56.160 um, orientations MX MX R0 R0
   clock_layers: PASS 124 trunk and 420 leaf clock nets, 57.81 um of trunk wire below M5
   clock_layers: PASS 231 trunk and 617 leaf clock nets, 147.29 um of trunk wire below M6
   scan_shift: PASS 2 chains of 2259 to 2259 flops, 2323 shift cycles
   scan_shift: FAIL simulation ran past 1800 s

The top's scan shift check did not finish within its 1800 s limit: its
simulation (one process) shared the machine with an 8-thread detailed route and
the sign-off command's DRC for the whole of its run, and was not run again; it
passed on the fourth clean build's top. It counts as failed here.

.. code-block:: text

   flat_timing ss: FAIL setup -13.2 ps (TNS -38.7), hold 12.5 ps, 0 drivers without parasitics,
     insertion 399.2 ps (limit 600), spread 60.9 ps (limit 100) over 23436 clock pins,
     level spread at most 42.0 ps (limit 40), wga_top spread 42.0 ps over the 40 ps level limit
   flat_timing ff: PASS setup 184.2 ps (TNS 0.0), hold 1.9 ps, 0 drivers without parasitics

Flat timing at SS fails as well: setup -13.2 ps and the spread of the top's own
clock pins 42.0 ps against 40 (35.6 ps and +10.4 ps in the fourth clean build).
The top's trim stage began from a spread of 52.7 ps (44.8 ps in the fourth
build). Which part of the change in the top's clock tree comes from the trunk's
new wire (via stacks and M6-M7 routes in place of the router's) and which from
the new partition views was not separated.

Gap fill (run ``wga_part-trunk-16``)
------------------------------------

The partition was routed again with the gap fill, from the same global-route
database (a copy of the folder of ``wga_part-trunk-15`` up to ``5_1``), with the
gap fill of commit 14a0ccf in a state before the ``TRUNK_AHEAD`` switch: the trunk
route was then the default, and the procedures differed from 14a0ccf's only in
their header comment; 8 threads, beside the sign-off and checks of the build
above. The upper step's output:

.. code-block:: text

   trunk upper: 64 pin boxes where the stack and the upper part end apart, joined
   trunk route: 4 gaps of at most 200 dbu along a track in trunk wire on M5, M6, 4 filled, 0 left open

The signal route left the same counts by iteration as ``wga_part-trunk-15``
(13423, 1458, 949, 21, 3, 3, 0) in 79 minutes, changed no trunk net, and the
final partition has setup +194.16 ps and hold +1.75 ps by the flow's report. On
the final database, ``clock_layers`` passes with the same 57.81 um, and
``trunk_gaps`` finds no gap on M5 or M6. The sign-off command's routing check
alone on that final database (``signoff run signoff/wga_part.toml --only routing
-j 12``, its own output folder) passes:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 327 s
   SIGNOFF PARTIAL wga_part (not signed off): 1 passed; not run: lock, design, ...

The rest of sign-off was not run on this partition, and no top was built on it.

What is open
------------

- The partition with the gap fill has passed only sign-off's routing check; the
  rest of sign-off, and a top on its views, have not run.
- The top's setup at SS on the input ``load_valid`` (-0.95 ps at sign-off), which
  needs margin at the top's own repair.
- The top's scan shift check, which timed out under load and was not run again.
- One ``make TRUNK_AHEAD=1 signoff`` from a clean checkout. Until it passes, make's
  default is the route of the fourth clean build (``TRUNK_AHEAD=0``), whose
  figures the README reports, and the clock trunk layer items stay in
  signoff/pending.

Other runs
----------

A clean ``make signoff SIGNOFF_ARGS=--record`` of commit 9019bb8 in a fresh clone
was started beside ``wga_part-trunk-15``'s continuation, to be the clean build of
the method; it was stopped during the partition's detailed route, once that build's
partition sign-off had failed, having left the same violation counts in the first
two iterations (13423 and 1458) as ``wga_part-trunk-15``. It decided nothing else.
