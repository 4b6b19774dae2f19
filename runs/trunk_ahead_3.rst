Clock trunk routed ahead: second build, with the top's repairs
==============================================================

A second build ran beside the fifth build (runs/signoff_clean_5.rst) with
``TRUNK_AHEAD=1``, at a lower priority, in a clone of its own. Its folder was a copy
of the fifth build's up to ``5_1_global_route`` (stage inputs up to there do not
depend on the setting), and ``make TRUNK_AHEAD=1 part-final part-views`` and then
``make TRUNK_AHEAD=1 signoff SIGNOFF_ARGS=--record`` went on from there, at commits
7069d91 to e56a6f9 with the same inputs for each stage (runs/signoff_clean_5.rst
names the changes). The gap fill of 14a0ccf is in it.

Partition
---------

The trunk steps and the signal route repeated run ``wga_part-trunk-16``: the
signal route left 13423, 1458, 949, 21, 3, 3, 0 violations by iteration and changed
none of the 123 trunk nets, and the flow's figures are setup +194.16 ps and hold
+1.75 ps (run ``wga_part-trunk-17``). For the first time a partition with the trunk
routed ahead passed the whole sign-off (run ``wga_part-signoff-15``):

.. code-block:: text

   SIGNOFF PASS wga_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   clock_layers: PASS 124 trunk and 420 leaf clock nets, 57.81 um of trunk wire below M5

Its recorded figures differ from the default route's in hold at FF (+1.7 ps against
+0.19 ps), setup at SS (+202.1 ps against +203.1 ps) and wire length (233,413 um
against 233,966 um). They were not copied into runs/signoff.csv, which holds the
fifth build's.

Top
---

The signal route left 11594, 995, 579, 38, 1, 1, 0 violations and changed none of
the 218 trunk nets it held (run ``wga_top-trunk-13``, 30,683 cells). The clock
layer check passes, but the top's own clock pins spread over 64.5 ps at SS after
the tree, and the trim step could not narrow it: its 39 swaps slowed gated
subtrees, while the earliest pin (344.3 ps) and the latest (408.8 ps) stayed where
they were.

.. code-block:: text

   trim: top's own clock pins 344.3 to 408.8 ps at SS, spread 64.5 ps
   trim: 39 buffer swaps; top's own clock pins 344.3 to 408.8 ps at SS, spread 64.5 ps
   clock_layers: PASS 224 trunk and 618 leaf clock nets, 141.22 um of trunk wire below M6

The flow's final report gave hold -15.27 ps on ``clk``, and sign-off failed on hold
alone (run ``wga_top-signoff-19``):

.. code-block:: text

   fail hold/func/FF: -0.003951 ns (at least 0), load_valid to u_load/ready_q$_SDFF_PP1_/D; 7 of 11593 endpoints miss, by 0.006986 ns in all
   SIGNOFF FAIL wga_top (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

The input delay of ``load_valid`` counts from the register nearest the mean clock
arrival, a scale-line register clocked at 194.0 ps at FF, and ``u_load/ready_q`` is
clocked at 239.3 ps, 45 ps later, through the register tree
(``clkbuf_leaf_58_clk_regs``). The load registers came out late by the same spread
that the trim step could not remove. The flow repairs hold only up to global
route, and the ECO stage mends hold only at the banks' inputs, so nothing after
routing took up the difference. Flat timing, the scan shift check and the rest of
the project's checks were not read for this build. The cause of the 64.5 ps (the
register tree against the gated subtrees, on the trunk's wire) was not traced
further.
