Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, by working concrete cases through it step by step and recomputing its budgets. Each finding below is a case that fails on the plan as first written, with its severity, the fix now in the specification, and the test or run that covers it. A second reading of the plan and the requirements found five more cases (S1 to S5). Bench runs are named as in the testbench section of the specification (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 34 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``ROWS = 4`` a 32-position block followed by a 1-position block ends while the first is still draining, and nothing holds the broadcast, so a shadow register is overwritten.
     - high
     - The partition never stalls the broadcast. The sequencer keeps two block ends at least the drain time apart by holding ``bc_valid`` low: ``2*ROWS`` cycles for tile bases that are multiples of 4, ``4*ROWS`` otherwise.
     - ``short_blocks`` (blocks of 1, 4 and 8 positions at both kinds of base) against the model; an assertion on the spacing at the broadcast register.
   * - R2
     - A write of ``START`` is applied and acknowledged, then ``rst_n`` is low for four core cycles. The ring side misses both the acknowledge and the reset, keeps its request high, and the core applies the write again.
     - high
     - The core's reset indication is held until the ring side has echoed it, and the ring side drops its request on it. After reset the core takes a request only once it has seen the request low.
     - ``core_reset`` (pulses of 1, 4 and 40 cycles, and one-cycle pulses at a slowed ring clock so that only the echo lets the ring side see them); the Murphi model of the ring node and crossing.
   * - R3
     - A ring reset during the first two flits of a three-flit write lets the next node take the third flit as a header.
     - high
     - A packet is framed by ``ring_in_valid`` held high, with an idle cycle between packets. A node drops a packet whose valid falls early and, after its reset, ignores flits until it has seen an idle cycle. A packet caught by a ring reset is lost and sent again after a time-out.
     - ``ring_reset`` (a reset during each flit, and a packet in the first permitted cycle).
   * - R4
     - A read reply cannot be put into a flit that has already left the node, because the crossing's round trip is longer than the distance from header to data.
     - medium
     - Read packets carry ``PADS`` pad flits ahead of the data flits, derived from the worst-case round trip.
     - ``registers`` and ``ring_reset`` (reads at varied ring phases).
   * - R5
     - With synchronous reset, ``load_ready`` and ``grad_valid`` stay high for the cycle before the flops take their reset values. A clock gate whose enable resets to 0 passes no edge, so its flops never reset.
     - medium
     - ``load_ready``, ``grad_valid`` and ``ring_out_valid`` are masked by their domain's synchronized reset. The clock-gate wrapper ORs the reset into the enable.
     - ``core_reset`` and ``ring_reset`` check that no transfer completes during reset. The four-state simulation of the RTL (project check ``four_state``) shows no unknown control output after reset.
   * - R6
     - If the unload waits until the job ends, compute of the next job waits for 1,024 unload beats, and throughput falls to 0.992 or lower.
     - high
     - A tile is unloaded during the job's last chunk once its last block is written. The next job starts at once and its passes wait only for the words they overwrite.
     - ``workload`` prints ``FIGURE positions_per_cycle``; ``backpressure`` holds ``grad_ready`` low.
   * - R7
     - With ``C = 3`` and ``ROWS = 4``, row 3 of each pass reads channel 0 of the next pixel and adds it into the word of the next tap.
     - high
     - Every pass carries its number of valid rows (``bc_rows``). Rows above it get zero activations and write nothing, init writes included.
     - ``valid_rows`` (``C = 3`` and ``C`` not a multiple of ``ROWS``).
   * - R8
     - With a collision-free slot order and a short pipeline, no update ever meets another in flight, so stall and forwarding logic are dead.
     - medium
     - The slot order is stated, collision-free for bases that are multiples of 4 and colliding on odd slots for odd bases. The unload is a third requester. The read is issued in the first lane cycle and the write is taken exactly 9 cycles after the partial leaves its shadow register, so at a block-end spacing of 6 to 8 cycles (``ROWS = 3``) the younger update takes the older sum.
     - ``collisions``, ``forwarding``; the Murphi model of the two lanes.
   * - R9
     - A core sized from the synthesized netlist to 54% ends at 60 to 67% after scan, hold buffers and repair.
     - high
     - The core is sized for the final area, (1.2 x scan-netlist cell area + taps + macros) / 0.54, and the outline is frozen from the first routed run.
     - The floorplan check reports utilization at placement. The project check ``utilization`` holds the routed partition to 52 to 56% and passes at 53.8% (run ``wga_part-signoff-5``).
   * - R10
     - Sign-off counts latency and skew per level and leaves out macro clock pins and hardened blocks, so 235 ps of flat spread can pass.
     - high
     - A flat timing script links both levels' netlists and parasitics and holds every register and macro clock pin to 600 ps late arrival and 100 ps spread. SRAM clock pins hang on the register tree.
     - The project check ``flat_timing`` passes on runs ``wga_top-signoff-8`` and ``wga_part-signoff-5``. At SS the setup slack is +11.5 ps and the hold slack +31.3 ps, at FF +178.6 ps and +2.3 ps. The latest clock pin arrives at 402.5 ps at SS and the spread is 64.0 ps. On the third clean build (runs ``wga_top-signoff-15`` and ``wga_part-signoff-11``) it passes with setup +10.4 ps and hold +20.7 ps at SS, +203.1 ps and +1.3 ps at FF, the latest clock pin at 384.7 ps and a spread of 45.9 ps, 35.6 ps inside the top and 35.4 ps inside each partition.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 34 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Job A (``C = 1``, 3x3) is followed by job B (``C = 4``, 1x1), so B's tile 0 covers A's tiles 0 to 3. With ``grad_ready`` low after A's tile 0 has left, a rule on tile numbers lets B overwrite A's unsent words.
     - high
     - A pass of the next job waits until the previous job's unload has read every quad that holds a word of its tile, in all four partitions. The rule compares quad addresses, not tile numbers.
     - ``backpressure`` with the case ``next_job_shape``; an assertion in the top.
   * - S2
     - After a core reset in mid-burst the DMA still offers the next data beat, which the load port takes as a header.
     - high
     - ``CTRL.LOAD_EN`` resets to 0 and holds ``load_ready`` low. The host sets it after the DMA has dropped the interrupted burst.
     - ``core_reset``.
   * - S3
     - An E5M2 infinity decoded as an ordinary number adds 65,536 to a block, so an overflow in the loss scale becomes a finite gradient.
     - high
     - Each PE keeps sticky NaN, plus and minus infinity flags into its shadow register. Scale ``0xFF`` is NaN. The results follow IEEE 754 and NaN is ``0x7FC00000``.
     - ``specials`` against the model.
   * - S4
     - The host retries a ``START`` whose packet was lost to a ring reset after the core had taken it, and a second job starts.
     - high
     - ``START`` carries a job number. A write with the last number taken is accepted and does nothing.
     - ``registers`` and ``ring_reset``.
   * - S5
     - With a one-cycle synchronized reset the partition, which registers ``rst_n`` at its pin, resets one cycle after the top, and an unload beat from before the reset enters the cleared output FIFO.
     - high
     - The core reset is held for at least 16 cycles after ``rst_n`` rises, longer than the reset and data latency between top and partition.
     - ``core_reset`` with a one-cycle pulse.
