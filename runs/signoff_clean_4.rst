Fourth clean build: one make signoff at 5648b82
===============================================

``make signoff SIGNOFF_ARGS=--record`` ran once, uninterrupted, in a fresh clone of
commit 5648b82 with an empty build folder, from 01:29 to 04:07 on 2026-12-22 (8
threads a stage, ``-j 8`` for the sign-off command), beside the trials of
runs/trunk_rip_1.rst on the other cores. Between e699eb1 (the third clean build,
runs/signoff_clean_3.rst) and 5648b82 only documents, records, the check targets
of flow/checks/checks.mk and a comment in flow/top/settings.tcl changed. An earlier
start of ``make part-route`` at a commit with a trial stage in the flow was stopped
during the partition's detailed route when that stage was taken out again; it
decided nothing and its folder was emptied.

Both levels came out byte for byte as in the third clean build: the final DEF of
the partition and of the top equal that build's (``cmp``), and the partition's
``--record`` left runs/signoff.csv unchanged.

Partition
---------

46,196 cells, setup +192.8 ps and hold +0.19 ps by the flow (run
``wga_part-route-12``), and ``SIGNOFF PASS`` with 27 checks passed (run
``wga_part-signoff-12``):

.. code-block:: text

   SIGNOFF PASS wga_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ``lock`` check is not applicable in a clone outside the project's own folder,
where no specification lock lies beside it; the limits files of this commit equal
the lock (``signoff lock`` in the project's folder: LOCK PASS).

Top
---

The top, built on that partition's views, routed with no violation and no
overflow (run ``wga_top-route-21``: 30,807 cells, setup +24.2 ps, hold +7.4 ps by
the flow), with the same tree and ECO steps as the third build:

.. code-block:: text

   cts: 37 registers moved to a nearer leaf net of their tree
   cts: 106 leaf buffers moved to the centre of their registers
   trim: top's own clock pins 339.9 to 384.7 ps at SS, spread 44.8 ps
   trim: 9 buffer swaps; top's own clock pins 349.1 to 384.7 ps at SS, spread 35.6 ps

The sign-off command gave ``SIGNOFF PASS`` with 28 checks passed (run
``wga_top-signoff-16``), drc and lvs on the GDS streamed with the partition
included:

.. code-block:: text

   SIGNOFF PASS wga_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its ``--record`` left runs/signoff.csv unchanged as well: setup +18.5 ps at SS,
hold +7.4 ps at FF in both modes, power 231.2 mW, as in run ``wga_top-signoff-15``.

Project checks
--------------

Every check ran within ``make signoff`` on this build's databases and sign-off
files, both clock layer lines included (each level has a target of its own since
37a443e). All pass but the clock layer check, with the third build's figures:

.. code-block:: text

   four_state: PASS no unknown value on 15 control outputs, cycles 32 to 2064
   slvt_share: PASS 23.9% SLVT in wga_part (11050 of 46200 placed cells, limit 35%)
   slvt_share: PASS 13.1% SLVT in wga_top (4047 of 30808 placed cells, limit 35%)
   utilization: PASS 53.8% in wga_part (cells 5913 um2, macros 1826 um2, core 14390 um2, target 54%, routed limit 52 to 56%)
   channels: PASS widest channel 10.422 um (limit 12 um), spine 56.160 um, orientations MX MX R0 R0
   clock_layers: FAIL 19 faults, first: clknet_0_u_og_store\/g_set\[0\].g_block\[1\].scale_clk has a 2.16 um piece on M3; 124 trunk and 420 leaf clock nets, 239.51 um of trunk wire below M5
   clock_layers: FAIL 74 faults, first: clknet_0_u_act_store\/g_scale_side\[0\].g_scale_line\[1\].line_clk has a 1.94 um piece on M2; 231 trunk and 615 leaf clock nets, 516.61 um of trunk wire below M6
   scan_shift: PASS 2 chains of 2259 to 2259 flops, 2323 shift cycles
   scan_shift: PASS 11 chains of 109 to 2660 flops, 2724 shift cycles
   flat_timing ss: PASS setup 10.4 ps (TNS 0.0), hold 20.7 ps, 0 drivers without parasitics, insertion 384.7 ps (limit 600), spread 45.9 ps (limit 100) over 23436 clock pins, level spread at most 35.6 ps (limit 40)
   flat_timing ff: PASS setup 203.1 ps (TNS 0.0), hold 1.3 ps, 0 drivers without parasitics

``make signoff`` ended with status 2, from the two clock layer lines alone. The
whole run took 2 h 37 min, against about 2 h for the third build, since the trials
of runs/trunk_rip_1.rst shared the machine. ``signoff run --release`` and
``make handoff`` were not run on this build; those of the third build stand, on the
same layouts.
