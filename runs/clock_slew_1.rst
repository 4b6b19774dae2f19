Clock transition limit and macro pin uncertainty
================================================

A check of the fifth build's sign-off files found pins of both clock trees over
the grade's 60 ps clock transition limit, and macro clock pins whose uncertainty
named the hold check alone. Sign-off's ``electrical`` check holds clock pins to
the data limit of 150 ps (OpenSTA applies the SDC's ``-clock_path`` limit to ideal
clocks only) and its ``clocks`` check reads the register clock pins at TT, so
neither showed it. The misses as reported:

.. code-block:: text

   wga_part slew/func/SS: 3 pins over; worst clkbuf_0_clk/A 0.07588 ns, delaybuf_13_clk/A 0.07386 ns (at most 0.06)
   wga_top  slew/func/SS: 7 pins over; worst clk_hub_u_part0/A 0.1273 ns, clk_hub_u_part1/A 0.1264 ns (at most 0.06)
   wga_part uncertainty/func: u_og_store/g_bank[0].u_bank/u_macro/clk and 9 more: -hold alone
   wga_top  uncertainty/func: u_act_store/g_bank[0].u_sram/u_macro/clk and 3 more: -hold alone

Two project checks now measure both: ``slew_limits`` (every pin of each level at
SS, TT and FF in both modes, clock network pins against 60 ps) and
``pin_uncertainty``. Both are in ``make checks`` and fail on their bad inputs in
``make checks-bad``.

Macro pin uncertainty
---------------------

``flow/sdc/macro_hold.sdc`` now gives the macro clock pins a setup uncertainty of
40 ps, the clock's own, beside the hold uncertainty of 17.2 ps. Timing does not
change. The partition's sign-off passes its ``sdc`` check with it. At the top,
sign-off's ``sdc`` check then fails:

.. code-block:: text

   fail uncertainty/func: ring_clk setup: 0.04 ns (above 0 and at least 0.3)
   fail uncertainty/shift: ring_clk setup: 0.04 ns (above 0 and at least 0.3)

A pin's uncertainty holds for every clock that reaches the pin, and only ``clk``
reaches the four bank clock pins, so the 300 ps bar of ``ring_clk`` does not apply
to them. The item stands in signoff/pending with a reason that starts with
``tool:``, and ``pin_uncertainty`` stands in: on the sign-off netlists it finds 10
pins in the partition and 4 at the top, each with both values and reached by
``clk`` alone, in both modes.

Partition clock port
--------------------

The tree builder leaves the port net driving the tree's root (``clkbuf_0_clk``,
about 50 um into the core) and the first delay buffer (``delaybuf_13_clk``, 10 um
away). Behind the port's BUFx4 both inputs and the port itself were over the
limit. A BUFx12f at the pin (``clkbuf_port``) now takes both loads. On placed
wires the worst clock pin fell from 86.5 ps (``clkbuf_0_clk/A``) to 52.1 ps (a
leaf buffer). On the partition built in this session (run ``wga_part-route-14``)
with sign-off's SS parasitics:

.. list-table::
   :header-rows: 1

   * - Pin
     - Fifth build (ps)
     - Now (ps)
   * - ``clkbuf_0_clk/A``
     - 75.9
     - 24.8
   * - ``delaybuf_13_clk/A``
     - 73.9
     - 18.9
   * - ``clkbuf_port/A``
     - (none)
     - 37.4
   * - worst clock pin, ``clkbuf_leaf_124_clk_regs/A``
     -
     - 52.0

``slew_limits`` passes at every corner in both modes: worst clock pin 52.0 ps at
SS, 44.2 ps at TT and 42.0 ps at FF, worst data pin 130.7 ps at SS. The partition
signs off with 29 checks (run ``wga_part-signoff-16``), and again with
``--record`` (run ``wga_part-signoff-17``): setup +193.9 ps, hold +1.75 ps.

Top trunk
---------

One spine net, driven by the second trunk buffer below the spine, fed the four hub
buffers 81 um to either side of the column channel and the roots of the top's own
trees, about 380 um of wire. The hubs read 101.5 ps on placed wires (127.3 ps
after routing in the fifth build), and the port's BUFx4 drove 46 um to the first
trunk buffer (62.7 ps). The trunk now starts with a buffer at the port and runs
up the channel to the spine centre in three buffers. On each side a spine buffer
halfway to the column and a column buffer at the spine centre feed the two hubs
of the column. In a trial on views written from the placed partition (runs
``wga_top-cts-3`` and ``wga_top-grt-3``) the worst trunk pin read 37.5 ps on
placed wires and 38.2 ps at global route. On the first build of the top in this
session (run ``wga_top-route-23``), with the flow's extraction, every trunk pin
stayed at or below 37.3 ps (``clk_trunk_0/A``) and the hubs read 18.6 to 20.1 ps.
The partition pins come about 25 ps later than before (169 ps at SS on placed
wires), and the balance loop delays the top's own trees to match.

Top tree below the trunk
------------------------

That first build still failed the limit elsewhere. ``slew_limits`` on its
sign-off files (run ``wga_top-signoff-20``, func, SS):

.. code-block:: text

   over: clkbuf_0_u_unload/g_part[2].g_entry[3].entry_clk/A 74.8 ps (limit 60, clock path)
   over: u_unload/g_part[2].g_entry[3].u_gate/u_icg/GCLK 74.7 ps (limit 60, clock path)
   over: clk_leaf_bank_3/A 69.3 ps (limit 60, clock path)
   over: clkbuf_leaf_128_clk_regs/A 63.8 ps (limit 60, clock path)
   slew_limits wga_top func SS: FAIL 19 pins over, 18 on clock paths, ...

Three causes: ``ICGx1`` gates driving their subtree's BUFx12f root 8 to 10 um
away (62.8 ps on placed wires, 74.8 ps routed); leaf buffers that the tree stage
had moved to their registers, 35 to 85 um from their driver; and the banks'
buffers, whose feed from the nearest leaf's driver ran 71 and 77 um round the
banks (51.7 ps placed, 69 ps routed). The same sign-off run also failed hold by
0.08 ps at FF (``load_valid`` to ``u_load/write_ptr``), one data pin at 151.2 ps
(``u_unload/place4618/A``) and the ``sdc`` item above.

The tree stage now:

- moves the register tree's buffers above the leaves to the centre of their
  loads, after the leaves;
- hangs each bank's buffer on the leaf whose driver stands nearest the bank;
- holds every clock pin to 50 ps on placed wires: a clock gate that misses takes
  the next size, a buffer within two levels of the sinks gets a copy from its own
  input net for the far half of its loads, and a higher buffer takes the next
  size up to BUFx24.

A second build (run ``wga_top-route-24``) copied buffers at every level. Its copy
of the register tree's root stood far from its driver, and that input read 79.2 ps
after routing, so copies are now kept within two levels of the sinks. On the same
placement the stage then makes 10 copies, sizes 19 gates and 3 upper buffers, and
leaves 54.7 ps as the worst clock pin on placed wires (``clkbuf_copy_1/A``, run
``wga_top-cts-4``).

Results
-------

The third try of the top in this session, with the tree stage above (run
``wga_top-route-25``), keeps every clock pin of the top below the limit in
sign-off's parasitics. Its sign-off (run ``wga_top-signoff-21``) failed only
``electrical``, on one data pin:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_unload/place4618/A 0.15 ns (at most 0.15)

An SLVT BUFx2 drives 84 um to that single load (150.02 ps). The ECO stage now
gives such a load the RVT flavour of its cell, whose input is the lightest
(0.5065 fF against 0.5199 fF in LVT), and keeps it out of the setup step. The
stage rerun from the routed database (run ``wga_top-route-26``) reads no pin over
the limit, and sign-off with ``--record`` (run ``wga_top-signoff-22``) gives:

.. code-block:: text

   SIGNOFF OPEN wga_top (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

``slew_limits`` on the sign-off files of ``wga_top-signoff-22`` and
``wga_part-signoff-17``:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Worst clock pin (ps)
     - Worst data pin (ps)
     - Verdict
   * - partition SS, both modes
     - 52.0 (``clkbuf_leaf_124_clk_regs/A``)
     - 130.7
     - pass
   * - partition TT / FF
     - 44.2 / 42.0
     - 113.4 / 115.2
     - pass
   * - top SS, both modes
     - 53.0 (``clkbuf_copy_1/A``)
     - 149.9 (``u_unload/place4618/A``)
     - pass
   * - top TT / FF
     - 50.8 / 51.5
     - 127.9 / 126.6
     - pass

Top sign-off figures: setup +7.7 ps at SS, hold +7.3 ps at FF. The data pin keeps
0.1 ps and the worst clock pin 7 ps.

The tree changes cost flat timing at SS, which now fails (``flat_timing`` on
the sign-off files of ``wga_top-signoff-22`` and ``wga_part-signoff-17``):

.. code-block:: text

   flat_timing ss: FAIL setup -29.9 ps (TNS -43.0), hold 13.7 ps, ..., level spread at most 43.4 ps (limit 40), wga_top spread 43.4 ps over the 40 ps level limit
   flat_timing ff: PASS setup 169.1 ps (TNS 0.0), hold 1.8 ps, 0 drivers without parasitics

The failing path runs from ``scan_in[6]`` through the top's buffers to the ``SI``
pin of ``u_part1/act_q[0][16]``. Its input delay counts from the top's mean clock
arrival, 410.9 ps, and the register captures at 339.3 ps. The fifth build passed
with +6.5 ps. The extra trunk levels and the trim put the top's own pins about
35 ps later against the partitions' early registers. The miss stands in
signoff/pending under ``wga_top-flat_timing``.

The tree changes also cost spread. After the ECO trim the top's own clock pins span
393.2 to 436.7 ps at SS (43.4 ps, 37.0 ps in the fifth build). The latest pins are
banks 0 and 1, whose buffers' inputs read 52 ps. The earliest are the registers of
``u_unload/g_part[2].g_entry[0]``, whose trim step was undone because the worst
setup slack fell to -2.3 ps.

Not run: ``signoff run --release``. The trials ``wga_top-cts-3``,
``wga_top-grt-3`` and ``wga_top-cts-4`` ran outside ``make`` in folders of their
own. The second try (``wga_top-route-24``) was not signed off.
