Second clean build
==================

The build of release 1.0 (runs/signoff_clean_1.rst) was made in five invocations of
``make signoff``, and its last SDC change came after its top was built. This build
was started on a machine with no earlier results: a fresh clone of the repository
with ``build/`` a new empty folder.

.. list-table::
   :header-rows: 1

   * - Invocation
     - Commit
     - Reached
     - Outcome
   * - ``make signoff``
     - a50e485
     - partition detailed route (stages up to ``5_1_global_route`` in 35 minutes)
     - stopped for the trunk-first route of the partition (runs/wga_part_route_5.rst)
   * - ``make signoff``, then ``make part-final part-views top-final``
     - d5295af to d93ce13
     - partition trunk pass
     - each stopped for a change of the trial; the trial is not in the flow
   * - ``make part-final part-views top-final``
     - a40c763
     - partition detailed route to its views, top to (see below)
     - see below

Commit a40c763 builds both levels with the flow of a50e485: it only adds the trial's
scripts under flow/trials, which no stage reads. The stages of every invocation were
rebuilt from their content stamps, so the stages up to the partition's global route
were built once and then kept. The top's synthesis was run alone (``make
build/wga_top/1_synth.v``) while the partition routed, since it does not depend on
the partition. The sign-off runs and the project's checks, which ``make signoff``
runs one after another once the levels are built, were run by hand with the same
commands, side by side with the top's stages, so that they fitted in the session.

Partition
---------

The partition came out as in release 1.0: the final database of this build reads the
same figures as run ``wga_part-route-9`` of the first clean build (run
``wga_part-route-10``):

.. code-block:: text

   cells 46196 (taps and endcaps not counted), SLVT 11050 (23.9%)
   Design area 7739 um^2 54% utilization.
   worst slack max 192.80
   worst slack min 0.19
   tns max 0.00
   clock_layers: FAIL 19 faults, first: clknet_0_u_og_store\/g_set\[0\].g_block\[1\].scale_clk has a 2.16 um piece on M3; 124 trunk and 420 leaf clock nets, 239.51 um of trunk wire below M5

``signoff run signoff/wga_part.toml -j 8 --record`` on this partition (run
``wga_part-signoff-10``) gave ``SIGNOFF PASS``, 27 checks, with release 1.0's figures:
setup +203.1 ps at SS, hold +0.19 ps at FF, static drop 0.51% and 0.49%, mutants
96.7%. Of the recorded figures only three moved, within the record's 2%: synthesized
cells 41,024 to 40,936 (the count that the README already gave), cell area 5,847.62 to
5,846.86 um2, power 50.01 to 50.05 mW. The project's checks on it: scan shift PASS (2
chains of 2,259 flops, 2,323 shift cycles), SLVT 23.9% PASS, utilization 53.8% PASS,
clock layers FAIL as above.

Top
---

The top is the first built with the top SDCs of e2f7e09 (release 1.0's top was built
before that change). Its final database (run ``wga_top-route-17``): 30,813 cells,
SLVT 13.4%, setup +28.1 ps, hold +7.2 ps by the flow's extraction.
``signoff run signoff/wga_top.toml -j 12 --record`` (run ``wga_top-signoff-13``)
failed three checks:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 116 s
           fail hold/shift/TT: -0.011506 ns (at least 0), scan_en to u_load/entry[0][100]$_DFFE_PP_/SE; 16 of 16942 endpoints miss, by 0.1692 ns in all
           fail hold/shift/FF: -0.023481 ns (at least 0), scan_en to u_load/entry[0][100]$_DFFE_PP_/SE; 22 of 16942 endpoints miss, by 0.365 ns in all
   FAIL  lvs          1 of 3 items passed, 140 s
           fail gds/cells: 1 cells differ between the GDS and the database: wga_part is not drawn as in its library
   FAIL  drc          2 of 3 items passed, 802 s
           fail gds/cells: 1 cells differ between the GDS and the database: wga_part is not drawn as in its library
   SIGNOFF FAIL wga_top (not signed off): 25 passed; failed: drc, lvs, slack

Every other check passed: setup +21.9 ps at SS, the clocks, the drop, the mutants.

**Empty partitions in the GDS.** The top's stream rule named the partition's GDS with
make's ``wildcard``, which is read when make starts. In a build from an empty folder
the partition's GDS does not exist then, so the top was streamed with the partitions
as empty cells (71.5 MB against 156.4 MB with them), and both decks failed on it.
Release 1.0's build had been restarted after the partition was done, so its top found
the file. The rule now takes ``build/wga_part/final.gds`` as a prerequisite. The
same stream command, with the partition's GDS, was run by hand on this database, and
sign-off's lvs passed on it (run ``wga_top-lvs-1``, ``signoff run ... -D
top_build=build/lvs_check --only lvs``: 7 of 7 items), and so did drc on the same
173 of 864 windows (run ``wga_top-drc-1``, ``--only drc``: 3 of 3 items, in 1,314 s).
A whole sign-off run of the top on a GDS made by the fixed rule itself has not been
made.

**Hold in the shift mode.** The enable's input delay counts from the clock at the
reference register that sign-off's ``at_mean_arrival`` picks. At FF that is
``u_unload/g_part[3].g_entry[1].entry_data[83]``, under an unload entry's clock gate,
clocked at 186.1 ps, while the load-buffer registers are clocked at 237.8 ps:

.. code-block:: text

   0.1861 ^ u_unload/g_part[3].g_entry[1].entry_data[83]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.0000    0.1861 v input external delay
   0.2300 v u_load/entry[0][100]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)
   0.2378 ^ u_load/entry[0][100]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   -0.0235   slack (VIOLATED)

The 51.7 ps between the two is the spread of the top's own clock pins that stands
open (wga_top-skew). The flow's two hold repairs free the enable, but did not see
these paths as failing. The item is open in signoff/pending.

Project checks on the top: SLVT 13.4% PASS, channels 10.422 um PASS, four-state PASS,
clock layers FAIL (532.41 um of trunk wire below M6 in 79 faults, against 519.39 um
in 72 in release 1.0's top). Flat timing on the sign-off netlists and parasitics of
``wga_part-signoff-10`` and ``wga_top-signoff-13`` (``make checks-flat-timing``):

.. code-block:: text

   flat_timing ss: FAIL setup 13.0 ps (TNS 0.0), hold 25.5 ps, 0 drivers without parasitics, insertion 402.4 ps (limit 600), spread 63.5 ps (limit 100) over 23436 clock pins, level spread at most 62.0 ps (limit 40), wga_top spread 62.0 ps over the 40 ps level limit
   flat_timing ff: PASS setup 191.5 ps (TNS 0.0), hold 1.3 ps, 0 drivers without parasitics

The top's own spread grew from 50.3 ps in release 1.0 to 62.0 ps. Scan shift on the
top's sign-off netlist with the partition's: PASS, 11 chains of 109 to 2,660 flops,
2,724 shift cycles.
