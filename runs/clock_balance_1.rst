Top clock balance after the transition repair
=============================================

The sixth build (runs/clock_slew_1.rst) brought every clock pin within the 60 ps
clock transition limit and broke two figures of the project's flat timing check
at SS, read on the sign-off files of ``wga_top-signoff-22`` and
``wga_part-signoff-17``:

.. code-block:: text

   flat_timing ss: FAIL setup -29.9 ps (TNS -43.0), hold 13.7 ps, ... level spread at most 43.4 ps (limit 40), wga_top spread 43.4 ps over the 40 ps level limit
   level wga_top: 5324 clock pins, 393.2 to 436.7 ps, spread 43.4 ps

This record covers the seventh build: the top built again from its placement
(stages ``4_1_cts`` to ``6_2_final``, run ``wga_top-route-27``) on the sixth
build's partition, which is unchanged.

Causes
------

Read on the sixth build's files (a flat analysis of the sign-off netlists and
SPEFs at SS, and the flow's tree on the placement of ``wga_top-route-26``):

- The tree stage balanced the gated registers against the others, and the top's
  registers against the partitions' registers, before its slew repair. The
  repair then sized clock gates up and copied leaf buffers, which made the gated
  registers 18.7 ps earlier than the rest, and left the banks out of the
  balance. After the tree the top's own clock pins spread over 59.3 ps (375.5 to
  434.7 ps, banks 420 to 432 ps) around a mean of 399.3 ps.
- The ECO trim slows early gates until their registers come within 36 ps of the
  latest of the top's own clock pins. With the banks and one leaf at 432 to
  437 ps it lifted every gate towards them: the top's own mean went from
  399.3 ps to 409.6 ps against 393.9 ps for the partitions' registers, and the
  flat analysis read 410.9 ps at the reference register that the port budgets
  count from.
- The partition's views are written with an ideal transition at every input, and
  their arcs are single values. The top fed ``u_part1/scan_in[1]`` with 108 ps of
  slew at SS, and the partition's first buffer behind it (``hold8187``) read
  92.5 ps in flat timing against 55.9 ps in the view (the top's wire to the pin
  and the buffer at zero slew). So the top's own sign-off read +26.6 ps on
  ``scan_in[6]`` into ``u_part1`` where flat timing read -29.9 ps.

Changes
-------

- ``flow/top/4_1_cts.tcl``: the banks and the slew repair come ahead of the
  trunk and the balance; every delay buffer takes the size and flavour whose
  delay fits its gap best within the 50 ps slew target on placed wires; a gate
  early against the register tree gets a fitted delay at its clock pin; each
  leaf buffer of the top's own clock pins is sized towards their mean; the
  latency balance counts the banks and stops within 4 ps; the slew repair runs
  once more at the end and leaves the delay buffers.
- ``flow/top/4_2_repair.tcl``: a partition input with less than 150 ps of setup
  and more than 40 ps of slew on placed wires gets a buffer of its own, 2 um
  outside the partition's edge, with its output net kept from timing repair.
- ``flow/top/5_3_eco.tcl``: the trim counts the latest pin only up to half its
  window after the partitions' registers; a gate late by more than the window
  takes a faster flavour; leaf buffers at either end of the spread take the next
  faster or slower flavour under the trim's guards and a mean guard of 5 ps
  after the partitions' registers; the setup step times the core scan inputs
  30 ps tighter, as the stages before it do, and reads a port endpoint's slack
  from the port.

Runs
----

Trials ran on the sixth build's placement in a folder of their own; the build ran
in the flow from ``4_1_cts``.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``wga_top-cts-5``
     - tree stage on the sixth build's placement (trial, commit 46e5a46)
     - own clock pins 388.8 to 423.2 ps (34.4 ps), mean 400.0 ps; partitions'
       registers 396.8 ps; worst clock pin 54.7 ps on placed wires
       (``clkbuf_copy_1/A``, as in the sixth build)
   * - ``wga_top-grt-4``
     - global route on that tree (trial)
     - setup -0.18 ps with the scan inputs 30 ps tighter (sixth build -21.3 ps),
       hold +14.3 ps; no partition scan input over the slew limit (sixth build:
       ``u_part1/scan_in[0]`` 227.4 ps)
   * - ``wga_top-route-27``
     - seventh build, stages ``4_1_cts`` to ``6_2_final`` (ECO at 3c3369c)
     - flow's final report: setup +18.4 ps, hold +9.3 ps, 30,773 cells; own
       clock pins 390.4 to 426.2 ps (35.8 ps), mean 400.8 ps, partitions'
       registers 397.6 ps
   * - ``wga_part-signoff-18``
     - partition sign-off again, ``--record``
     - SIGNOFF PASS, 28 checks; setup +193.9 ps, hold +1.75 ps

The first ECO run of this build stopped in its setup step on an output port
endpoint (``scan_out[5]``, STA-2200); the step now reads the port. Its trim and
late-gate steps had read the routed tree: own clock pins 388.3 to 426.3 ps, one
gate quickened (scale line 3 of side 1, RVT to LVT, its registers from 406.5 to
426.3 ps to 397.1 to 417.0 ps). In the second run 13 leaves of the register tree
at the early end went from SLVT to LVT, each about 5.7 ps later.

The partition inputs buffered in ``4_2_repair`` (placed wires):

.. code-block:: text

   pin buffer: u_part1/scan_in[1] now 21.1 ps of slew, -35.0 ps of setup
   pin buffer: u_part1/scan_in[0] now 13.1 ps of slew, -19.1 ps of setup
   pin buffer: u_part3/scan_in[1] now 31.5 ps of slew, -46.1 ps of setup
   pin buffer: u_part3/scan_in[0] now 16.6 ps of slew, -6.7 ps of setup
   pin buffer: 8 partition inputs buffered

The negative figures are those of placed wires before global-route repair,
with the scan inputs timed 30 ps tighter; global route closed them (above).

A flat analysis of the flow's own files (the flow's final SPEF at the top, the
partition's sign-off SS SPEF, the sixth build's hand-off SDC) passed before
sign-off: setup +8.7 ps, hold +26.6 ps, the top's own spread 35.8 ps. It is a
preview only; the figures below come from the sign-off files.

Sign-off and project checks
---------------------------

.. list-table::
   :header-rows: 1

   * - Run or check
     - Result
   * - ``wga_top-signoff-23`` (``--record``)
     - SIGNOFF OPEN, 28 passed; open: ``sdc`` (the ``tool:`` row of the bank
       pins' uncertainty, tried again with signoff 1.6d: same message); setup
       +12.7 ps at SS (``load_valid`` to ``u_load/entry[1][100]``), hold
       +9.3 ps at FF
   * - ``flat_timing`` SS, sign-off files of ``wga_top-signoff-23`` and
       ``wga_part-signoff-18``
     - PASS: setup +12.1 ps (TNS 0), hold +26.6 ps; top 390.4 to 426.2 ps
       (35.8 ps), partitions 35.6 ps each, flat 45.3 ps; latest 426.2 ps
   * - ``flat_timing`` FF
     - PASS: setup +188.7 ps, hold +1.8 ps (inside the partitions)
   * - ``slew_limits``, both levels, SS, TT and FF, both modes
     - PASS; top worst clock pin 54.7 ps (``clkbuf_copy_1/A``), worst data
       pin 146.3 ps (``u_unload/_14852_/B``), at SS
   * - ``pin_uncertainty``, both levels and modes
     - PASS: 4 pins at the top, 10 in the partition
   * - ``clock_layers``
     - FAIL, as before: partition 239.34 um in 20 faults, top 501.14 um in
       84 faults (listed in signoff/pending)
   * - ``channels``, ``slvt_share``, ``utilization``
     - PASS: 10.422 um; 24.0% and 12.9% SLVT; 53.7%

The flat check's failure before the change is its log on the sixth build's
sign-off files (setup -29.9 ps, top spread 43.4 ps, quoted at the top of this
record). The top's scan shift check (``scan_shift``) on this build's sign-off netlist
passed: 11 chains of 109 to 2,660 flops, 2,724 shift cycles. The partition's
netlist is the sixth build's, whose chains passed.
