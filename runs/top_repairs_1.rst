Top repairs: held header, STATUS during the last beat, scan enable hold, trim guard
===================================================================================

Four faults of the top were mended in its RTL, its shift-mode constraints and its
ECO stage. The partition's RTL, constraints and layout did not change.

Load header behind a commit
---------------------------

A header for side A taken in the cycle after the beat that commits side A was
decoded at once: ``wga_seq`` decoded ``buffer_free`` from the buffer state alone,
and the commit pulse from ``wga_load`` changes that state only one edge later. The
burst then wrote side A over the chunk just committed. A side whose commit pulse
is in flight is now not free (``buffer_free[s]`` is cleared while
``commit_valid`` names side ``s``). The other decisions on a state that a pulse
changes one edge later were read: a pass waits for ``READY``, so a commit in
flight only delays it by a cycle. A release frees a side at the edge after its
pulse, which only delays a held header. The unload queue's ``space`` is read by a
pass at least two cycles after the push before it, since ``pass_ok`` is cleared for
a cycle after each pass.

Test: the ``forwarding`` run loads the case twice before its ``START``, once with
commits by the last data beat and once by headers without data beats, with the
bursts of chunk 1 (side B) ahead of those of chunk 0 (side A), so the first header
of chunk 2 follows the commit of side A in the next beat. On the RTL before the
repair (``signoff run --only design,bench``, testbench of this change):

.. code-block:: text

   BENCH FAIL load_ready high while a header waits for a buffer that is not free (core cycle 135, ring cycle 17, 169.125 ns)

followed by the assertion of ``wga_seq`` on a commit to a side that is not free.
A trial run of the second pass alone also showed wrong gradient words
(``gradient beat 0 is cf0df5c7..., expected cf17baff...``).

STATUS during the last beat
---------------------------

``wga_unload`` pops its job at the edge that loads the last beat into the output
register, and ``unload_busy`` was the job queue alone, so ``STATUS[2]`` fell while
that beat still waited at the port. ``unload_busy`` now also covers a beat in the
output register. ``out_valid`` is declared with the job queue, ahead of its use,
because Icarus (the four-state check) does not bind a name before its
declaration.

Test: the last step of the ``core_reset`` run holds ``grad_ready`` low once all
but the last beat of the ``smoke`` case are taken, reads ``STATUS`` with that beat
offered, then takes it and reads again. Before the repair:

.. code-block:: text

   BENCH FAIL STATUS reads 00000100 while the last gradient beat of job 01 waits, expected the unload in progress (core cycle 82857, ring cycle 5065, 103571.541 ns)

With both repairs, ``signoff run --only design,bench,coverage,mutants`` at the top
passes all 16 bench items, coverage 99.84% of lines (1280 of 1282) and 98.94% of
branches (465 of 470), mutants 30 of 30 and 20 of 20 in control logic; the
partition's ``design,bench`` passes 15 of 15. Both new checks also fail before the
repair and pass after it with seeds 2, 3 and 7 and from random and all-ones
starts. The bench takes 6.2 s for all runs. ``forwarding`` now takes 8,968 core
cycles (4,520 before) and ``core_reset`` 84,769 (84,569), in a Verilator build
with ``--assert --x-initial unique``. The first header kind tested behind a
commit is a gradient scale header (``KIND`` 4, ``LENGTH`` 1), not an activation
burst, and only side A is tested.

Scan enable hold into the ring domain
-------------------------------------

In the top's shift-mode constraints ``scan_en`` had input delays against ``clk``
only, so its paths to the ring domain's scan flops (chain 2) and to the
``ring_out_valid`` mask were ``clk`` to ``ring_clk`` paths, whose hold check the
false path between the clocks removes. ``scan_en`` now also has a minimum input
delay of 0 against ``ring_clk``. The flow's enable hold repair (after the tree and
at global route) counts its 50 ps margin against ``ring_clk`` as well as ``clk``.
The stand-alone SDC of the hand-off is written from the mode SDC and follows.

The partition's CI check excused, in the shift mode, items behind clock gates and
every functional D input of a scan flop, on the grounds that the enable was held
at 1. With the enable free, ``check_setup`` lists no item in either mode on the
placed partition (``3_2_scan_stitch`` at 3f746e5), so the excuse was removed. With
a copy of the shift SDC that holds the enable at 1, the check fails on 2,410
unconstrained ``SI`` endpoints, as it should.

Trim guard
----------

The top's ECO trim, which slows early clock gates' subtrees by flavour, accepted a
step while the subtree's clock pins stayed below 135 ps, 90% of the data
transition limit. It now takes 90% of the grade's clock transition limit (60 ps,
so 54 ps) and prints it. The slew repair of the same stage reads the grade's data
limit in place of a literal 150 ps. The setup step of that stage now works on
paths with less than 15 ps of setup (5 ps before), since sign-off read an input
path 6.4 ps worse than the stage's own extraction (run ``wga_top-signoff-17``).

Top tree stage
--------------

The first top run on the repaired RTL stopped in ``4_1_cts`` (``domain error:
argument not in valid range``): all four registers of one unload leaf net were
moved to a nearer leaf, and the centre of the others was taken over an empty list
for the last one. A register left alone on its leaf now stays (commit e56a6f9).
The stage then moved 37 registers and 102 leaf buffers.

Results (build of runs/signoff_clean_5.rst)
-------------------------------------------

The top, rebuilt at e56a6f9 on the partition's views, signs off:

.. code-block:: text

   SIGNOFF PASS wga_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Shift-mode hold at the ring domain's scan flops, from flow/scripts/report_enable_hold.tcl
on the sign-off layout, parasitics and libraries of each corner:

.. code-block:: text

   enable hold: FF: 110 constrained endpoints on ring_clk, worst hold 251.1 ps, 0 unconstrained
   enable hold: SS: 110 constrained endpoints on ring_clk, worst hold 476.5 ps, 0 unconstrained

The 110 endpoints are the 109 scan flops of the ring domain and ``ring_out_valid``.
The worst is ``u_ring_node/ring_out_data[14]`` (``SE``), behind the enable's port
buffer and hold buffers. With the shift SDC of 40ebd4d on the same files the same
script reports no constrained path and 109 unconstrained. Sign-off's own slack
check times these paths with the rest (hold in ``shift`` +7.5 ps at FF, +20.2 ps at
SS, on other endpoints). Its count of endpoints under an exception rose from 622 to
11,328, because the enable's ``ring_clk`` delay also reaches the core domain's
flops, where the hold false path from ``ring_clk`` to ``clk`` takes it out; their
hold stays checked against the enable's ``clk`` delay.

The trim step of the ECO stage, with its guard at 54.0 ps, took the top's own
clock pins from a spread of 50.4 ps to 37.0 ps at SS in 29 buffer swaps; the
highest subtree slew of a kept step was 51.5 ps. The setup step swapped 26 cells
and took the stage's worst setup from +3.5 ps to +17.0 ps.

.. code-block:: text

   trim: top's own clock pins 344.5 to 394.9 ps at SS, spread 50.4 ps
   trim: clock pin slew guard 54.0 ps
   trim: 29 buffer swaps; top's own clock pins 357.9 to 394.9 ps at SS, spread 37.0 ps
   eco: 26 cells swapped to SLVT for setup
   worst setup slack 17.0 ps
