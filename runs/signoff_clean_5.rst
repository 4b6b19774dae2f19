Fifth build: the top's repairs, from an empty folder
====================================================

The build ran in a fresh clone with an empty build folder on 2026-12-23, 8 threads
a stage, beside a second build with ``TRUNK_AHEAD=1`` (runs/trunk_ahead_3.rst) at a
lower priority. It ran the recipe of ``make signoff SIGNOFF_ARGS=--record`` in
parts, so that the partition's sign-off could run beside the top's flow:
``make part-final part-views``, then ``signoff run signoff/wga_part.toml -j 6
--record`` beside ``make top-final``, then ``signoff run signoff/wga_top.toml -j 8
--record`` and ``make -k checks``. The clone was moved forward with each commit
while it ran, and every stage ran at a commit whose inputs to that stage equal
those of e56a6f9 (the stamps hash content): the partition's stages at 40ebd4d to
2c59736, which left every partition input as it was, the top's synthesis and
stages up to ``4_1_cts`` at 2c59736, and the top from ``4_1_cts`` on at e56a6f9.
The first top run stopped in ``4_1_cts`` (runs/top_repairs_1.rst) and went on from
that stage after the fix.

Partition
---------

46,196 cells, setup +192.80 ps and hold +0.19 ps by the flow, 0 violations after
the detailed route (run ``wga_part-route-13``), as in the fourth clean build. The
sign-off command (run ``wga_part-signoff-14``):

.. code-block:: text

   SIGNOFF PASS wga_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its ``--record`` left the partition's rows of runs/signoff.csv unchanged.

Top
---

31,082 cells, routed with no violation (10,596, 1,379, 962, 15, 3, 3, 0 by
iteration, 20 min 50 s), setup +18.9 ps and hold +7.5 ps by the flow (run
``wga_top-route-22``). The sign-off command (run ``wga_top-signoff-18``), drc and
lvs on the GDS streamed with the partition included:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 178 s
   PASS  drc          3 of 3 items passed, 3641 s
   SIGNOFF PASS wga_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Sign-off figures of the top, from its report, against the fourth clean build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth build
     - Fifth build
   * - setup at SS (worst)
     - +18.5 ps
     - +21.1 ps (an output, ``scan_out[6]``)
   * - hold at FF, both modes
     - +7.4 ps
     - +7.5 ps
   * - hold at SS
     - +20.7 ps
     - +20.2 ps
   * - shift hold at TT
     - +17.4 ps
     - +13.3 ps
   * - shift setup at SS
     - +630.5 ps
     - +705.2 ps (``scan_en`` to ``ring_out_valid``)
   * - power
     - 231.2 mW
     - 231.2 mW
   * - synthesized cells
     - 23,003
     - 22,979
   * - endpoints under an exception
     - 622
     - 11,328

The rise in excepted endpoints comes from the enable's new ``ring_clk`` delay in the
shift mode (runs/top_repairs_1.rst). Shift-mode hold at the ring domain's scan
flops is +251.1 ps at FF and +476.5 ps at SS (flow/scripts/report_enable_hold.tcl).

Project checks
--------------

.. code-block:: text

   four_state: PASS no unknown value on 15 control outputs, cycles 32 to 2064
   slvt_share: PASS 23.9% SLVT in wga_part (11050 of 46200 placed cells, limit 35%)
   slvt_share: PASS 13.1% SLVT in wga_top (4074 of 31083 placed cells, limit 35%)
   utilization: PASS 53.8% in wga_part (cells 5913 um2, macros 1826 um2, core 14390 um2, target 54%, routed limit 52 to 56%)
   channels: PASS widest channel 10.422 um (limit 12 um), spine 56.160 um, orientations MX MX R0 R0
   clock_layers: FAIL 19 faults, first: clknet_0_u_og_store\/g_set\[0\].g_block\[1\].scale_clk has a 2.16 um piece on M3; 124 trunk and 420 leaf clock nets, 239.51 um of trunk wire below M5
   clock_layers: FAIL 57 faults, first: clknet_0_u_act_store\/g_scale_side\[1\].g_scale_line\[1\].line_clk has a 1.62 um piece on M3; 239 trunk and 613 leaf clock nets, 476.82 um of trunk wire below M6
   scan_shift: PASS 2 chains of 2259 to 2259 flops, 2323 shift cycles
   scan_shift: PASS 11 chains of 109 to 2660 flops, 2724 shift cycles
   flat_timing ss: PASS setup 6.5 ps (TNS 0.0), hold 20.2 ps, 0 drivers without parasitics, insertion 394.9 ps (limit 600), spread 50.7 ps (limit 100) over 23436 clock pins, level spread at most 37.0 ps (limit 40)
   flat_timing ff: PASS setup 187.2 ps (TNS 0.0), hold 1.3 ps, 0 drivers without parasitics

``make -k checks`` ended with status 2, from the two clock layer lines alone. Flat
setup at SS fell from +10.4 ps to +6.5 ps, and the top's own spread is 37.0 ps
against 35.6 ps. The stand-alone func SDC of the hand-off was written on the way
(its standalone timing: setup +23.0 ps at SS, hold +7.5 ps at FF). ``signoff run
--release`` was not run on this build.

The routed top's picture (runs/wga_top_routed.png) was drawn from this build's GDS
by ``make top-picture``. The partition's layout equals that of the third and
fourth builds, so its picture stands.
