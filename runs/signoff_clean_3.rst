Third clean build: one make signoff at e699eb1
==============================================

``make signoff SIGNOFF_ARGS=--record`` ran once, uninterrupted, in a fresh clone of
commit e699eb1 with an empty build folder, from 20:30 to 22:32 on 2026-12-21
(8 threads a stage, ``-j 8`` for the sign-off command). It built the partition,
its views and GDS, the top on those views, ran the sign-off command at both
levels with ``--record``, and then the project's checks (``make -k checks``). Two
earlier starts of the same command in fresh clones, at 744370d and 749d75d, were
stopped during the partition's stages when a trial of the top showed a cause
worth taking into the flow first (``runs/wga_top_route_7.rst``); they decided
nothing and their folders were emptied.

Partition
---------

The partition came out identical to both earlier clean builds: 46,196 cells, setup
+192.8 ps and hold +0.19 ps by the flow (run ``wga_part-route-11``), and
``SIGNOFF PASS`` with 27 checks passed (run ``wga_part-signoff-11``):

.. code-block:: text

   SIGNOFF PASS wga_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +203.1 ps at SS, hold +0.19 ps at FF (a scan path across 45 ps of skew, as
before), +20.6 ps at SS; shift setup +4,697.9 ps; clock skew 32.3 ps; static drop
0.51%; mutants 96.7%, lines 100%, branches 99.2%. The ``lock`` check is not
applicable in a clone outside the project's own folder, where no specification
lock lies beside it; the limits file of this commit equals the lock.

Top
---

The top, built on that partition's views, routed with no violation and no
overflow (run ``wga_top-route-20``: 30,807 cells, setup +24.2 ps, hold +7.4 ps by
the flow). Its tree stage moved 37 registers to a nearer leaf, and its ECO stage
slowed nine gates' root buffers, the same as trial ``wga_top-route-19``:

.. code-block:: text

   cts: 37 registers moved to a nearer leaf net of their tree
   trim: top's own clock pins 339.9 to 384.7 ps at SS, spread 44.8 ps
   trim: 9 buffer swaps; top's own clock pins 349.1 to 384.7 ps at SS, spread 35.6 ps

The sign-off command gave ``SIGNOFF PASS`` with 28 checks passed (run
``wga_top-signoff-15``), on a GDS streamed with the partition by the fixed stream
rule, drc and lvs included:

.. code-block:: text

   SIGNOFF PASS wga_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``wga_top-signoff-13`` (second clean build)
     - ``wga_top-signoff-15`` (this build)
   * - setup, SS
     - +21.9 ps
     - +18.5 ps (``grad_ready`` to ``u_unload/grad_data[116]``)
   * - hold, FF, both modes
     - -23.5 ps (shift, ``scan_en`` to ``u_load/entry[0][100]/SE``)
     - +7.4 ps (scan path ``u_seq/perf_positions[12]`` to ``[10]``)
   * - hold, TT, shift
     - -11.5 ps
     - +17.4 ps

The command's clock skew figure reads 36.0 ps at the top, its static drop 1.23%
fed at the modeled bumps, and its power 231.2 mW.

Project checks
--------------

Every check ran on this build's databases and sign-off files. All pass but the clock layer check:

.. code-block:: text

   four_state: PASS no unknown value on 15 control outputs, cycles 32 to 2064
   slvt_share: PASS 23.9% SLVT in wga_part (11050 of 46200 placed cells, limit 35%)
   slvt_share: PASS 13.1% SLVT in wga_top (4047 of 30808 placed cells, limit 35%)
   utilization: PASS 53.8% in wga_part (cells 5913 um2, macros 1826 um2, core 14390 um2, target 54%, routed limit 52 to 56%)
   channels: PASS widest channel 10.422 um (limit 12 um), spine 56.160 um, orientations MX MX R0 R0
   clock_layers: FAIL 19 faults, first: clknet_0_u_og_store\/g_set\[0\].g_block\[1\].scale_clk has a 2.16 um piece on M3; 124 trunk and 420 leaf clock nets, 239.51 um of trunk wire below M5
   scan_shift: PASS 2 chains of 2259 to 2259 flops, 2323 shift cycles
   scan_shift: PASS 11 chains of 109 to 2660 flops, 2724 shift cycles
   flat_timing ss: PASS setup 10.4 ps (TNS 0.0), hold 20.7 ps, 0 drivers without parasitics, insertion 384.7 ps (limit 600), spread 45.9 ps (limit 100) over 23436 clock pins, level spread at most 35.6 ps (limit 40)
   flat_timing ff: PASS setup 203.1 ps (TNS 0.0), hold 1.3 ps, 0 drivers without parasitics

``make -k checks`` stops a target's recipe at its first failing line, so the
top's ``clock_layers`` line, which follows the partition's, did not run within
``make signoff``; it ran by hand on the same database right after
(``CHECK_DB=build/wga_top/final.odb openroad -exit -no_init -threads 2
flow/checks/clock_layers.tcl``):

.. code-block:: text

   clock_layers: FAIL 74 faults, first: clknet_0_u_act_store\/g_scale_side\[0\].g_scale_line\[1\].line_clk has a 1.94 um piece on M2; 231 trunk and 615 leaf clock nets, 516.61 um of trunk wire below M6

Flat timing reads the spread inside each level: 35.4 ps in every partition and
35.6 ps over the top's own 5,324 clock pins (349.1 ps at a scale-line register to
384.7 ps at the clock pin of bank 1), against 40 ps. The flow's own extraction
read the same 35.6 ps.

``make signoff`` ended with status 2, from the clock layer check alone. The
figures above were recorded into runs/signoff.csv by the two ``--record`` runs.

Hand-off
--------

``make handoff`` then wrote the hand-off from this build (build/handoff, 28 files
in its manifest, each checked against the run that judged it). Each stand-alone
mode SDC timed the top alone exactly as its mode SDC did:

.. code-block:: text

   func   slack slow     setup     16.08 ps TNS       0.00 ps hold     20.70 ps TNS       0.00 ps
   func   slack fast     setup    200.42 ps TNS       0.00 ps hold      7.40 ps TNS       0.00 ps
   shift  slack slow     setup    628.03 ps TNS       0.00 ps hold     20.70 ps TNS       0.00 ps
   shift  slack fast     setup   1107.79 ps TNS       0.00 ps hold      7.40 ps TNS       0.00 ps
   clock_layers: FAIL 19 faults ... 239.51 um of trunk wire below M5
   clock_layers: FAIL 74 faults ... 516.61 um of trunk wire below M6

Release bars
------------

After ``make signoff``, ``signoff run --release`` ran once at each level on the same
build, each with an ``--out`` of its own: ``SIGNOFF PASS`` for the partition with 28
checks (run ``wga_part-release-2``; its mutant figure counts the top testbench
alone, 93.3%, with survivors 2 and 24 as in release 1.0) and for the top with 29
checks (run ``wga_top-release-2``), ``record`` included, so every figure matched
the ones that ``make signoff`` had recorded:

.. code-block:: text

   SIGNOFF PASS wga_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wga_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
