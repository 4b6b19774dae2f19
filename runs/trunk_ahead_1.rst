Clock trunk routed ahead of the signal route (trial)
====================================================

Since commit 9019bb8 the method is in the flow and its scripts lie elsewhere:
flow/trials/trunk_ahead.tcl is flow/scripts/trunk_ahead.tcl, the level scripts
are the stages flow/{part,top}/5_2_trunk_{stacks,upper}.tcl, and the self-test
is flow/scripts/trunk_ahead_selftest.tcl; runs/trunk_ahead_2.rst records the runs
made with it. The paths below are those of the trial.

The project check clock_layers fails at both levels of the fourth clean build
(runs/signoff_clean_4.rst): 239.51 um of trunk wire below M5 in 19 faults on 13
trunk nets in the partition (run ``wga_part-route-12``), 516.61 um below M6 in 74
faults on 52 nets at the top (run ``wga_top-route-21``). Four attempts had missed
(runs/wga_part_route_4.rst, runs/wga_part_route_5.rst, runs/wga_top_route_5.rst,
runs/trunk_rip_1.rst). This record is a fifth: route the trunk completely before
any other net, on the clock layers, then route the other nets around it.

The scripts are flow/trials/trunk_ahead.tcl (procedures) and
flow/trials/trunk_ahead_{top,part}_{stacks,upper}.tcl (the two trunk steps of each
level); no flow stage calls them, and the file's header says how a level's
detailed-route stage takes them in. The trial runs started from the global-route
databases (``5_1_global_route.odb``) of the fourth clean build, on 8 threads. The
machine these runs lay on was replaced afterwards, so their databases are gone;
the figures below are those read off them at the time, by the project's check
(``flow/checks/clock_layers.tcl``) and by ``check_drc`` over the whole die.

Method
------

Trunk nets are the check's own (``clock_trunk_nets``) less those with a port or a
pin of a block: 225 of 231 nets with 1,074 pins at the top, 123 of 124 with 677
pins in the partition. The nets left out keep the flow's route.

1. Stacks. Every trunk pin gets a pin box on the lowest clock layer (M6 at the
   top, M5 in the partition), the size of the largest default-via enclosure there,
   centred on a track of the layer below across and of the layer above along, and
   kept clear of the supply grid (0.1 um on its own layer, 0.05 um on the layer
   below, not under the grid of the layer above) and of other boxes (along and
   across: 0.2 and 0.1 um at the top, 0.6 and 0.1 um in the partition; 0.2 and 0.3
   left a short there that the router could not clear, 1.0 left no room). On a
   scratch copy with every other net's wire removed, each pin is its own net from
   the pin to a port on its box, routed by ``global_route`` and
   ``detailed_route`` from M2 up to the lowest clock layer; zero violations are
   required.
2. Upper part. On a second scratch copy, each trunk net is one net over its boxes,
   routed on the clock layers only; zero violations are required.

The wire of both parts is appended to the trunk nets of the design; where the
stack and the upper part end at different points of a box, a piece of the lowest
clock layer joins the two points.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - outcome
   * - ``wga_top-trunk-8``
     - top, both trunk steps
     - 0 violations in each step (about 7 minutes together); ``check_drc`` 0
       markers; clock_layers on the trunk alone: 141.6 um below M6 in pin access,
       no fault
   * - ``wga_part-trunk-11``
     - partition, both trunk steps (clearances 0.6 and 0.1 um)
     - 0 violations in each step (about 4 minutes); clock_layers on the trunk
       alone: 59.77 um below M5, no fault
   * - ``wga_top-trunk-9``
     - top, signal route with the trunk held as special wiring of its nets
       (pins taken off, wire kept aside and put back after)
     - 0 router violations; clock_layers PASS, 192.89 um below M6, no fault. But
       the router's checks against special shapes are partial: in a probe window
       of 20 x 60 um, ``check_drc`` found 85 corner, end-of-line and spacing
       markers between trunk and signal wires, of which the router had seen 15;
       sign-off's routing check failed, and extraction found 6 trunk nets open
       where a piece laid over a whole pin box met a stack in its middle
   * - ``wga_part-trunk-12``
     - partition, the same as ``wga_top-trunk-9``
     - clock_layers PASS, 59.77 um below M5, no fault; not taken further, for the
       faults the top run showed
   * - ``wga_top-trunk-10``
     - top, signal route with the trunk nets' wire type set FIXED
       (``dbNet setWireType``), the trunk's own wire put back afterwards
     - 32 ``check_drc`` markers on trunk wire, 4 of them shorts: the router had
       moved parts of the trunk, and signal wires took the room
   * - ``wga_top-trunk-11``
     - top, as ``wga_top-trunk-10`` without putting the wire back
     - 0 router violations; ``check_drc`` over the die 123 markers, none on a
       trunk net (the fourth clean build's route reads 165 by the same method,
       none on a trunk net); clock_layers FAIL, 160.45 um below M6 in 8 faults on
       5 nets, from 516.61 um in 74 faults on 52: the router had rerouted pieces
       of 5 trunk nets near pins (M4 pieces of 1.17 to 1.88 um, one M2 piece of
       1.21 um; first ``clknet_3_5_0_u_unload/g_part[0].g_entry[2].entry_clk``)
   * - ``wga_part-trunk-13``
     - partition, as ``wga_top-trunk-11``
     - started; the machine was replaced before its result was read, so it
       decided nothing

Why the router still moved trunk wire
-------------------------------------

The detailed router's reader (OpenROAD, ``drt`` ``io::Parser``) marks a net fixed,
and never rips it up, from the wire type of the first path of its encoded wire,
not from the net's wire type: setting ``dbNet setWireType FIXED`` left every trunk
net an ordinary routed net with an initial route, which the router keeps until a
marker lies near it and then rips up like any other. That is what
``wga_top-trunk-10`` and ``-11`` show. flow/trials/trunk_ahead.tcl now encodes the
trunk nets' wire again with FIXED paths before the signal route and with ROUTED
paths after it (``trunk_wire_type``), and checks that the set of shapes stays the
same. Its self-test, flow/trials/trunk_ahead_selftest.tcl, builds a synthetic
wire of two paths, a junction, a via and extended ends: the round trip gave the
same wire with every operation FIXED in between (``selftest: round trip PASS (11
operations)``), and a copy of the procedure that drops the point extensions failed
the shape check (``trunk route: bad has other shapes once encoded as FIXED``), so
the check is seen to fail on a bad input.

What limits the attempt
-----------------------

- With the trunk held as special wiring, the router does not apply its corner,
  end-of-line and spacing rules to it in full, and sign-off's routing check fails.
- With the wire type set on the net only, the router reroutes pieces of trunk nets
  near pins (5 nets at the top), which breaks the rule again.
- A patch (``RECT``) in a trunk wire cannot be encoded again from Tcl (the
  decoder's offsets are not readable there); the procedure stops with an error if
  one appears. It does: run ``wga_part-trunk-14`` (the partition from synthesis
  at the trial commit, with the trunk steps in its flow, 8 threads) routed both
  trunk steps with 0 violations, and its signal route stopped at once with
  ``trunk route: clk_regs has a wire operation (8) that is not read here``, a
  patch in the trunk's wire. Encoding the trunk as fixed needs the patch offsets,
  which the Tcl decoder does not give; no level has been routed with the trunk
  fixed.
- Nets with a port or a block pin (6 at the top, 1 in the partition) are left to
  the flow's route.

Neither level has been routed to the end, extracted or signed off with the trunk
routed ahead; the flow keeps the route of the fourth clean build, and the clock
trunk layer item stays open in signoff/pending.
