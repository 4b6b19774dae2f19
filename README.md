# nefta-wga

nefta-wga is the weight-gradient accumulation engine of an on-device training NPU. It multiplies E4M3 activations by E5M2 output gradients with MX block scales, accumulates exactly per block of 32 positions, and keeps the weight gradients in FP32 by read-modify-write. The top (`wga_top`) holds the activation banks, generates the im2col stream on the fly and broadcasts it to four identical hardened partitions (`wga_part`), each a 3 x 4 output-stationary array with two read-modify-write lanes over four gradient banks. It is built on the ASAP7 kit at 800 MHz under the automotive grade, with 28 SRAM macros.

![routed top with its four partitions](runs/wga_top_routed.png)

The design is **not signed off**. The seventh build (runs/clock_balance_1.rst) built the top again from its placement in this checkout's flow (top at commit 3c3369c, run `wga_top-route-27`) on the sixth build's partition (commit 37a44e9, runs/clock_slew_1.rst), which is unchanged. The partition gives `SIGNOFF PASS` with 28 checks (run `wga_part-signoff-18`, recorded). The top gives `SIGNOFF OPEN` with 28 checks passed (run `wga_top-signoff-23`, recorded; setup +12.7 ps at SS, hold +9.3 ps at FF): its one open item is sign-off's uncertainty check, which holds the bank clock pins' 40 ps setup uncertainty to the 300 ps bar of `ring_clk`, a clock that never reaches them, and stands in signoff/pending as a `tool:` row with the project check `pin_uncertainty` in its place. The top's clock tree is now balanced against the partitions' registers after its slew repair, and the partition scan inputs are buffered at the pin, so flat timing passes at SS (setup +12.1 ps, the top's own clock pins spread over 35.8 ps against 40) and at FF (hold +1.8 ps). Every pin of both clock trees meets the 60 ps clock transition limit at SS, TT and FF in both modes (project check `slew_limits`). The clock trunk layer check fails at both levels, as in every earlier build, and stands in signoff/pending with its figures. `signoff run --release` was not run. The flow can also route the clock trunk ahead of the signal route (`make TRUNK_AHEAD=1`, runs/trunk_ahead_2.rst and runs/trunk_ahead_3.rst), which passes the clock trunk layer check at both levels but has not signed off the top, so the default flow is the usual route.

## Closed and open

Closed in the seventh build (runs/clock_balance_1.rst):

- flat timing at SS, which the sixth build failed (setup -29.9 ps from `scan_in[6]` into `u_part1/act_q[0][16]`, the top's own clock pins spread over 43.4 ps against 40). The tree stage now balances after its slew repair, whose gate sizes and copies had left the gated registers 18.7 ps early, counts the banks, fits every delay buffer's size to its gap and sizes the leaves towards the mean; the ECO trim no longer lifts the gates towards pins later than half its window after the partitions' registers, and late gates and leaves at either end take a faster or slower flavour. The top's own mean is 400.8 ps against 397.6 ps for the partitions' registers (409.6 against 393.9 before, flow's final report). The partition's views count an ideal slew at their inputs, which made the partition's first scan buffer 37 ps slower in flat timing than in the view; inputs with under 150 ps of setup now get a buffer of their own at the pin. On the sign-off files of `wga_top-signoff-23` and `wga_part-signoff-18`, `flat_timing` at SS passes with setup +12.1 ps (the worst path now from `load_valid` into `u_load`; the scan inputs into the partitions are no longer among the five worst) and the top's own clock pins 390.4 to 426.2 ps (35.8 ps); FF passes with setup +188.7 ps and hold +1.8 ps;

Closed in the sixth build (runs/clock_slew_1.rst):

- every pin of a clock tree, not only the register clock pins, meets the 60 ps clock transition limit. In the partition a BUFx12f at the clock pin drives the tree's root, which the port's BUFx4 drove over 50 um (75.9 ps at SS before, 24.8 ps now). At the top the trunk starts with a buffer at the port and reaches the hubs through spine and column buffers (the hubs read 127.3 ps before, 20.1 ps now), and the tree stage holds every clock pin to 50 ps on placed wires by sizing clock gates, copying buffers next to the sinks and sizing higher ones. The worst clock pin is 52.0 ps in the partition and 53.0 ps at the top, at SS (`slew_limits` on the sign-off files of `wga_part-signoff-17` and `wga_top-signoff-22`);
- the macro clock pins carry both a setup uncertainty (40 ps, the clock's own) and a hold uncertainty (17.2 ps), in both modes at both levels (`pin_uncertainty`);
- the top's ECO stage gives a load still over the data transition limit behind an SLVT driver the RVT flavour of its cell; one pin read 150.02 ps in run `wga_top-signoff-21` and 149.9 ps after the swap.


Closed in the fifth build (runs/top_repairs_1.rst, runs/signoff_clean_5.rst):

- a load header taken right behind the beat that commits the same chunk buffer is held until the buffer is free, since a side whose commit is in flight is not free; before, its burst overwrote the chunk just committed (`forwarding` run);
- `STATUS[2]` stays set while the last gradient beat of a job waits at the port (`core_reset` run);
- the shift mode times the scan enable's hold into the ring domain's scan flops and the `ring_out_valid` mask against `ring_clk`, which the hold false path between the clocks had removed: +251.1 ps at FF and +476.5 ps at SS over 110 endpoints (flow/scripts/report_enable_hold.tcl on the sign-off files of `wga_top-signoff-18`), and the flow's enable hold repair counts its 50 ps margin on that side too;
- the top's ECO trim guards clock slew at 90% of the grade's clock limit (54 ps), not of the data limit.

Closed in the third clean build (runs/signoff_clean_3.rst, causes in runs/wga_top_route_7.rst):

- hold in the shift mode at the top's scan enable, which missed by 23.5 ps at FF in the second clean build (run `wga_top-signoff-13`): the flow's hold repair had found those endpoints and left them, because every enable path missed setup under the functional 0.75 ns budget (its buffer chain to the far partition is 2.2 ns long) and the repair does not worsen a setup miss. The flow now times the freed enable with the shift period's budget (capture follows the enable's fall by a shift period, specification section Scan) and 50 ps of extra hold margin against the reference register. Shift-mode hold is +7.4 ps at FF and +17.4 ps at TT (run `wga_top-signoff-15`);
- the spread of the top's own clock pins: 35.6 ps at SS in flat timing against 40 ps (62.0 ps in the second clean build). Three causes were fixed: registers that the tree builder's clusters left far from their leaf (one 60 um away was the latest pin) now move to a nearer leaf of the same tree; early clock gates are slowed after routing by taking their subtree's buffers one flavour slower, with no wire change; and the banks' clock buffers and nets take plain names, since named after the bank's path the flow could not read their parasitics back and saw the banks 13.2 ps early;
- the top's GDS is streamed with the partition's GDS as a prerequisite; sign-off's drc and lvs passed on the GDS of this build.

Closed in release 1.0's build:

- the scan enable is timed in the shift mode at both levels, from its port to every scan flop, clock gate and macro enable, and the flow buffers its port and repairs its hold;
- hold at every input of a typical-only macro carries 7.2 ps of margin in both modes at both levels (specification, section Grade);
- three of the four partition mutant survivors are caught by a bench at the partition's own ports;
- flat timing reads the stand-alone SDC that the hand-off carries, and also judges the 40 ps spread inside each level.

Open (records in runs/):

- clock trunk layers: partition 239.34 um below M5 in 20 faults (run `wga_part-route-14`; 239.51 um in 19 faults in the five builds before), top 501.14 um below M6 in 84 faults (run `wga_top-route-27`; 486.58 um in 77 faults in the sixth build, 476.82 um in 57 faults in the fifth build, 516.61 um in 74 faults in the third and fourth). The global router ignores the clock layer range, so both levels route their trunk nets again alone on the clock layers, which removes every trunk guide below them. The detailed router still lays pin-access jogs of 1 to 3 um, joins pins that stand within 2 um (a clock gate and its balance buffer, four gates and their leaf buffer) on M2 to M5 inside their own cells' guides, and, in the partition, lays horizontal M4 runs of up to 9.8 um outside the guides. At the top, a trunk-first route and keep-outs round the trunk cells made no difference. In the partition, a trunk-first detailed route with blockages below M5 except a window round each trunk pin (a trial in flow/trials, runs/wga_part_route_5.rst) left 157.94 um in 5 faults, where clock gates of different trunk nets stand less than 1 um apart, but did not converge with smaller windows, and its route of the other nets once stopped in the tool. A fourth attempt at both levels (flow/trials/trunk_rip.tcl, runs/trunk_rip_1.rst) routed only the faulty trunk nets again on the routed database, with blockages below the clock layers round them except windows at the trunk pins: it took the top from 52 to 13 faulty nets and the partition from 13 to 2, but left 134 and 166 violations that the router could not clear, and the route of the nets it had cleared stopped in the tool (`DRT-1231`) at both levels. A fifth (flow/trials/trunk_ahead.tcl, runs/trunk_ahead_1.rst) routed the trunk ahead of every other net, from via stacks to pin boxes on the lowest clock layer and then on the clock layers alone: the trunk alone had no fault at either level (runs `wga_top-trunk-8` and `wga_part-trunk-11`), and at the top the signal route around it left 160.45 um below M6 in 8 faults on 5 nets (run `wga_top-trunk-11`), where the router had moved trunk pieces near pins, since it reads a net as fixed only from its encoded wire; held as special wiring instead, the trunk passed the check but sign-off's routing check and extraction failed (run `wga_top-trunk-9`). A sixth attempt put that route into the flow, behind `make TRUNK_AHEAD=1` (stages `5_2_trunk_stacks` and `5_2_trunk_upper`, flow/scripts/trunk_ahead.tcl, runs/trunk_ahead_2.rst), with the trunk held fixed through the signal route by encoding its wire with fixed paths, patches included (read from the wire's raw words; `make check-trunk-selftest` in `make test` checks the re-encoding and fails on two bad copies). Both levels then routed with no violation and the signal route left every trunk net as it was; the clock trunk layer check passed on the final databases: partition 57.81 um of pin access below M5 (run `wga_part-trunk-15`), top 147.29 um below M6 (run `wga_top-trunk-12`), no fault at either level. Sign-off of that build failed: at the partition, the routing check found one end-of-line keep-out gap of 0.042 um between two pieces of one trunk net on M5, where the stack's and the upper part's via enclosures stop short of each other (run `wga_part-signoff-13`); the upper step now fills such gaps, and the partition routed again with the fill has none left, routes with no violation and keeps 57.81 um in the clock layer check (run `wga_part-trunk-16`, where sign-off's routing check, run alone, passed); at the top, setup missed by 0.95 ps at SS on one endpoint, from the input `load_valid` to `u_load/entry[0][59]` (run `wga_top-signoff-17`; the flow's own figure was +5.4 ps), and `levels` failed on the partition's result. Flat timing at SS failed too (setup -13.2 ps, TNS -38.7 ps, the top's own spread 42.0 ps against 40), and the top's scan shift check timed out at 1800 s under load and was not run again. A second build with that route and the repaired top (runs/trunk_ahead_3.rst) passed the partition's whole sign-off (run `wga_part-signoff-15`, 57.81 um) and the check at the top (141.22 um below M6, no fault), but the top's own clock pins spread over 64.5 ps at SS, which the trim step did not narrow, and its sign-off missed hold by 3.95 ps at FF on 7 endpoints from `load_valid` to `u_load/ready_q`, clocked 45 ps after the port's reference register (run `wga_top-signoff-19`). Until one `make TRUNK_AHEAD=1 signoff` passes, the default stays the route that the fifth build signed off.

## Known issues

The clock transition limit and the macro pin uncertainty, which sign-off does not show in full, are checked by the project's `slew_limits` and `pin_uncertainty`. On the seventh build every item reported against the fifth build passes: `wga_part:electrical:slew/*` (worst clock pin 52.0 ps at SS), `wga_top:electrical:slew/*` (54.7 ps at SS), `wga_part:sdc:uncertainty/*` and `wga_top:sdc:uncertainty/*` (both values on every macro clock pin). The margins are thin at the top: its worst data pin reads 146.3 ps against 150 at SS, and its worst clock pin keeps 5.3 ps. Sign-off's own `wga_top:sdc:uncertainty/*` item fails on the new setup value and is listed as a `tool:` row, as described above.

Thin margins, not failures: hold at FF is +1.75 ps inside the partition, on a scan path from the drain's shadow registers to the PE array, and +1.8 ps in flat timing; top setup at SS is +12.7 ps; hold at the activation banks rests on their typical-only view, so its figures are estimates; and the sign-off DRC deck runs on a sample of the top's windows (173 of 864).

Known weakness of the tools, worked round: in the top's ECO stage, after flavour swaps, `worst_slack` and `report_worst_slack` read -1015.6 ps where every path group's worst path read +24.2 ps (runs/wga_top_route_7.rst); the stage reads worst slacks from the paths.

## RTL freeze and outlines

The RTL was frozen at commit d9a0b3c. Since then only two top modules changed, each for a test that failed on the frozen RTL (runs/top_repairs_1.rst): `wga_seq` (a side whose commit is in flight is not free, commit 3f746e5) and `wga_unload` (`unload_busy` covers a beat in the output register, commits 3f746e5 and 2c59736). The partition's RTL has not changed. Later RTL changes need a reason from a report, a review or a failing test. No earlier ECO script or metal patch lies outside the flow: the trials in flow/trials are not ECOs, and each names the commit it ran at in its record.

| Level | Die (um) | Core (um) | Run |
|---|---|---|---|
| Partition `wga_part` | 151.146 x 102.330 | 146.826 x 98.010 | `wga_part-signoff-7` |
| Top `wga_top` | 312.714 x 261.900 | 312.714 x 260.820 (two rows of margin at the north and south edges) | `wga_top-signoff-11` |

## Targets and results

Figures come from the seventh build (runs/clock_balance_1.rst): the top built again, the partition of the sixth build (runs/clock_slew_1.rst) signed off again, and the runs named. Rows that name a run of the fifth build (runs/signoff_clean_5.rst) were not measured again. The project's own checks (flow/checks) ran on the seventh build's databases and sign-off files, except where a row names the sixth build. Release 1.0's figures are in runs/signoff_clean_1.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, partition | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks passed, figures recorded (`--record`) | `wga_part-signoff-18` |
| Sign-off, top | `SIGNOFF PASS` | `SIGNOFF OPEN`, 28 checks passed, `sdc` open on a `tool:` row, figures recorded (`--record`) | `wga_top-signoff-23` |
| Die area goals | partition at most 15,470 um2, top at most 81,900 um2 | 15,467 and 81,900 um2 | as above |
| Core clock, partition | 1.25 ns, setup at SS, hold at SS and FF, grade derates, extracted | setup +193.9 ps (SS), hold +1.75 ps (FF); shift setup +4,700.7 ps, shift hold +31.0 ps (SS, sixth build); TNS 0 | `wga_part-signoff-18`; shift figures `wga_part-signoff-17` |
| Core clock, top | as above, partitions by their Liberty views | setup +12.7 ps (SS), hold +9.3 ps (FF, both modes), shift hold +26.6 ps (SS) and +17.7 ps (TT); shift setup +961.9 ps; TNS 0 | `wga_top-signoff-23` |
| Flat timing | setup and hold across the hierarchy at SS and FF | SS: setup +12.1 ps, hold +26.6 ps, pass; FF: setup +188.7 ps, hold +1.8 ps, pass (sixth build: SS setup -29.9 ps, fail) | `flat_timing` on the sign-off files of `wga_top-signoff-23` and `wga_part-signoff-18` |
| Throughput | at least 1.0 position per cycle per partition | 1.0 (`bench_positions_per_cycle`) | sign-off bench, `test=workload` |
| Partition cells | planned 22,000, ceiling 44,000 | 40,936 at synthesis (ROWS 3), 46,122 placed | `wga_part-signoff-17` |
| Top cells of its own | planned 14,000, ceiling 28,000 | 22,979 at synthesis, 30,773 placed | `wga_top-route-27` |
| SLVT share | at most 35% per level | partition 24.0%, top 12.9% | `slvt_share` on the final databases |
| Partition utilization | 54% (52 to 56) | 53.7% | `utilization` on the final partition |
| Channels between partitions | at most 12 um | 10.422 um | `channels` on the final top |
| Insertion delay, aged | at most 600 ps flat, 300 ps in the partition | partition: mean 229.7 ps at SS (sign-off's port reference); flat: 426.2 ps latest at SS over 23,436 clock pins | `wga_part-signoff-17`, `flat_timing` |
| Skew | 100 ps flat, 40 ps per level | flat 45.3 ps; the top's own clock pins 35.8 ps, each partition 35.6 ps (`flat_timing`; 35.8 ps in the ECO stage's log) | as named |
| Clock trunk layers | M5-M6 partition, M6-M7 top | partition 239.34 um of trunk wire below M5 (20 faults); top 501.14 um below M6 (84 faults): missed, listed. With `TRUNK_AHEAD=1` (runs/trunk_ahead_3.rst, fifth build's tree): partition 57.81 um, signed off; top 141.22 um, no fault, not signed off | `clock_layers` on the final databases; `wga_part-signoff-15`, `wga_top-trunk-13`, `wga_top-signoff-19` |
| Clock transition | 60 ps at every clock pin, 150 ps on data, at SS, TT and FF in both modes | partition: clock 52.0 ps, data 130.7 ps (SS); top: clock 54.7 ps (`clkbuf_copy_1/A`), data 146.3 ps (SS); pass | `slew_limits` on the sign-off files |
| Macro pin uncertainty | setup and hold on every macro clock pin | 10 pins in the partition, 4 at the top, each with both and reached by `clk` alone; pass | `pin_uncertainty` |
| Hold margin at typical-only macros | 7.2 ps beyond the clock's 10 ps at every macro clock pin | met: the SDCs of both modes carry it and every hold figure above includes it | as named |
| Static IR drop | 1.0% partition, 2.0% top (3% together) | partition 0.39% VDD, 0.50% VSS; top 0.81% VDD, 1.23% VSS fed at the modeled bumps | `wga_part-signoff-17`, `wga_top-signoff-22` |
| Scan shift | every chain shifts | partition: 2 chains of 2,259 flops; top: 11 chains (its own three and the four partitions' two each) of 109 to 2,660 flops, 2,724 shift cycles, pass (the top on the seventh build's netlist, the partition on the sixth build's, which is unchanged) | `scan_shift` on the sign-off netlists |
| Four-state reset | no control output unknown after reset | pass, 15 control outputs known from cycle 32 to 2,064 | `four_state` |
| Bench, coverage, mutants | pass at both levels; 90% lines and branches | partition 100% lines, 99.2% branches; top 99.84% lines, 98.94% branches; mutants pass at both levels | `wga_part-signoff-17`, `wga_top-signoff-22` |

Runs are listed in runs/runs.csv, each with its record in runs/; runs/signoff.csv holds the figures that the sign-off command recorded from this build.

## Release 1.0

Release 1.0 is commit a50e485, whose README first described it. Its design, flow and sign-off configuration are those of commit e2f7e09, built by `make signoff` in a fresh clone; runs/signoff_clean_1.rst tells how that build was stopped and restarted at each cause found on the way, each fixed in a commit, and that the last SDC change came after the top was built, so `make` at that commit would build the top again. `signoff run --release` gave `SIGNOFF PASS` at both levels: the partition with 28 checks (run `wga_part-release-1`, where the mutant figure counts the top testbench alone) and the top with 29 checks (run `wga_top-release-1`). The design's RTL is unchanged since; the flow and the top's SDCs have changed (runs/wga_top_route_7.rst).

The hand-off is built by `make handoff` from a build into build/handoff, and the one of release 1.0 came from its build: the partition's GDS, abstract LEF, Liberty at SS, TT and FF (one corner a session), netlists and SPEF per corner; the top's GDS with the partitions merged, netlists, SPEF and a stand-alone SDC per mode; the grade script and what it derives from the installed kit; the routed clock layer report of each level (excerpts in runs/handoff_1.rst); pin tables; and a manifest with each file's checksum and the run it comes from. doc/integration.rst describes its use.

## Layout

| Level | Placed | Routed |
|---|---|---|
| Partition | [runs/wga_part_placed.png](runs/wga_part_placed.png) | [runs/wga_part_routed.png](runs/wga_part_routed.png) |
| Top | [runs/wga_top_placed.png](runs/wga_top_placed.png) | [runs/wga_top_routed.png](runs/wga_top_routed.png) |

The placed pictures are drawn by flow/scripts/layout_picture.py from the placed databases of the first placement runs (`klayout -zz -r flow/scripts/layout_picture.py -rd layout=DEF -rd lefs=LEFS -rd out=PNG`), the routed ones by flow/part/6_3_picture.py from the final GDS, both of the sixth build (`make part-picture top-picture`).

## Using the repository

The test command is `make test`. It runs the sign-off command's design, bench, coverage and mutant checks at both levels and the project's quick checks (reference model self-test, case regeneration, four-state simulation). CI runs `.ci/run`, which runs the test command and, side by side, the partition flow through global placement with its constraint and floorplan checks, an early sign-off of both levels, and the bad inputs of the project's checks.

| Target | Builds |
|---|---|
| `make part-place` | partition: synthesis, floorplan, macros, pins, taps, power grid, scan swap, placement, scan stitch, repair, detailed placement |
| `make part-final part-views` | partition: clock tree, routing, slew repair on the extracted routed database (SLVT twins, no wire change), final database, GDS, abstract and Liberty views for the top, one corner a session |
| `make top-place`, `make top-final` | top, on the routed partition's views, to placement or to GDS, with the same slew repair after routing |
| `make TRUNK_AHEAD=1 ...` | any of the targets with the clock trunk routed ahead of the signal route at both levels (runs/trunk_ahead_2.rst); not signed off yet |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at both levels and the project's checks; `SIGNOFF_ARGS=--record` records both runs' figures into runs/signoff.csv. Each check that judges both levels has a target per level, so a failure at one level does not keep the other's from running (at e699eb1 the top's clock layer check, which followed the partition's in one recipe, did not run within `make signoff` and ran by hand) |
| `make model` | the Murphi models of the ring handshake and the read-modify-write lanes (outside CI) |
| `make checks` | the project's checks of targets that the sign-off command does not measure |

The project needs the `signoff` command, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and rumur (Debian package) for `make model`. Only `SIGNOFF PASS` from `signoff run` counts as signed off. The sign-off command keeps one list of open items, so they all stand in signoff/pending.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and derived margins
- doc/interface.rst: ports, registers, stream and packet formats, and the outcome wherever requests meet
- doc/design_review.rst: the review of the plan and the tests that cover each finding
- doc/integration.rst: notes for chip integration
