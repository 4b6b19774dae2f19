Specification
=============

nefta-wga is the weight-gradient accumulation engine of an on-device training NPU. For each output channel ``k`` and im2col row ``r`` (input channel ``c`` at kernel tap ``kh, kw``) it computes ``dW[k][r] = sum over positions p of dY[k][p] * X[r][p]``. Activations ``X`` are E4M3 and output gradients ``dY`` are E5M2, both scaled by E8M0 block scales (MX scaling per 32 positions). ``dW`` is kept in FP32. Four identical partitions each own four output channels. The top holds the activations, generates the im2col stream on the fly and broadcasts it to all partitions, and returns the FP32 results to the optimizer. The engine is built on the ASAP7 kit with its ``fakeram`` and ``fakeregfile`` macros and runs at 800 MHz under the automotive grade.

What is seen at the ports and registers, the stream formats and the outcome of requests that meet on one resource are specified in the interface document. Common constants are in ``rtl/wga_pkg.sv``.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Value
   * - Top level
     - ``wga_top``
     - four hardened partitions ``u_part0`` to ``u_part3``
   * - Partition
     - ``wga_part``
     - one hardened block, no parameter override at its instances
   * - Core clock
     - ``clk``
     - 1.25 ns in ``func``, 10 ns in ``shift``
   * - Ring clock
     - ``ring_clk``
     - 10 ns in both modes, asynchronous to ``clk``
   * - Modes
     - ``func``, ``shift``
     - ``func`` holds ``scan_en`` at 0 by case analysis, and ``shift`` leaves it free
   * - Array size
     - ``ROWS``
     - PE rows per partition, 3 (planned 4, accepted 3 to 6)

The core clock is an eighth of the 6,400 MT/s LPDDR5X rate, so the 128-bit load port matches one x16 channel. Each partition takes one position per cycle, which is ``4*ROWS`` multiply-accumulates (12 at ``ROWS = 3``), so throughput scales with ``ROWS``.

Data flow
---------

A job computes ``dW`` for 16 output channels by ``R = C*KH*KW`` im2col rows, with ``R*4`` FP32 words in each partition starting at ``BASE``. Positions are processed in chunks of up to 256. A pass streams one chunk through the array for one row group (``ROWS`` consecutive input channels at one kernel tap), one position per cycle. Blocks of 32 positions within a pass share their scales, and the last block of a pass can be shorter. When ``C`` is not a multiple of ``ROWS`` the last row group of a tap has fewer valid rows (``bc_rows``). The other PE rows then get zero activations and write nothing, init writes included.

The top loads activations and output gradients into one chunk buffer while the other is computed, so loading and computing overlap. The sequencer runs the passes of a chunk tap by tap and row group by row group, without a gap between passes, chunks or jobs whenever the next chunk buffer is ready. During the last chunk of a job each tile is unloaded as soon as its last block is written, and the next job starts at once.

Activations are stored channel-last, so a row group is ``ROWS`` consecutive bytes. Each chunk buffer side is two 256x64 banks with even words in one and odd words in the other. One read of both banks returns 16 consecutive bytes, so any ``ROWS`` consecutive bytes (``ROWS <= 6``) come out in one cycle whatever their alignment. Out-of-image taps (padding) are generated as zero.

The partition never stalls the broadcast. The top keeps two block ends at least the drain time apart (section Drain time) by holding ``bc_valid`` low. A block shorter than the drain time therefore costs idle cycles, and full blocks cost none.

Top
---

The top ``wga_top`` takes load beats from the DMA into the chunk buffers, walks the activation side of the current chunk in patch order, and broadcasts one position per cycle to the four partitions. It also sequences jobs, chunks and passes, collects the finished words from the partitions and sends them to the optimizer. All of it runs on ``clk`` except the ring node.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``wga_load``
     - skid buffer, header decode, steering of data beats
   * - ``wga_act_store``
     - four ``fakeram_256x64`` banks (side A banks 0 and 1, side B banks 2 and 3), read data register, activation scale registers
   * - ``wga_plan``
     - job setup and the pass planner, one pass ahead of the walk
   * - ``wga_seq``
     - chunk buffer ownership, pass start conditions, PERF counters
   * - ``wga_im2col``
     - patch walk, bank read, byte select, broadcast register
   * - ``wga_unload``
     - unload requests, return FIFOs, gradient output
   * - ``wga_cfg``, ``wga_ring_node``
     - configuration registers and the ring node

Cycles in the top are counted in ``clk`` edges. An event at edge ``n`` is visible in the cycle that follows edge ``n``.

Load port
~~~~~~~~~

``load_data`` goes straight into a two-entry skid buffer. ``load_ready`` is a register output, ANDed with ``CTRL.LOAD_EN`` and with the inverted synchronized core reset. The register is high while the buffer will have a free entry in the next cycle, so a beat taken at edge ``n`` reaches the head of an empty buffer in the cycle after edge ``n`` and the port sustains one beat per cycle.

The head of the buffer is decoded as a header when no burst is open. A header of ``KIND`` 1 to 4 waits at the head while its chunk buffer is not free, so at most one beat behind it is taken. ``load_ready`` is low from the edge that takes that beat until the buffer is free. Headers of other kinds are taken at once and their data beats are dropped. A header with ``LENGTH`` 0 opens no burst, and if it has ``COMMIT`` and a kind from 1 to 4 it commits its buffer.

Data beats move from the head into the steering register, one per cycle, which drives every target directly.

.. list-table::
   :header-rows: 1

   * - ``KIND``
     - Target
     - Write
   * - 1
     - both banks of the side at index ``a``
     - SRAM write at the edge after the steering register is loaded
   * - 2
     - scale line ``a`` of the side, for ``a`` from 0 to 3
     - line register, one edge after the steering register
   * - 3
     - ``og_wr_*`` with ``og_wr_addr = {0, a}``
     - partition pin register one edge later
   * - 4
     - ``og_wr_*`` with ``og_wr_addr = {1, 00000, a[2:0]}``, for ``a`` from 0 to 7
     - partition pin register one edge later

The beat address ``a`` is ``START + i`` modulo 256. Scale beats with an address outside their range are dropped. Partition ``p`` receives bits ``[32*p+31:32*p]`` of the steering register on ``og_wr_data``, so one load beat carries the output gradients of all 16 channels at one position.

The last data beat of a burst with ``COMMIT`` (or a committing zero-length header) raises a commit pulse at the edge at which it enters the steering register. The buffer is ready one edge later, at the edge at which the SRAM or scale line takes the last write, so every write of the burst has landed before the sequencer can take the buffer. ``wga_seq`` shows a side as free to the load port (``buffer_free``) while its state is free and no commit pulse (``commit_valid`` with ``commit_side``) names it. A side is therefore not free in the cycle of its commit pulse, before its state becomes ready, and a header for that side right behind the committing beat waits like any header for a buffer that is not free.

Chunk buffers
~~~~~~~~~~~~~

``wga_seq`` keeps the state of both chunk buffers.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Event
   * - free
     - ready
     - commit pulse from the load port
   * - ready
     - owned
     - the first pass of a chunk is taken by the walk from the buffer of the side pointer, which then toggles
   * - owned
     - free
     - 9 edges after the last position of the chunk's last pass enters the broadcast register

The release waits because a partition reads its output-gradient bank for a position a few cycles after that position leaves the broadcast register. A load header waiting at the head when the buffer is freed writes the bank 4 edges later at the earliest, 13 edges after the broadcast register, which is well beyond the partition's last read. The activation banks of the side are last read 2 edges before the broadcast register.

Job setup
~~~~~~~~~

``wga_plan`` pulses ``job_take`` in a cycle in which it is idle and ``job_pending`` is high, and copies the job registers in that cycle. It then forms the job's products in 9 cycles by shift and add with ``C`` as the multiplicand.

.. list-table::
   :header-rows: 1

   * - Product
     - Use
   * - ``S*C``
     - address step from one output column to the next
   * - ``S*IN_W*C``
     - address step from one output row to the next
   * - ``IN_W*C``
     - address step from one ``kh`` to the next
   * - ``PL*C``
     - address offset of tap ``(0, 0)``
   * - ``CHUNK_ROWS*S``
     - input row step from one chunk to the next
   * - ``C*KH*KW``
     - last word ``BASE + 4*R - 1`` and the last quad of the unload

Address arithmetic is 14 bits wide, modulo ``2^14``. For a job within its constraints every position inside the image has an address from 0 to 4095, so the wrap is never seen. The first pass of a job is in the next-pass register 11 cycles after the cycle of ``job_take``, and its first position is in the broadcast register 17 cycles after it when the chunk buffer is ready.

The planner takes the next pending job in the cycle after the walk has taken the running job's last pass, so ``STATUS`` shows the next job pending until then. Setup is hidden behind that last pass whenever it lasts 13 cycles or more, which every pass of whole blocks does.

Pass order
~~~~~~~~~~

The planner walks the passes of a job in the order of the interface document: chunks in order, taps ``t = kh*KW + kw`` in order within a chunk, and row groups ``g`` in order within a tap. Its registers hold the next pass and step to the pass after it with one addition each.

.. list-table::
   :header-rows: 1

   * - Step
     - Pass address
     - Tile base word
   * - next row group
     - ``+ ROWS``
     - ``+ 4*ROWS``
   * - next ``kw``
     - tap address ``+ C``
     - tap word ``+ 4*C``
   * - next ``kh``
     - ``kh`` address ``+ IN_W*C``
     - tap word ``+ 4*C``
   * - next chunk
     - ``-PL*C``
     - ``BASE``

The pass address is ``(kh*IN_W + kw - PL)*C + g*ROWS``, the side address of the first position of the pass without the row offset. The first input row of chunk ``n`` is ``n*CHUNK_ROWS*S - PT``, stepped by ``CHUNK_ROWS*S``. The valid rows are ``V = min(ROWS, C - g*ROWS)``, from a remaining-channel count stepped by ``ROWS``. The tile ends at word ``base + 4*V``.

A ``CHUNK_ROWS`` of 0 is taken as 256, so that every job ends. Other values outside the constraints give passes that end but read and write undefined words.

A pass is emitted into the next-pass register. The walk takes it when its current pass issues its last position, or when it is idle, and the planner emits the following pass in the next cycle. The refill waits that cycle so that the take, which already loads the walk registers, does not also drive the planner's enables.

Pass start conditions
~~~~~~~~~~~~~~~~~~~~~

The next pass may be taken only when all of these hold:

* the next-job word rule below was met in the previous cycle and the next-pass register has not changed since,
* for the first pass of a chunk, the buffer at the side pointer is ready,
* for the first pass of a job's last chunk, the unload job queue has a free slot.

The next-pass register is refilled one cycle after a take and the word rule is evaluated one cycle ahead, so a pass of one position is followed by two idle cycles and a pass of two positions by one. Passes of three positions or more follow one another without a gap.

A pass writes the quads from ``base/4`` to ``(base + 4*V - 1)/4``. It may start only when no older job in the unload queue has an unread quad in that range. A quad of a job is read once its data has returned from all four partitions. For the job being unloaded the unread quads are those from the lowest return pointer of the four partitions to the job's last quad, and for a queued job that has not started they are all of its quads.

The rule is applied against every older job in the queue, not only the previous one. Two queued jobs can be older than a running pass when the optimizer holds ``grad_ready`` low, and a pass that overlaps only the older of them would otherwise overwrite words that were not sent. The comparison is made on quad pointers, so tiles of the new job that lie wholly outside the unread quads start at once.

Patch walk
~~~~~~~~~~

``wga_im2col`` holds the current pass and the position to issue next. At a pass start it loads the pass address into both the position address and the row address. For every issued position it steps as follows.

.. list-table::
   :header-rows: 1

   * - Position
     - Address
     - ``ix``
     - ``iy``
   * - next column
     - ``+ S*C``
     - ``+ S``
     - unchanged
   * - next output row
     - row address ``+ S*IN_W*C``
     - ``kw - PL``
     - ``+ S``

``ix`` and ``iy`` are the input column and row in the image, 11-bit two's complement. A position with ``ix`` or ``iy`` outside the image is padding. It makes no bank read and broadcasts zero activations.

A position is a block end when its chunk position is 31 modulo 32 or when it is the last position of its pass. A block end is issued only when the previous block end was issued at least the drain time of that earlier block before (section Drain time). Until then the walk holds and ``bc_valid`` is low. Blocks of 32 positions never wait for ``ROWS`` up to 8.

The ``ROWS`` bytes of a position start at side address ``A`` and lie in word ``A[11:3]`` and the word after it. The odd bank is read at index ``A[11:4]`` and the even bank at ``A[11:4] + A[3]``, so both words come out in one cycle. When ``A[3]`` is 1 the odd bank holds the lower word. Byte ``r`` of the broadcast is byte ``A[2:0] + r`` of the two words, and rows at or above ``V`` are zero.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - position issued from the walk registers, pad check, bank index and scale select
   * - 1
     - bank request register drives the SRAM inputs
   * - 2
     - SRAM read
   * - 3
     - read data register, side selected
   * - 4
     - broadcast register after byte select, drives ``bc_*`` of all four partitions
   * - 5
     - partition pin registers

The activation scale of a pass is read from the scale line of its side at row group ``g`` and travels with every position. The broadcast register is placed at the spine centre next to the activation banks, and its fields other than ``bc_valid`` load only with a valid position.

Unload and gradient output
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each job enters the two-slot unload job queue when the first pass of its last chunk is taken, with its first quad ``BASE/4``, its last quad ``(BASE + 4*R - 1)/4`` and its edge masks. The head slot is unloaded, and the second waits for it.

Tile writes are tracked with a delay line. When the last position of a pass of a job's last chunk leaves the broadcast register, the tile end word is queued and released ``PART_WRITE_LAT + 1`` cycles later, when the partitions have taken the tile's last write. The released value becomes the job's written pointer, and the job's last tile also marks the whole job written. Tile ends are block ends, at least ``2*ROWS`` cycles apart, so the delay line holds ``(PART_WRITE_LAT + 1)/(2*ROWS) + 2`` entries, 6 for ``ROWS = 3``.

Quad ``q`` of the head job is readable when ``4*q + 3`` is below the written pointer or the job is fully written. Because the tiles of the last chunk are written in word order, this is the case once every tile holding a word of ``q`` has been written. Each partition has its own request state:

* a request for the next quad of the partition goes out when it is readable, ``ul_rd_ready`` is high and fewer than ``UL_QUEUE`` (4) quads of that partition are requested and not yet moved on to the output register,
* ``ul_rd_valid`` and ``ul_rd_addr`` come from registers,
* returned quads enter a four-entry FIFO per partition, with one clock gate per entry.

A quad is counted until it leaves the FIFO rather than until it returns, so neither the partition's request queue nor the FIFO can overflow, and ``ul_data`` needs no back-pressure.

The output register sends quads in order of quad and, within a quad, partitions 0 to 3. It loads when the FIFO of the next partition is not empty and the register is empty or taken in that cycle. Words below ``BASE`` in the first quad and words from ``BASE + 4*R`` on in the last quad are sent as zero. ``grad_valid`` is the register's valid ANDed with the inverted core reset. After the last beat of a job the second slot moves to the head and its requests start in the next cycle.

Status and PERF counters
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal to ``wga_cfg``
     - Meaning
   * - ``job_running``
     - the planner is busy, a pass is waiting, the walk or its pipeline holds a position, or a partition reports ``part_busy``
   * - ``unload_busy``
     - the unload job queue is not empty or a gradient beat waits in the output register
   * - ``perf_positions``
     - positions that left the broadcast register since reset, modulo ``2^32``
   * - ``perf_span``
     - cycles from the first position that left the broadcast register since reset to the latest one, both included

Both PERF counters count at the broadcast register, once per position. For a sustained workload of whole blocks ``perf_positions`` equals ``perf_span``.

Partition
---------

The partition ``wga_part`` computes the weight gradients of four output channels. It reads the output gradients of each broadcast position from its own bank, multiplies them with the ``ROWS`` activations of the position in a ``ROWS`` x 4 array of PEs, and accumulates each block of up to 32 positions exactly. At the end of a block the partials are converted to FP32 and added by two read-modify-write lanes into four gradient banks, from which the top unloads the finished words.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``wga_part``
     - pin registers, row distribution, block metadata, status
   * - ``wga_og_store``
     - two ``fakeram7_256x32`` banks, chunk position counter, gradient scale registers
   * - ``wga_pe_array``, ``wga_pe``
     - ``ROWS`` x 4 PEs with a clock gate per row for the accumulators
   * - ``wga_drain``
     - shadow registers, slot sequence and arbitration between the lanes, conversion
   * - ``wga_fp32_convert``
     - 56-bit fixed point to FP32 in three cycles
   * - ``wga_rmw``
     - bank read and write registers, four ``fakeregfile_128x64`` banks, forwarding, unload queue
   * - ``wga_fp32_add``
     - FP32 adder in five cycles
   * - ``wga_lzc``
     - leading-zero count as a binary tree

Every input port is registered at the pin and every output comes from a register, so the top has most of a cycle for the spine wiring. The partition has one reset, ``rst_n`` registered at the pin and inverted, which resets every control register synchronously. Data registers have no reset, and nothing reads them before they are written.

Pipeline
~~~~~~~~

Edges are counted from the position's pin register. A position that is on the pins in cycle ``t`` is taken at edge 0, the edge that ends cycle ``t``, and edge ``n`` ends cycle ``t + n``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registers loaded
   * - 0
     - pin registers
   * - 1
     - row distribution (activation of rows at or above ``bc_rows`` set to zero), output-gradient bank chip enable and address, block metadata at a ``bc_last`` position
   * - 2
     - output-gradient bank read, activation delay
   * - 3
     - gradient register beside the banks, activation delay (PE inputs)
   * - 4
     - PE product registers
   * - 5
     - accumulators, and at a block end also the shadow registers and drain metadata
   * - 6 + k
     - partials of drain slot ``k`` leave their shadow registers (lane edge 0) when no slot collides
   * - lane edges 1 to 9
     - conversion, bank read, FP32 add and write (section Read-modify-write lanes)

The output-gradient address is the chunk position itself. It is 0 at a ``bc_first`` position and counts up by one at every other ``bc_valid`` position. Block ``b`` is position bits ``[7:5]``, which selects the gradient scales of the block. The chip enable is set only for the bank set named by ``bc_og_sel``. A load on ``og_wr_*`` writes the other set in the same cycle, because each bank has its own enable and address registers. The activations are delayed by two registers so that they meet the gradient register at the PE inputs.

The block metadata (tile base, valid rows, write-or-add flag and activation scale) and the four gradient scales of the block are loaded at edge 1 of a ``bc_last`` position into clock-gated registers. The drain copies them at edge 5. No later ``bc_last`` position can overwrite them before that, since two block ends are at least ``2*ROWS`` (6 or more) cycles apart. The write-or-add flag of a block is ``bc_init`` of the block that holds the ``bc_first`` position of its pass, and zero for every later block of the pass.

PE arithmetic
~~~~~~~~~~~~~

PE ``(r, c)`` (row ``r`` from 0 to ``ROWS - 1``, column ``c`` from 0 to 3) multiplies activation byte ``r`` by the gradient of output channel ``c`` of the partition. The inputs are decoded as follows, with ``s`` the sign, ``e`` the exponent field and ``m`` the mantissa field.

.. list-table::
   :header-rows: 1

   * - Format
     - Field values
     - Significand
     - Value
   * - E4M3
     - ``e`` 1 to 15, not ``S.1111.111``
     - ``8 + m`` (4 bits)
     - ``(8 + m) * 2^(e - 10)``
   * - E4M3 subnormal
     - ``e = 0``
     - ``m``
     - ``m * 2^-9``
   * - E4M3 NaN
     - ``e = 15``, ``m = 7``
     -
     -
   * - E5M2
     - ``e`` 1 to 30
     - ``4 + m`` (3 bits)
     - ``(4 + m) * 2^(e - 17)``
   * - E5M2 subnormal
     - ``e = 0``
     - ``m``
     - ``m * 2^-16``
   * - E5M2 infinity
     - ``e = 31``, ``m = 0``
     -
     -
   * - E5M2 NaN
     - ``e = 31``, ``m`` not 0
     -
     -

A subnormal is decoded as a significand without the hidden bit and an effective exponent of 1, so both cases share one multiplier. The product of the two significands is at most ``15 * 7 = 105``, which fits 7 bits. With effective exponents ``ea`` (1 to 15) and ``eg`` (1 to 30) the product is ``sa * sg * 2^(ea + eg - 27)``. In units of the accumulator's least significant bit (``2^-25``) it is the 7-bit significand product shifted left by ``ea + eg - 2``, which is 0 to 43. The smallest non-zero product is therefore exactly ``2^-25`` and the largest is ``105 * 2^43``, below ``2^50``. A block of 32 products stays below ``2^55`` in magnitude, so the 56-bit two's complement accumulator never overflows and every block partial is exact.

The decode and the 4 x 3 multiply are one stage (edge 4). The product register holds the 7-bit significand product, the 6-bit shift, the sign and the NaN and infinity indications. The second stage (edge 5) shifts the product into 56 bits, inverts it for a negative product and adds it with a carry-in, so the negation costs no separate adder.

The accumulators of a row are clocked through a clock gate enabled by the row's valid bit, so an idle cycle changes nothing. At a ``bc_last`` position the sum including that position's product goes to the shadow register, and the accumulator is loaded with zero. Rows at or above ``bc_rows`` take part with zero activations, and their partials are dropped in the drain.

Drain
~~~~~

The shadow registers of all PEs and the drain metadata are loaded at edge 5 through clock gates enabled by the block end. The drain then takes two partials per slot, one to each lane, in ``2*ROWS`` slots. In slot ``j`` lane 0 takes PE ``(j/2, j%2)`` and lane 1 takes PE ``(j/2, 3 - j%2)``. The word of PE ``(r, c)`` is ``w = base + 4*r + c``. Its bank is ``w[2:1]``, its index ``w[9:3]`` and its half ``w[0]`` (half 0 in bits ``[31:0]`` of the 64-bit bank word). A PE is always drained by the same lane.

In each cycle the drain computes the words of the current slot, compares their banks and decides which partials leave their shadow registers at the next edge:

* lane 0 issues unless it has already issued in this slot,
* lane 1 issues unless both words lie in one bank and lane 0 issues in the same cycle,
* the slot advances when lane 1 has issued,
* a slot whose row is at or above the valid rows issues nothing and advances after one cycle.

The two words of a slot differ by 3 in even slots and by 1 in odd slots. With a base that is a multiple of 4, or 2 modulo 4, the two words of every slot differ in ``w[1]`` and lie in different banks, so no slot collides and the drain takes ``2*ROWS`` cycles. With an odd base the two words of every odd slot lie in one bank, so lane 1 waits one cycle in every odd slot and the drain takes ``3*ROWS`` cycles. A new block may be loaded at the edge at which the last slot leaves.

Each lane has a request register behind a clock gate enabled by its issue. It takes the selected 56-bit sum, the word address, the write-or-add flag, the special indications and the exponent offset ``scale_a + scale_g - 99``. The cycle before the request register holds only the slot multiplexer and the arbitration, because its select lines fan out to every bit of the shadow registers.

Conversion
~~~~~~~~~~

The partial is ``x * 2^(scale_a + scale_g - 279)``, where ``x`` is the 56-bit sum, since the least significant bit is ``2^-25`` and each scale carries a bias of 127. With the exponent offset ``T = scale_a + scale_g - 99`` (``-99`` to 409) and ``z`` the leading zeros of the 55-bit magnitude, the FP32 biased exponent of the normalized value is ``T - z + 1``.

Step 1 (lane edge 1) makes the sum positive. The magnitude of any block is below ``2^55``, so it fits 55 bits. Step 2 (lane edge 2) counts the leading zeros and chooses a left shift ``A`` of the magnitude within an 80-bit window whose bit 79 is the hidden bit.

.. list-table::
   :header-rows: 1

   * - Case
     - Shift ``A``
     - Exponent field
   * - ``T >= z`` (normal)
     - ``z + 25``
     - ``T - z + 1``, infinity when above 254
   * - ``-25 <= T < z`` (subnormal)
     - ``T + 25``
     - 0
   * - ``T < -25`` (underflow)
     - 0
     - 0

Step 3 (registered at lane edge 3 as the second adder operand) shifts, takes the fraction from bits 78 to 56, the guard bit from bit 55 and the sticky bit from bits 54 to 0, and rounds to nearest even by adding the round-up bit to the 31-bit concatenation of exponent and fraction. A carry out of the fraction raises the exponent, which also turns the largest subnormal into the smallest normal number and the largest finite number into infinity. A value that rounds to zero keeps its sign, while an exact zero sum gives ``+0``.

Read-modify-write lanes
~~~~~~~~~~~~~~~~~~~~~~~

Each lane is an in-order pipeline. Lane edges are counted from the edge at which the partial leaves its shadow register into the lane's request register (lane edge 0). Each bank has read and write input registers of its own, so its enables and addresses come straight from registers.

.. list-table::
   :header-rows: 1

   * - Lane edge
     - Registers loaded
   * - 0
     - request register, bank read enable and index (arbitration in the cycle before)
   * - 1
     - conversion step 1, the bank takes the read
   * - 2
     - conversion step 2, bank read data register
   * - 3
     - adder operands (old word or forwarded sum, FP32 partial from conversion step 3)
   * - 4 to 7
     - adder stages
   * - 8
     - bank write enable, index, data and half-word mask
   * - 9
     - the bank takes the write

The forwarding compare and select take place in the cycle after lane edge 2, between the bank read data register and the adder operand register. Arbitration is made per bank on the words of the drain slot, in the cycle before lane edge 0, so that the read enables and indices are registered together with the request. Lane 0 wins over lane 1 inside the drain, and the unload request at the head of its queue is granted only when neither bank of its quad is used by a lane in that cycle. A lane 1 partial that waits stays in its shadow register, so every partial is written exactly 9 edges after it leaves its shadow register (section Read-to-write latency). Each write lands 8 edges after its own read and a bank serves one read per cycle, so the lanes never meet on a write port.

An update of a block with the write-or-add flag set (an init update) reads its bank like any other update, which keeps the write port rule. The old word is replaced by ``-0`` (``0x80000000``) at the adder input. Since ``x + (-0) = x`` for every ``x`` including ``+0``, ``-0`` and NaN, the written word is the converted partial.

FP32 addition
~~~~~~~~~~~~~

The adder follows IEEE 754 binary32 addition with round to nearest even and subnormal inputs and results. Its five stages are:

#. Unpack both operands, detect NaN and infinity, order them by magnitude (the 31 bits below the sign), and form the exponent difference, with an exponent field of 0 counted as 1.
#. Shift the smaller significand right by the difference within 27 bits (three extra bits), with every bit shifted out ORed into the lowest one. A difference above 31 is clamped to 31.
#. Add or subtract the 28-bit values.
#. Count the leading zeros. A carry out gives a right shift by one and exponent plus one. Otherwise the left shift is the leading-zero count limited to ``exponent - 1``, and the exponent field is zero when the limit applies.
#. Normalize, round to nearest even on the guard bit, the sticky bits and the last fraction bit, and pack.

The lowest bit acts as a sticky bit. Since it is set whenever a non-zero bit was shifted out, the true sum lies strictly between two even values of the 28-bit result, which is enough for every rounding decision. A left shift of more than one place only occurs when the exponents differ by at most one, in which case no bit was shifted out. An exact zero sum is ``+0`` unless both operands are ``-0``.

Forwarding
~~~~~~~~~~

A bank read sees every write taken at an earlier edge, and a read and a write of one address at the same edge return the old word. An update whose word was written by an older update at an edge at or after its own read edge must take that older sum instead of the bank data. The older update of a word is always in the same lane, because two updates of one word come from one PE. The spacing ``s`` at which this happens is derived in section Forwarding spacing.

In the cycle after lane edge 2 the lane compares the word of its partial, including the half bit, with the written updates of its own lane that the spacing allows, and takes the youngest match in place of the bank data. The written updates are kept per lane in a short history that ages by one entry at every edge. It is loaded from the lane's adder stage 7 (edge 8, its valid bit and word) and from the bank write data register (edges 9 and 10). Only the compares for spacings that ``ROWS`` allows are built.

.. list-table::
   :header-rows: 1

   * - ``ROWS``
     - Older update at
     - Compares built
   * - 3
     - write register, one or two edges past the write (``s`` = 6, 7, 8)
     - 3
   * - 4
     - two edges past the write (``s = 8``)
     - 1
   * - 5 and 6
     - none
     - 0

For ``ROWS = 3`` forwarding occurs when a block end follows the previous block end of the same tile by 6 to 8 cycles at a base that is a multiple of 4. This happens when the last block of a pass has 8 positions or fewer and follows a block of the same pass, and when consecutive chunks of 8 positions or fewer run a single pass each. At ``ROWS = 4`` only the spacing of exactly 8 cycles remains.

Unload reads
~~~~~~~~~~~~

``ul_rd_valid`` and ``ul_rd_addr`` are taken into a four-entry queue one edge after the pin register. The head is granted as described in section Read-modify-write lanes and reads both banks of its quad (banks ``2*q[0]`` and ``2*q[0] + 1`` at index ``q[7:1]``). The quad is loaded into the ``ul_data`` register three edges after the grant. Without waiting, a request on the pins in cycle ``u`` returns with ``ul_data_valid`` high in cycle ``u + 6``. The head waits while a lane reads either bank of its quad, and requests are returned in order. The unload returns each word as written at edges before its own bank read, so updates still in a lane are not included (finding 2 of the lanes model).

``ul_rd_ready`` is the inverted reset register, registered once more. It rises at edge 1 counted from the first cycle in which ``rst_n`` is high on the pin. ``part_busy`` is the registered OR of every valid bit from the pin registers to the bank write registers, of an open block (a position taken since the last ``bc_last``), and of the drain. The unload does not count as busy.

Clock gates
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register group
     - Enable
     - Gates
   * - Accumulators and flags of a PE row
     - row valid at the product stage
     - ``ROWS``
   * - Shadow registers of a PE row
     - block end
     - ``ROWS``
   * - Drain metadata and gradient scales of the block
     - block end
     - 1
   * - Lane request register
     - issue of the lane
     - 2
   * - Block metadata at the pins, block gradient scales
     - ``bc_valid`` and ``bc_last`` at the pin register
     - 2
   * - Gradient scale registers, per set and block
     - scale write on ``og_wr_*``
     - 16

Special values
--------------

Special products set sticky flags in the PE instead of adding a value. A product is NaN when either operand is NaN or when an infinite gradient meets a zero activation. It is infinite when the gradient is infinite and the activation is a non-zero number, with the sign of the product. Each PE keeps a NaN, a plus-infinity and a minus-infinity flag, which move into the shadow register with the sum at a block end and are cleared with the accumulator.

The drain marks a block NaN when it holds a NaN product, both infinities, or a scale of ``0xFF``. A block with one kind of infinity is marked infinite and carries the sign of that infinity. Conversion step 3 overrides its result in this order: NaN (``0x7FC00000``), infinity (a marked block or an exponent above 254), exact zero. In the adder a NaN operand, or infinities of both signs, give ``0x7FC00000``. An infinity operand otherwise gives that infinity, and an exponent that reaches 255 gives infinity with the sign of the sum.

Configuration ring node and registers
-------------------------------------

The ring node ``wga_ring_node`` runs on ``ring_clk``. It forwards the ring, recognizes the packets addressed to its engine and turns each one into a single request to the configuration registers ``wga_cfg`` on ``clk``. The two meet in a four-phase request and acknowledge, with the request data held by the ring side and the answer held by the core side. The packet format, the register table and the rules for ``START`` are given in the interface document (sections Configuration ring and Configuration and status registers).

Ring forwarding
~~~~~~~~~~~~~~~

Every flit is registered once in the node, so it leaves on ``ring_out_valid`` and ``ring_out_data`` one ``ring_clk`` cycle after it arrives. A header is the first valid flit after an idle cycle. The node decrements its hop count, and a header that arrives with hop count 0 makes the packet the node's own. ``ring_out_valid`` is masked by ``ring_rst`` and by ``scan_en``, so no flit leaves while the ring domain is in reset or the chains shift.

Flits of the node's own packet are handled as follows, counted from the header as flit 0.

.. list-table::
   :header-rows: 1

   * - Flit
     - Read
     - Write
   * - 0
     - refused if a request is open or the core is in reset, otherwise ``cfg_write`` and ``cfg_addr`` loaded and the request raised
     - refused if a request is open or the core is in reset, otherwise ``cfg_write`` and ``cfg_addr`` loaded
   * - 1
     -
     - ``cfg_wdata[15:0]`` loaded
   * - 2
     -
     - ``cfg_wdata[31:16]`` loaded and the request raised, unless the core is now in reset
   * - ``3 + PADS``, ``4 + PADS``
     - replaced by the read data if the answer was taken and accepted
     -
   * - ``5 + PADS``
     - status
     - status

A request is open from the edge at which it is raised until the node sees the acknowledge low again. A packet that ends early, or is cut by a ring reset, gives no status, although a read that ends early still fills those of its read data flits that it reaches. Its request, if one was raised, runs to its end, and an answer that comes after its packet has ended is dropped.

.. list-table:: Status at the tail
   :header-rows: 1

   * - Case
     - Status
   * - packet not addressed to this node
     - unchanged
   * - core reset indication seen at the header or at flit 2 of a write
     - refused
   * - a request of an earlier packet still open at the header
     - refused
   * - answer taken, core accepted
     - accepted
   * - answer taken, core refused
     - refused
   * - core reset indication seen while the request is up
     - refused
   * - answer not taken before the read data flits (read) or the tail (write)
     - refused, answer dropped when it comes

The last case cannot occur with the pad count of section Pad count, and the testbench can reach it only by forcing the core side.

Crossing
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Synchronizer
     - Rule
   * - ``cfg_req``
     - ring node
     - ``u_sync_req`` in ``wga_cfg``
     - rises only when no request is open
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - ring node
     - none
     - stable while ``cfg_req`` is high, never reset
   * - ``core_reset_echo``
     - ring node
     - ``u_sync_echo`` in ``wga_cfg``
     - the core reset indication as seen in the ring domain
   * - ``cfg_ack``
     - ``wga_cfg``
     - ``u_sync_ack`` in the ring node
     - rises two core cycles after the request is seen, falls when the request is seen low
   * - ``cfg_refused``, ``cfg_rdata``
     - ``wga_cfg``
     - none
     - loaded only as ``cfg_ack`` rises, never reset
   * - ``core_in_reset``
     - ``wga_cfg``
     - ``u_sync_core_reset`` in the ring node
     - see section Ring and core resets

All four synchronizers are ``wga_sync2``, and the first stage of each is its register ``meta``, which no scan chain may end on. The ring side takes ``cfg_rdata`` and ``cfg_refused`` into its own register at the edge after it sees ``cfg_ack`` high, and drops ``cfg_req`` at the same edge.

The core side registers the write flag, address and data at the first edge at which ``u_sync_req`` shows the request, provided it is idle and its reset indication is low. At the next edge it writes the register, loads the answer and raises ``cfg_ack``. The address decode sits between these two registers, and every output towards the sequencer comes straight from a register.

Pad count
~~~~~~~~~

Times are taken from the ring edge at which the node raises ``cfg_req`` (edge 0), and the phase is the time from that edge to the next ``clk`` edge, from just above 0 to 1.25 ns.

.. list-table::
   :header-rows: 1

   * - Event
     - Fastest phase
     - Slowest phase
   * - ``cfg_req`` in the first stage of ``u_sync_req``
     - 0.1 ns
     - 2.5 ns (edge missed, first stage resolves late)
   * - request seen
     - 1.35 ns
     - 3.75 ns
   * - request taken
     - 2.6 ns
     - 5.0 ns
   * - ``cfg_ack`` and answer
     - 3.85 ns
     - 6.25 ns
   * - ``cfg_ack`` in the first stage of ``u_sync_ack``
     - ring edge 1
     - ring edge 1
   * - answer taken by the node
     - ring edge 3
     - ring edge 3

``cfg_ack`` arrives about 3.3 ns before ring edge 1, after the 300 ps ring uncertainty, so the first stage of ``u_sync_ack`` never resolves late in this case. The worst case is a core reset at ring edge 1, which drops ``cfg_ack`` as the first stage samples it. The first stage of ``u_sync_core_reset`` then takes the indication at edge 2 at the latest, and the node has its outcome at edge 4.

A read raises its request at flit 0 and fills flit ``3 + PADS``, which needs the outcome registered at edge ``2 + PADS`` or earlier, so ``PADS`` must be at least 2. A write raises its request at flit 2 and needs its outcome by edge ``4 + PADS``, which gives the same bound. ``RING_PADS`` is 4, which leaves two ring cycles (16 core cycles) for the core side to grow. A simulation of one node with a behavioural host took the answer at ring edge 3 at core phases from 0 to 1249 ps.

Without a core reset the node drops ``cfg_req`` as it takes the answer at ring edge 3. The core sees the request low and drops ``cfg_ack`` 2.6 to 5.0 ns later, the first stage of ``u_sync_ack`` takes the low value at ring edge 4, and the node sees the acknowledge low at edge 5, which closes the request. A header sampled at ring edge 6 or later therefore finds no request open.

Registers
~~~~~~~~~

``wga_cfg`` holds the registers of the interface document. ``STATUS``, ``PERF_POSITIONS`` and ``PERF_SPAN`` are read from ``job_running``, ``job_pending``, ``unload_busy``, the last job number, ``perf_positions`` and ``perf_span``. A ``START`` that is accepted with a new number copies the shape registers into ``job_c`` to ``job_base``, sets ``job_pending`` and makes the number the last job number (``job_number``). A one-cycle ``job_take`` clears ``job_pending``. All registers and the pending job take their reset values from ``rst``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Level
     - Use
   * - Activation bank
     - ``fakeram_256x64``
     - 4
     - top
     - two chunk buffers of two banks, even and odd words
   * - Output-gradient bank
     - ``fakeram7_256x32``
     - 2 per partition, 8
     - partition
     - two chunk buffers, one position per word
   * - Gradient bank
     - ``fakeregfile_128x64``
     - 4 per partition, 16
     - partition
     - FP32 accumulators, 1R1W, ``rclk`` and ``wclk`` both on ``clk``, written with a half-word mask

Each macro stands behind a wrapper module (``wga_sram_256x64``, ``wga_sram_256x32``, ``wga_regfile_128x64``), and the project has its own behavioural model of each macro in ``rtl/models``, because the shipped model of the register file has the wrong ports. A read during a write to one address returns the old word. The wrappers force the chip enables off while ``scan_en`` is high. The macros have a typical view only, so they carry a 10% derate on top of the grade and figures that rest on them are estimates.

Resets, crossings and test
--------------------------

Each domain has an asynchronous reset input and a two-flop reset synchronizer (``wga_reset_sync``), and all flops use synchronous reset. The clock-gate wrapper ORs the synchronized reset into its enable, so gated flops see the edges that reset them. What a reset of one domain alone does at the ports is given in the interface document (section Resets).

Core reset
~~~~~~~~~~

``rst_n`` passes the two-flop synchronizer, and the core reset is held until the synchronized input has been high for ``RESET_STRETCH`` (16) cycles. The stretch is longer than the one-cycle reset and data latency between the top and the partitions, so the top and the partitions are in reset together and no unload beat from before a reset reaches the top after it. The core reset resets every control register of the top and reaches the partitions' ``rst_n`` inverted, and their pin registers add one cycle.

Data registers (skid entries, steering register, scale lines, FIFO entries and the pipeline fields) have no reset, and nothing reads them before they are written after a reset. A core reset leaves both chunk buffers free, the side pointer at side A, the job and unload queues empty and the PERF counters at zero. ``load_ready`` and ``grad_valid`` are masked by the synchronized reset and are low from its first edge.

Ring and core resets
~~~~~~~~~~~~~~~~~~~~

The ring reset uses the same synchronizer without the stretch and resets only the ring node. ``ring_out_valid`` is masked by it.

``core_in_reset`` is set while ``rst`` is high. After ``rst`` falls it stays high until ``wga_cfg`` sees ``core_reset_echo`` high and ``cfg_req`` low in the same cycle, and the core takes no request while it is high. The ring node drops ``cfg_req`` at the edge after it sees ``core_in_reset``. Because the indication ends only with the request seen low, a request that was taken before the reset is never taken again, and any request seen after the indication ends is a new one. A core reset of any width is therefore seen by the ring side, and a reset of either side can neither apply a write twice nor lose it without a refused status.

A ring reset clears the framing of the node and its output, and leaves the handshake alone. An open request stays up until its acknowledge is seen, and is cleared otherwise only by the core reset indication. The registers that carry the request data and the answer have no reset in either domain, so a reset on one side never changes data that the other side may be sampling.

After ``ring_rst`` falls, the node samples ``ring_in_valid`` at every edge and leaves its wait as soon as it sees it low. Flits that arrive before that are neither forwarded nor acted on. A header can be taken at the second edge after ``ring_rst`` falls at the earliest. In the top ``ring_rst`` comes from the two-flop reset synchronizer, so the earliest header is the one sampled at the fourth ``ring_clk`` edge after ``ring_rst_n`` rises, and the flit at the third edge must be idle.

Scan
~~~~

Full scan uses ``SDFHx1_ASAP7_75t_R``, which has only an inverted output, so chains invert. The cells are swapped in by an odb script, because ``scan_replace`` fails on this kit. Each partition has two chains. The top has two chains of its own core-domain logic and one ring-domain chain shifted by ``ring_clk``, and each partition chain comes out on its own top port, 11 chains in all (numbered in the interface document, section Top-level ports). No chain mixes clocks or ends on a synchronizer's first stage. Clock gates are ``ICGx1_ASAP7_75t_R`` behind the wrapper ``wga_clock_gate``, with ``SE`` on ``scan_en``.

The scan enable is a static test signal. The tester raises ``scan_en`` with the clocks stopped or running at the shift rate, shifts, lowers it, and gives the capture edge no earlier than one shift period (10 ns) after the fall, then raises it again at least one shift period before the next shift edge. Capture therefore also runs at the shift clock. The enable reaches every scan flop's ``SE`` pin, every clock gate's ``SE`` pin and the macro enable gating through a buffer tree of its own, built by the design rule repair to the 150 ps data transition limit. The shift mode leaves ``scan_en`` free and times it from the port against the shift clocks, with the shift port budget of 4 ns (40% of the period), at both levels. The functional mode holds it at 0. The flow gives the enable a port buffer like every other input, and its hold repair frees the enable and times it with the shift mode's budgets (the maximum delay as 4 ns into the 10 ns shift period, since capture follows the enable's fall by a shift period; the minimum delay 50 ps before the clock at the reference register, for the spread between the register that sign-off picks and the latest-clocked ones), so that the tree is padded where it reaches flops next to the pin. The partition's timing views are written with the enable free, so that they carry its setup and hold arcs for the top's shift mode.

Floorplan
---------

The top is a rectangle. The spine runs west to east through the middle, with ``u_part0`` (north-west) and ``u_part1`` (north-east) above it in orientation MX and ``u_part2`` (south-west) and ``u_part3`` (south-east) below it in R0, so every partition's pin edge faces the spine. The two partition columns are separated by a channel of at most 12 um. The scan, load and ring pins (with both resets) sit on the west end of the spine from south to north, the gradient output pins on the east end, and ``clk`` at the middle of the south edge, from where the clock trunk runs north through the column channel to the spine centre. The four activation banks stand in one row at the spine centre as two pairs in MY and R0, side A west and side B east, each pair's pins facing a channel of its own and the pairs' backs facing the centre gap. The im2col generator, broadcast registers and sequencer sit in that gap, the load logic and ring node at the west end, and the unload path at the east end.

A partition is about 3:2 with all pins on its north edge as drawn. ``clk`` and the ``bc_`` pins are at the middle of that edge, the ``og_`` pins west of it and the ``ul_`` pins east of it. The six macros stand in one row flush with the south core edge, the two output-gradient banks at the west end and the four gradient banks at the east end, in back-to-back R0 and MY pairs so that every macro pin faces a channel of at least 8 um. The PE array occupies the middle band, the drain east of it, the lanes above the gradient banks and the port registers along the north edge.

The partition routes on M1 to M6 with its supply pins on M6. The top routes signals on M1 to M7 and carries its power mesh on M8 and M9, stacked down to the partitions' M6 pins and the spine's own grid. Clock wiring above the leaf level is on M5 and M6 in the partition and on M6 and M7 at the top.

Clock trees
~~~~~~~~~~~

In the partition the tree builder makes the register tree from SLVT buffers, with clusters of at most 12 sinks within 30 um. The SRAM clock pins are taken off before the tree is built, and each then gets a BUFx12f of its own at the pin, driven from the input net of the nearest leaf buffer of the register tree, so that the macros are clocked at the leaf level with the flops. The builder leaves the clock port driving the tree's root, about 50 um into the core, and its first delay buffer. A BUFx12f placed at the pin takes both, so that the port drives one input on a short wire and the root's input stays within the clock transition limit.

At the top, ``clk`` enters at the middle of the south edge. Three BUFx12f buffers, the first at the port, carry it north through the column channel to the centre of the spine. From there a spine buffer halfway to each column feeds a column buffer at the spine centre, which drives the hub buffers of the column's two partitions. Each hub stands in the spine row beside its partition's clock pin and drives that pin alone, so that only a short net drops to the pin on M5. Every net of this trunk is thus at most about 80 um long with at most three loads, because the 60 ps clock transition limit holds at every pin of the tree and not only at its sinks. The tree builder makes the register tree of the top's own flops and clock gates from the net at the spine centre. Its clusters keep a few registers far from the rest of their leaf (one hung 60 um away and was the top's latest clock pin), so a register more than 15 um from the centre of the other registers of its leaf net first moves to the leaf net of the same tree whose registers' centre is nearest, where that is at least 5 um closer. Each leaf buffer of the tree builder is then moved to the centre of the registers that it drives, because the builder keeps its buffers off the banks and left leaf buffers of the gated scale lines up to 70 um from their registers. The builder hangs the clock gates on a tree of their own and balances the register tree against the gates' clock pins rather than the gated registers, so a BUFx12f delay buffer goes ahead of whichever of the two trees is early while the gated and ungated registers' mean arrivals differ by more than 20 ps. The builder also balances the gates' clock pins among themselves with delay buffers, so a gate whose registers lie close to it comes out late. Every gate whose registers' mean arrival is more than 8 ps after the ungated registers' therefore takes its clock from the net further up its own branch that brings it closest to them. A balance loop then puts a BUFx12f delay buffer ahead of whichever side is early, the top's trees or the hubs, until the mean late arrival at the top's registers is within half a step of the mean arrival at the partitions' registers (the partition pin plus the latency that the partition view gives). The first step counts as one buffer's delay, 40 ps. Each activation bank gets a copy of the nearest leaf buffer of the ungated register tree at its clock pin, driven from the same net, as the SRAMs in the partition do. Every clock pin of the top is then held to 50 ps of transition on placed wires, below the 60 ps limit because extraction after routing read up to a third more on nets round the banks and a fifth more behind the smallest clock gates. A clock gate that misses takes the next larger size, and a tree buffer that misses gets a copy, driven from its own input net, which takes the half of its loads on the far side. Both buffers then move to the centre of their loads, so that no sink gains a level. The trunk, spine, column, hub and bank buffers stay as placed. After routing, the ECO stage slows early clock gates: a gate whose earliest register comes more than 36 ps before the latest of the top's own clock pins at SS has the buffers of its subtree taken one flavour slower (SLVT to LVT to RVT, same footprint and pins, so no wire changes), a level at a time from the gate, while its latest register stays 1 ps before that pin, its registers' inputs keep 5 ps of hold at FF, no clock pin of the subtree passes 90% of the transition limit, and the worst setup slack stays above the lower of 5 ps and what it was.

The global router does not apply the clock layer range of ``set_routing_layers`` to clock nets. At the end of the global-route stage of both levels the nets above the leaf level, walked from the clock ports as the clock layer check walks them, are therefore routed again on their own with the level's clock layers (M5 and M6 in the partition, M6 and M7 at the top) as the only layers, which replaces their guides. Below the clock layers these nets then have guides only at their pins.

Power grid
~~~~~~~~~~

The partition's grid has rails on M1 and M2 every 0.54 um, pairs of M5 straps every 2.7 um and pairs of M6 straps every 5.4 um, which are its supply pins. The gradient and output-gradient banks join it from their M4 supply bars to the M5 straps. The rail vias up to M5 carry most of the drop: with M5 pairs every 5.4 um, the partition on its frozen core read 1.13% on VSS (run ``wga_part-signoff-2``), over the 1.0% that is its share.

The top's spine has rails on M1 and M2, M5 pairs every 2.16 um, centred across the die with at least 1 um to either edge so that their via landings stay clear of the side pins, M6 pairs every 5.4 um and M7 pairs of 0.544 um every 10.8 um. Over each partition the M7 pairs also stand every 10.8 um and meet the partition's M6 pins, and one pair straddles the partition's vertical centre line, VDD west and VSS east of it. M8 and M9 carry only power. M8 has straps of 1.7 um every 2.7 um, alternating VDD and VSS, placed so that every M8 strap lies over one M6 pin row of its rail in both partition orientations. M9 has straps of 1.7 um every 2.7 um, alternating VDD and VSS, with a VDD and VSS pair on every bump column. The rule deck allows M9 straps of 2 um at most (M9.W.5), which straps of 4.4 um broke 58 times (run ``wga_top-signoff-6``). Vias between M6 and M8 use a cut pitch of 78 nm and vias between M8 and M9 one of 228 nm, to meet the cut spacing rules.

The top is fed from a model of the NPU's bump array: VDD and VSS bumps in a checkerboard at a pitch of 43.2 um, each a 16 um pad that feeds every M9 strap of its rail under it. The M9 pair of each bump column stands with VDD west and VSS east of the column, so that a pad covers three straps, 5.1 um of strap width, of its own rail whichever rail it carries. ``flow/top/bumps.tcl`` writes the feed points, squares of 1.6 um that tile the covered strap, from the top's floorplan into the sign-off configuration. The 2.0% top share of the drop is judged with these feed points, not over whole M9 straps.

The sign-off drop analysis draws a hardened partition's whole current at the points where its M6 pins cross its vertical centre line. The former grid, with M8 and M9 pairs of 1.6 um every 21.6 um and no M7 strap near that line, read 7.29% on VDD and 6.75% on VSS there (run ``wga_top-signoff-3``), mostly in the thin M8 and M9 straps and partly in the M6 pin pieces between the centre line and the nearest M7 strap. The M7 pair at the centre line, the M8 straps over the pin rows and the dense M9 straps are laid out for that reason. With them the top reads 0.81% on VDD and 1.23% on VSS (run ``wga_top-signoff-8``).

Sizes and margins
-----------------

Partition outline
~~~~~~~~~~~~~~~~~

The core is sized for the area at the end of the flow, not at synthesis. Scan flops, hold buffers at the macro inputs and timing repair add 15 to 30% after synthesis, so the core area is

``core = (1.2 * A_scan + A_taps + A_macros) / 0.54``

where ``A_scan`` is the cell area of the netlist with every flop counted as a scan flop, and ``A_macros`` is ``2 * 8.36 * 42.0 + 4 * 8.36 * 33.6 = 1,826 um2``. The floorplan stage prints this figure from the synthesized netlist.

The first synthesis, at ``ROWS = 4``, gave 49,577 partition cells against the 22,000 planned, 64% of them in the PEs. ``ROWS`` was therefore set to 3, the accepted value nearest 22,000 cells, which gives 41,024 cells and 4,518 flops. With 5,327 um2 of cells in the scan netlist, the formula gives 15,382 um2, set as a core of 151.578 x 101.520 um (aspect 1.49) with a 2.16 um margin, so the partition is 155.898 x 105.840 um (run ``wga_part-synth-2``). The first estimate of 125 x 83 um assumed 2,900 um2 of cells and is superseded.

The routed partition filled 50.5% of that core (run ``wga_part-signoff-1``), because the layout grew by less than the 20% allowed for. The core is therefore frozen at 146.826 x 98.010 um (363 rows), 14,390 um2, which holds the 7,768 um2 of cells and macros of that run at 54.0%. With the 2.16 um margin the partition is 151.146 x 102.330 um. The routed partition on this core fills 53.8% (run ``wga_part-signoff-2``).

Top outline
~~~~~~~~~~~

The east column of partitions starts at the partition width plus a 10 um channel, rounded up to the pitch at which the pin tracks of the two columns meet, and the floorplan stage reads the partition outline from its abstract. The spine is the 42 um bank height plus two 7 um routing bands, rounded up to the 0.27 um row height, which gives 56.16 um. A margin of two rows (0.54 um) closes the outline at the north and south edges. With the frozen partition the top is 312.714 x 261.900 um with a column channel of 10.422 um, within the 12 um limit.

The side pins are on M4 only, since the M6 straps of the grid run out to the die edge. The west end of the spine is shared among the scan, load and ring groups in proportion to their pin counts (23, 130 and 37 pins), at a pitch of at least 0.192 um.

Drain time
~~~~~~~~~~

Two partials leave the shadow registers per cycle, so ``4*ROWS`` partials take ``2*ROWS`` cycles. An odd base costs one stall in each of the ``ROWS`` odd slots, ``3*ROWS`` cycles in all. The drain time that the top keeps after a block end is set by the base of that block, since that block is the one still draining when the next block ends. The top keeps ``2*ROWS`` cycles after a block whose base is a multiple of 4 and ``4*ROWS`` after any other, which leaves ``ROWS`` cycles of margin over an odd base. A base of 2 modulo 4 drains in ``2*ROWS`` cycles but is given ``4*ROWS``.

.. list-table::
   :header-rows: 1

   * - Cycles
     - ``ROWS = 3``
     - ``ROWS = 4``
   * - drain, base a multiple of 4 or 2 modulo 4
     - 6
     - 8
   * - drain, odd base
     - 9
     - 12
   * - spacing after an aligned block end
     - 6
     - 8
   * - spacing after an unaligned block end
     - 12
     - 16

Read-to-write latency
~~~~~~~~~~~~~~~~~~~~~

A partial leaves its shadow register at lane edge 0, its bank takes the read at edge 1, the old word is registered at edge 2, the adder operands at edge 3, the adder runs through edges 4 to 7, the write register is loaded at edge 8 and the bank takes the write at edge 9. A drained partial is therefore written exactly 9 cycles after it leaves its shadow register, which meets the limit of 9 cycles. The only contention is between the two words of a slot, which the drain resolves before lane edge 0, so the latency holds for every partial.

``PART_WRITE_LAT`` bounds the time from the last position of a block on the partition pins to the write of its last word. The last slot leaves its shadow register at edge ``5 + D``, where ``D`` is the drain time in cycles, and its words are written 9 edges later. The last write is therefore taken at edge ``14 + D``. Collisions between the lanes are included in ``D``, and the unload never delays a lane.

.. list-table::
   :header-rows: 1

   * - Base
     - ``D``
     - Last write at edge, ``ROWS = 3``
     - Last write at edge, ``ROWS = 4``
   * - multiple of 4, or 2 modulo 4
     - ``2*ROWS``
     - 20
     - 22
   * - odd
     - ``3*ROWS``
     - 23
     - 26

``PART_WRITE_LAT`` is set to the bound ``14 + 3*ROWS``, which is 23 for ``ROWS = 3`` (26 for ``ROWS = 4``). The top waits ``PART_WRITE_LAT + 1`` cycles after the last position of a tile leaves its broadcast register before it counts the tile as written.

Forwarding spacing
~~~~~~~~~~~~~~~~~~

Two updates of one word come from one PE, in blocks of one tile whose ends are at least ``2*ROWS`` cycles apart. Both blocks have the same base, so their drains run the same slot and stall sequence, and the younger leaves the shadow ``s >= 2*ROWS`` cycles after the older. The older writes at its lane edge 9, which is the younger's edge ``9 - s``, and the younger reads at its edge 1. The younger must take the older sum when ``9 - s >= 1``, that is when ``s <= 8``.

At the younger's compare (the cycle after its edge 2) the older is in the cycle after its edge ``s + 2``: in the write register for ``s = 6``, or one or two edges past its write for ``s = 7`` and ``s = 8``. For ``ROWS = 3`` the spacing is at least 6, so all three cases occur and all three compares are built. For ``ROWS = 4`` it is at least 8, so only ``s = 8`` occurs and only that compare would be built. With an unaligned base the spacing is at least ``4*ROWS`` (12 for ``ROWS = 3``), so forwarding occurs only at bases that are multiples of 4. For ``ROWS >= 5`` it never occurs. At ``ROWS = 2`` the aligned spacing of 4 cycles would put two updates of one word in the adder together, which is one reason why ``ROWS`` starts at 3.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The aged late insertion delay from the ``clk`` port to every flop and SRAM clock pin is at most 600 ps, to match the neighbouring engines. It is split as 250 ps from the top's clock port to the partition clock pins, 300 ps from a partition clock pin to its sinks, and 50 ps of margin. The top's own sinks are matched to the mean arrival at the partitions' sinks. Skew over all sinks is at most 100 ps, of which 40 ps is allowed inside each level and 20 ps for the mismatch between the arrivals at the four partition pins. SRAM clock pins hang on the register tree, not on a separate macro tree.

Port budgets
~~~~~~~~~~~~

Every partition port is registered next to its pin, and the partition SDC budgets each data port at 0.75 ns from the mean clock arrival. The top's path from its launching register to a partition input therefore has 0.75 ns including the spine wiring, and the partition has the remaining 0.46 ns (1.25 ns less 0.75 ns and 40 ps of uncertainty) from its pin to the pin register. Outputs are split the same way.

.. list-table::
   :header-rows: 1

   * - Top port
     - Outside delay
     - Left inside the engine
   * - ``load_*`` in and out
     - 680 ps
     - 530 ps
   * - ``grad_*`` in and out
     - 500 ps
     - 710 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 4 ns
     - 5.7 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 4 ns (40% of the 10 ns shift period)
     - 5.96 ns in ``shift``

``load_ready`` and ``grad_ready`` cross the same distance as their data and get the same budget. Every top port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. In ``func`` the scan enable is held low and the core-domain scan ports get the 0.75 ns budget of a core port, so no multicycle path is needed on them. Their 40% budget applies in ``shift``.

Throughput
~~~~~~~~~~

A partition takes one position per cycle. Passes of three positions or more follow one another without a gap, job setup is hidden behind the last pass of the running job, and full blocks never wait for the drain. With the DMA and the optimizer never holding the engine up, a sustained workload of whole blocks therefore broadcasts one position per cycle (``PERF_POSITIONS`` equals ``PERF_SPAN``). The figure ``positions_per_cycle`` must be at least 1.0. Short blocks and passes of one or two positions cost idle cycles, and so does a pass of the next job that overlaps words that the optimizer has not yet taken.

Grade
-----

A script (``flow/grade.tcl``) reads the installed kit at build time and writes the grade's constraints, which every SDC sources and every flow stage reads. It can only tighten a kit value.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Late derate on cell delays, clock and data
     - 1.092 (5% OCV and 4% aging)
   * - Late derate on nets
     - 1.05
   * - Early derate
     - 0.95
   * - SRAM macros (typical view only)
     - 1.144 late, 0.90 early
   * - Maximum transition
     - 60 ps on clocks, 150 ps on data
   * - Clock wiring above the leaf level
     - M5 to M6 in the partition, M6 to M7 at the top

Setup is checked at SS (0.63 V, 100 C) with OCV and aging, and hold at SS and at FF. Uncertainty is 40 ps for setup and 10 ps for hold on ``clk``, and 300 ps for setup and 10 ps for hold on ``ring_clk``.

The SRAM macros have a typical view only, and every corner reads it. The early derate shortens the macros' delays, but it leaves their hold requirement (50 ps on every input) as it is, and no fast view gives one. The requirement is therefore taken with the macros' late derate, 1.144 x 50 ps = 57.2 ps, which adds 7.2 ps of hold margin at every input of a typical-only macro. The SDCs of both modes at both levels set it as hold uncertainty on the macro clock pins (``clk``, ``rclk`` and ``wclk``), 17.2 ps in place of the clock's 10 ps, and the hold repair of the flow works to it. Hold figures at macro pins are estimates, because they rest on the typical view.

.. list-table:: Other targets
   :header-rows: 1

   * - Target
     - Value
   * - SLVT cells
     - at most 35% at each level
   * - Partition utilization
     - 54% of the final core (52 to 56%), cells with taps and macros, fill excluded
   * - Static IR drop per rail
     - 1.0% in the partition, 2.0% at the top, 3% together
   * - Cells
     - partition 22,000, top 14,000 of its own (estimates)

Protocol models
---------------

Two Murphi models were written before the RTL that they describe. ``make model`` runs them with rumur outside continuous integration, compiled with ``-O2 -mcx16``, and fails on a violation, on a run past the 300 s limit and on a missing tool.

Ring node and crossing
~~~~~~~~~~~~~~~~~~~~~~

``formal/ring.m`` models the node's packet handling, the crossing and ``START``. It runs on two threads, and ``make model`` then checks that each rejected rule below still gives its counterexample.

The model has one host, one ring node and one core. The host runs four operations in a loop (``START`` 1, a read of ``STATUS``, ``START`` 2, a read of ``STATUS``). It sends one packet at a time, and sends it again when it returns refused or is lost. A packet passes the node as header, write data, read data and tail. It can lose its valid at any point before the node has seen all of it, and it can be lost after the node. Either reset can be asserted and released at any time. Every synchronizer is a view that takes the current value of its source at any later time, so a pulse can be missed and two views can lag by different amounts. The sequencer takes the pending job at any time. A message that a state does not expect stops the model with an error.

The model checks that:

* one request is never taken twice,
* a request is applied only in the order of the host's operations,
* the answer that the node takes belongs to its open request, and read data returned as accepted belongs to the read,
* a write returned as accepted was applied, and was not refused by the core,
* one ``START`` never starts a second job, retries included, unless a core reset has cleared the job,
* every host operation can still complete once resets and losses stop (a liveness property, so a deadlock or a livelock fails it).

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
   * - model as built
     - 850,128
     - 4,366,516
     - 14 s

The model leaves out:

* time. The clock rates, the bounded lag of a synchronizer and the pad count are not modelled, so the node may reach the read data or the tail before the answer. The model therefore also covers a pad count that is too small.
* a first synchronizer stage that resolves one cycle late and shows an old value after a newer one on another synchronizer. Both synchronizers of a domain sample at the same edges, so the order of two changes at the source is kept except that a short pulse can be lost.
* the data values. Requests and answers carry only the identity of the request, and the held data is checked by that identity and by reading undefined fields as errors.
* hop counting and other nodes, which appear only as packets that end early or are lost.
* registers other than ``START`` and ``STATUS``. Their writes set a value and can be repeated, so a retry does not change the outcome.
* the running job. Only the pending job and the job number are modelled.

The rules below were chosen with the model. Each rejected rule is a constant in ``formal/ring.m``, and setting it gives the counterexample named.

.. list-table::
   :header-rows: 1

   * - Rule kept
     - Rejected rule
     - Counterexample
   * - the core reset indication ends only when the echo is seen and the request is seen low
     - the indication ends on the echo alone, and the core then waits to see the request low
     - A second core reset begins while the echo of the first is still seen. It ends at once, the node never sees it and keeps its request up, and the core waits for the request to fall (liveness fails).
   * - a ring reset leaves the request up
     - a ring reset drops the request
     - The core has taken a write when a ring reset drops the request. The request falls before its acknowledge, and a request raised after the reset can take the old acknowledge.
   * - after a ring reset the node waits for an idle cycle
     - the node takes the next flit as a header
     - A ring reset ends inside a packet, and the next flit of that packet is taken as a header.
   * - a packet is refused while a request of an earlier packet is open
     - the node raises a new request as soon as its own request is low
     - A ``START`` whose answer missed its tail is sent again. The new request takes the acknowledge of the first one.
   * - a ``START`` with the last job number is accepted and does nothing
     - every ``START`` starts a job when none is pending
     - A ``START`` is applied, its packet is lost, the job is taken, and the retry starts a second job.

The writer of the model also decided the following:

* Requests are raised at the earliest flit that carries everything needed, which sets the pad count. A write can therefore be applied by a packet that is then lost. The host sends it again, which is safe because every writable register only takes a value and ``START`` is protected by its job number. "Applied once" is checked per request, not per host operation.
* An answer that comes too late for its packet is dropped, and the packet is refused. The request still runs to its end, and packets are refused until it has.
* The request data and the answer registers have no reset (section Ring and core resets).
* After a core reset the last job number is 0, so the host numbers its jobs from 1.

Read-modify-write lanes model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``formal/rmw.m`` describes the two lanes of a partition, the drain that feeds them and the unload that shares their banks, cycle by cycle. ``formal/run_rmw.sh`` generates the verifier with rumur, compiles it into ``build/rmw`` and runs it on one thread with a limit of 300 s (``RMW_TIME_LIMIT``).

One rule firing is one clock edge. At each edge the model arbitrates the bank read ports, reads the banks, forwards, takes the writes, shifts both lanes, moves the next drain slot and accepts the inputs of that cycle. The inputs of a cycle are chosen freely: a block end of the current pass, the first block end of a new pass with its base and valid rows, and an unload request for any quad.

.. list-table:: State
   :header-rows: 1

   * - State
     - Content
   * - Arbitration stage and stages 1 to 8 of each lane
     - valid, word, read word or sum, and the position of the update in the order of its word
   * - Write history of each lane
     - word and sum of the last two updates written
   * - Gradient banks
     - one value per FP32 word, words 0 to 31
   * - Drain
     - busy, next slot, base and valid rows of the pass
   * - Unload queue
     - up to four quads, head first

A word holds the number of updates applied to it, so the FP32 adder becomes an increment, and a lost or doubled update changes the count. Idle stages, queue entries and drain fields are undefined, which keeps equal states equal.

.. list-table:: Size
   :header-rows: 1

   * - Item
     - Model
   * - ``ROWS``
     - 3, with four columns and the slot order of section Drain
   * - Words
     - 0 to 31, bank ``w[2:1]``, index ``w[4:3]``, half ``w[0]``
   * - Blocks
     - at most 4 per run, in at most 2 passes
   * - Pass base
     - 0 to 3 for the first pass, 16 to 19 for the second, so the tiles are disjoint as within a job
   * - Valid rows
     - 1 to 3, per pass
   * - Block spacing
     - at least 6 cycles after a block whose base is a multiple of 4 and 12 after any other block, or any longer
   * - Unload requests
     - at most 2 per run, for any quad, in any cycle

``ROWS = 3`` is the size that is built, the smallest accepted one, and the only one at which all three forwarding distances (6, 7 and 8 cycles) occur.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Fails when
   * - update lost or applied twice
     - the sum written differs from the position of the update in the order of its word
   * - updates of a word out of order
     - a word is written by an update that is not the next in its order
   * - every update written once when idle
     - with the drain and both lanes empty, a word differs from the number of updates issued to it
   * - unload out of order
     - an unload returns a word that differs from the updates written at earlier edges
   * - match with an update in the adder
     - the compare finds its word in stages 3 to 7 of its own lane
   * - word in flight in both lanes
     - an update reads its bank while the other lane holds the same word in any stage
   * - two reads of one bank, lane and unload read one bank, two writes to one bank
     - a bank port is used twice at one edge
   * - lane request held for two cycles
     - a lane request loses arbitration twice in a row
   * - unload starved
     - the unload head waits more than 8 cycles
   * - shadow loaded while the drain is busy
     - a block end arrives before the last slot of the previous block has left the shadow registers

The idle cycle is enabled in every state, so the deadlock check of rumur is turned off. The last three checks bound each wait in the model instead.

The model settles these points, and the RTL follows them:

* The lanes are arbitrated in the cycle before the bank read edge, and the read registers are left out. Every read and write is taken at the same edge as in the RTL. The drain offers the next slot only when both partials of the slot have won, and the shadow counts as busy until then.
* The unload head is arbitrated against the lane partials that read at the same edge as the head would.
* The forwarding compare uses the whole word address including the half bit. The two halves of a bank entry are independent words.
* The spacing after a block end is set by the base of that block (finding 1).
* An unload takes its place in the order at its bank read edge (finding 2).
* A block end is placed at the shadow load and an unload request at the queue. The stages from the pins to these points are a fixed delay, so block spacing in the model equals ``bc_last`` spacing at the pins.

The write history of the model changes only when the lane writes, so it holds the last two updates written however long ago. An old entry can still match, but it then holds the last sum written to that word, because the other lane never owns the word. The RTL uses a history that ages by one entry at every edge, loaded from the write data register at edges 9 and 10. That variant of the model also passes (2,288,688 states in 163 s).

The model leaves out:

* the PE array, the conversion and FP32 rounding, because values do not affect timing or order and a count shows a lost or doubled update.
* init writes (``bc_init``), because an init update is arbitrated, written and kept in the history like any other and only ignores its read word.
* reset, scan, the unload output register and the full unload queue. At most two unload requests are made per run, so the queue never fills.
* ``PART_WRITE_LAT``, because the pin stages are not modelled.
* ``ROWS`` from 4 to 6. At 4 only the 8-cycle distance occurs, and from 5 on no update meets an older one in flight.

The model as written passes: 1,563,166 states and 5,180,958 rules in 104 to 114 s on one thread, with no error. Each part of the lanes was then removed in a copy of the model to confirm that a check catches it. The shortest traces found are the cases that the testbench must make happen.

.. list-table::
   :header-rows: 1

   * - Change
     - Check that fails
     - Shortest trace
   * - no forwarding
     - update lost or applied twice
     - base 0, one valid row, second block 6 cycles after the first
   * - no compare with the write register
     - update lost or applied twice
     - base 0, one valid row, second block 6 cycles after the first
   * - history of one entry
     - update lost or applied twice
     - base 0, one valid row, second block 8 cycles after the first
   * - oldest match taken first
     - update lost or applied twice
     - base 0, one valid row, three blocks 6 cycles apart
   * - lane 1 never waits
     - two reads of one bank
     - base 1, one valid row, slot 1
   * - unload ignores the lanes
     - lane and unload read one bank
     - base 0, unload of quad 0 during slot 0
   * - spacing from the later block
     - shadow loaded while the drain is busy
     - finding 1
   * - unload wait limit of 7
     - unload starved
     - base 0, three rows, then base 18 six cycles later, unload of quad 0 waiting 8 cycles
   * - unload placed in the order at its arbitration
     - unload out of order
     - finding 2

**Finding 1. Spacing of block ends across bases.** The interface first spaced two ``bc_last`` positions by ``2*ROWS`` or ``4*ROWS`` cycles by ``bc_base`` without saying which of the two blocks sets the base. If the later block sets it, a block with an odd base can be followed ``2*ROWS`` cycles later by an aligned one. The odd block still drains for ``3*ROWS`` cycles, and the shadow load overwrites its last partials. All tiles of one job share ``BASE`` modulo 4, so this happens only at a job boundary, where the next job starts at once when its tiles lie outside the words that the previous job still has to send. The model fails at the seventh edge with a pass with base 1 and one valid row, then a pass with base 16 six cycles later. The stall in slot 1 alone makes the drain 7 cycles long. The spacing after a block end is therefore the drain time of that block's base, and the interface now says so.

**Finding 2. Unload order against updates in flight.** Lane 0 before lane 1 before the unload is the priority at the bank read ports, not the order of the data. An unload that reads a word after an update of that word has read it, but before that update writes, returns the word without the update. The model finds this at the fourth edge with base 1, one valid row, and an unload of quad 1 that reads in the cycle after lane 1 has read word 4. The top never requests such a quad, because it waits ``PART_WRITE_LAT`` after the last position of a tile. The model therefore checks each unload against the writes taken before its read edge, and the interface states that an unload excludes updates still in a lane.

Each trace is one directed test. Spacings are between ``bc_last`` positions at the partition pins.

* Base a multiple of 4, two blocks ``2*ROWS`` cycles apart: the younger update takes the sum from the write register (``ROWS = 3``) or from the older history entry (``ROWS = 4``), and each word holds both partials.
* Base a multiple of 4, blocks ``2*ROWS + 1`` and ``2*ROWS + 2`` cycles apart: the younger update takes the newer or the older history entry, and the words are correct.
* Base a multiple of 4, three blocks ``2*ROWS`` cycles apart: the third update takes the second update's sum, not the first's.
* Base 1 with one valid row: lane 1 waits one cycle in slot 1, and no bank sees two reads at one edge.
* Base a multiple of 4, unload of quad ``base / 4`` in the first drain cycle: the unload waits until neither lane requests bank 0 or bank 1.
* Base a multiple of 4 with all rows, then a pass with base 2 modulo 4 ``2*ROWS`` cycles later, with an unload waiting for the two banks of the first block's last row: the unload reads within 8 cycles at ``ROWS = 3``.
* A job with ``BASE = 1`` followed at once by a job with ``BASE`` a multiple of 4 in words the first job does not use, with one-position blocks: the first ``bc_last`` of the second job comes at least ``4*ROWS`` cycles after the last ``bc_last`` of the first, and the words of both jobs are correct.
* Base 1 with one valid row and an unload of quad 1 read one cycle after lane 1 reads word 4: ``ul_data`` carries word 4 without that update.

Verification
------------

Reference model
~~~~~~~~~~~~~~~

The reference model (``model/wga_model.py``) computes the gradient beats of the engine bit for bit from the same ring writes and load beats that the testbench drives. It is plain Python 3 and follows the interface document and this specification, not the RTL. It has no notion of cycles. Everything that depends on timing (stalls, forwarding, collisions, the overlap of unload and compute) is left out, because none of it may change a result. ``ROWS`` is read from ``rtl/wga_pkg.sv``. The model is one engine object fed by two independent streams, ring writes and load beats, as the hardware is.

.. list-table::
   :header-rows: 1

   * - Part
     - Function
   * - ``Engine.write``, ``Engine.read``
     - configuration registers at rest. A ``START`` write with a new job number copies the shape registers into a job and checks the shape rules. A write to a read-only or unlisted address returns refused.
   * - ``Engine.load``
     - parses load bursts and stores data beats into side A or B. A burst with ``COMMIT`` takes a copy of the whole side, which becomes the next chunk. The side itself keeps its contents, so a later chunk on that side sees every byte that was not overwritten.
   * - ``Engine.run``
     - runs the jobs in ``START`` order. Every chunk of every job takes the next committed copy. Commits must alternate A, B, A, B from reset and must match the chunk count of all jobs, or the model stops with an error.
   * - ``run_pass``, ``drain``
     - one pass per tap and row group. Each PE keeps an exact integer sum in units of 2^-25 and the NaN, plus-infinity and minus-infinity flags. At the end of every block the sum is converted and written or added to its word in the partition's bank.
   * - ``unload``
     - builds the job's beats in output order, quads ascending, partitions 0 to 3 within a quad, with words outside the job sent as zero.

A read of an unloaded activation byte inside the image, an unloaded scale or an unloaded gradient position stops the model with an error. Bytes of rows outside the image are never read, so the generator can fill them with noise.

E4M3 values are held as integers in units of 2^-9 and E5M2 values in units of 2^-16, so every product is an exact integer in units of 2^-25. The 65,536 products are tabulated once. A block sum that leaves the 56-bit two's complement range stops the model, which never happens for 32 products. The conversion multiplies the block sum by ``2^(sa + sg - 254 - 25)`` and rounds once to binary32, nearest even, with subnormals and overflow to infinity. The FP32 addition adds the two operands exactly as integers and rounds the result with the same routine.

The model takes the following decisions where the interface document leaves room:

* A non-zero block sum that rounds to zero keeps its sign, as in IEEE 754, so a tiny negative sum gives ``0x80000000``. Only an exact zero sum gives +0. The *specials* case contains such words.
* A padded tap has a zero activation, so its product with an infinite gradient is NaN. Rows at or above the valid rows are not computed at all, since they write nothing.
* An addition whose exact sum is zero gives +0 unless both operands are -0.

The self-checks (``python3 model/test_model.py``) compare every one of the 65,536 products with exact rational arithmetic, about 26,000 block conversions (random sums, ties, and sums around the subnormal, underflow and overflow boundaries) with a rational round to nearest even, and 100,000 FP32 additions with numpy float32. Four jobs with padding, stride, several chunks, partial row groups and unaligned bases are compared with the convolution-gradient formula of the interface document, evaluated in rationals on data whose results are exact in FP32.

Test cases
~~~~~~~~~~

``model/gen_cases.py`` writes the testbench cases into ``tests/cases/NAME.txt``. A case is built by driving an engine with ring commands and load bursts, and its expected beats are then computed by ``Engine.run``. Every file starts with a comment line saying that it is generated. The cases are regenerated whenever ``ROWS`` changes.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``W aa dddddddd``
     - ring write of register ``aa``, retried while it is refused
   * - ``N aa dddddddd``
     - ring write that must be refused, sent once
   * - ``Q aa dddddddd``
     - ring read that must return the data
   * - ``L`` and 32 hex digits
     - one load beat, bits 127 to 0
   * - ``E`` and 32 hex digits
     - one expected gradient beat, in output order
   * - ``P name value``
     - a decimal figure: ``rows`` (``ROWS`` of the case), ``jobs``, ``positions`` (positions broadcast, counted once per position) and ``beats``
   * - ``#``
     - comment

Hex is lower case without ``0x``. The ring lines, the load lines and the expected lines form three streams that the testbench runs independently, so every case is written to give the same result at any relative speed of the streams. Each case starts with ``W 01 00000001`` (``LOAD_EN``). Each job's shape registers and ``START`` come before its load lines, and the shape registers are written in full for every job. Chunks are loaded in order into alternate sides, activation bytes first, then activation scales, output gradients and gradient scales, the last burst carrying ``COMMIT``. Job numbers count from 1 in each case.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - ``smoke``
     - one job of one chunk and one block, 1x1 kernel, ``C = ROWS``
   * - ``workload``
     - four jobs back to back in whole blocks (3x3 with padding, a 1x1 with 48 channels and an odd base, stride 2). Every job but the last runs at least 1,000 cycles of passes, so the next ``START`` is taken before it ends. Every chunk runs at least 1.5 cycles of passes per load beat.
   * - ``short_blocks``
     - blocks of 1, 4 and 8 positions alone and behind a full block, at bases that are multiples of 4, odd, and 2 modulo 4. The case opens with two bursts of undefined kinds (0 and 7), which must be discarded.
   * - ``collisions``
     - odd bases and a base of 2 modulo 4 with several passes per chunk, so the last chunk of each job overlaps its own unload
   * - ``forwarding``
     - 1x1 kernel with ``C <= ROWS`` and chunks of at most ``2*ROWS`` positions. After the first two chunks of a job, each chunk is loaded by one commit-only burst (a gradient-scale header with ``COMMIT`` and one beat), so it reuses the activations and gradients left in its side and chunks can follow every ``2*ROWS`` cycles.
   * - ``valid_rows``
     - ``C = 3``, ``ROWS + 1``, ``2*ROWS - 1`` and 28, each over several chunks so that a wrongly written row would be added into a word of the next tap
   * - ``specials``
     - infinities, NaNs of both formats, zeros, subnormals, infinity times zero, opposite infinities in one block and across blocks, scales 0, 0xFE and 0xFF, FP32 overflow, subnormal and signed-zero results, infinite gradients against padding and invalid rows, and a block with an infinite gradient in every output channel against finite non-zero activations in every row, which must give an infinity in every PE and no NaN. The generator stops unless every class of conversion and addition result occurs.
   * - ``padding_stride``
     - 3x3 with stride 2 and an odd width, 5x3 with stride 3, 7x7 with padding 3, and a 7x2 kernel with top padding 6, all over several chunks
   * - ``next_job_shape``
     - a ``C = 1`` 3x3 job followed by a ``C = ROWS`` 1x1 job whose tile 0 covers the first job's tiles 0 to ``ROWS - 1``, then two more jobs that overlap it, for a run with ``grad_ready`` held low
   * - ``registers``
     - ID, reset values, refused writes to read-only and unlisted addresses, reserved bits, a repeated ``START`` number, and a ``START`` refused while a job is pending

In the *registers* case, job 1 runs a first chunk of ``18 * 256`` cycles. ``START`` of job 2 follows job 1 after five shape writes, and the repeated ``START``, the refused ``START`` and a read of ``STATUS`` (expected ``0x00000203``) follow it. The refusal is therefore certain as long as the testbench sends those nine packets within about 4,600 core cycles, which is several times the time they take. Refusals that need tighter timing are left to the testbench.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``python3 model/gen_cases.py``
     - writes all cases, or the cases named on the command line
   * - ``python3 model/gen_cases.py --check``
     - fails when a committed case differs from what the generator writes
   * - ``python3 model/wga_model.py tests/cases/*.txt``
     - recomputes each case from its ``W`` and ``L`` lines and compares the ``E``, ``Q`` and ``P`` lines. Reads of ``STATUS`` and of the performance counters depend on timing and are taken as written by the generator.
   * - ``python3 model/test_model.py``
     - the model's self-checks

Testbench
~~~~~~~~~

The self-checking top-level testbench ``wga_top_tb`` (``tb/wga_top_tb.sv``) is written from this specification and the interface document. It instantiates ``wga_top`` once as ``dut`` and sees it only through its ports. A run is chosen with ``+test=NAME``. It reads one or more cases and runs each case as three independent streams: the ring commands in file order, the load beats in order, and the expected gradient beats in order. Every error prints a line starting with ``BENCH FAIL`` together with the core cycle and ring cycle at which it was found. The run stops after ten errors, and its last line is ``BENCH PASS`` only when no error was found. Every run prints ``FIGURE cycles`` with the core cycles it took.

``clk`` has the period given by ``+period_ns``. ``ring_clk`` runs at 10 ns and starts after a phase of 0.05 to 1.2 ns that is derived from the run name and the seed. The phase is kept at least 0.05 ns away from every ``clk`` edge, so every run sees its own fixed phase. In ``ring_phases`` the ring period is 10.0125 ns instead, which moves the phase through the whole core period every 100 ring cycles. One step of ``core_reset`` runs the ring at 80 ns, a multiple of the core period, so the phase is kept.

The testbench changes its inputs at falling edges and samples the outputs 0.3 of a period later, before the next rising edge, so a transfer is counted at the rising edge that takes it. ``scan_en`` and ``scan_in`` are held at 0. Both resets fall at 0.1 ns and stay low for four ring cycles. ``ring_rst_n`` is released first and ``rst_n`` 3.7 ns later. No output is judged before the reset monitors have started, so a run can begin from any register state.

.. list-table::
   :header-rows: 1

   * - Stream
     - Lines
     - Driven as
     - Checked
   * - Ring
     - ``W``, ``N``, ``Q``
     - one packet at a time to hop count 0, with 4 pad flits and at least one idle cycle after each packet
     - the frame returns within 48 ring cycles with 10 flits, the header with hop count 31, flits 1 and 2 and the pads unchanged, the data flits of a write unchanged, and bits ``[15:2]`` of the tail zero
   * - Load
     - ``L``
     - ``load_valid`` held with stable data until the beat is taken, with optional random gaps
     - ``load_ready`` stays low until a write that sets ``CTRL.LOAD_EN`` has been sent since the last core reset
   * - Gradient
     - ``E``
     - ``grad_ready`` high, or low at random in a given share of cycles
     - every beat bit for bit, in order, no beat beyond the last expected one, and an offered beat held with its data until it is taken

A ``W`` line is sent again while its status is refused, after 0 to 3 further idle cycles, and fails after 3,000 refusals. Any other status fails at once. An ``N`` line must return refused, and a ``Q`` line accepted with the given data. A frame that comes back with no packet outstanding is an error.

In ``short_blocks``, ``collisions``, ``valid_rows``, ``specials`` and ``padding_stride`` the ring keeps reading ``STATUS`` after the case's own commands until the other streams have finished. Each read must show the last job number and zero reserved bits. When 200 or more beats left during the polling, at least one read must show an unload in progress.

A case ends when all three streams have finished. ``grad_ready`` is then held high for 1,500 cycles, so that any extra beat is taken and reported. After that, ``STATUS`` must show no job running or pending, no unload in progress, and the job number of the last accepted ``START``. ``PERF_POSITIONS`` must equal the sum of the ``P positions`` figures of the cases run since the last core reset. ``PERF_SPAN`` must be at least ``PERF_POSITIONS`` and at most the number of cycles run.

Two reset monitors run in every test. ``load_ready`` and ``grad_valid`` must be low from the third rising edge of ``clk`` after ``rst_n`` falls until the sixteenth rising edge after it rises. ``ring_out_valid`` must be low from the third rising edge of ``ring_clk`` after ``ring_rst_n`` falls until the second rising edge after it rises. When ``rst_n`` falls, the load stream stops (the DMA discards its burst). At the third edge the expected beats still outstanding are dropped, so any later beat fails as an extra beat.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - Load gaps
     - ``grad_ready`` low
     - Checks besides the streams
   * - ``workload``
     - ``workload``
     - none
     - never
     - prints ``FIGURE positions_per_cycle`` (``PERF_POSITIONS`` over ``PERF_SPAN``, four decimals) and gives the activity for power
   * - ``short_blocks``
     - ``short_blocks``
     - 10%
     - 10%
     -
   * - ``collisions``
     - ``collisions``
     - none
     - 5%
     -
   * - ``forwarding``
     - ``forwarding`` twice
     - none
     - never
     - chunks must follow each other closely, so the streams are not slowed. See Held header
   * - ``valid_rows``
     - ``valid_rows``
     - 10%
     - 10%
     -
   * - ``specials``
     - ``specials``
     - none
     - never
     -
   * - ``padding_stride``
     - ``padding_stride``
     - 15%
     - 15%
     -
   * - ``backpressure``
     - ``next_job_shape``
     - 20%
     - 3,000 cycles from the third beat
     - the next job waits for the unload, and the output order and values are unchanged
   * - ``core_reset``
     - ``collisions``, ``smoke``
     - none
     - never
     - see Core reset run
   * - ``ring_reset``
     - ``padding_stride``
     - none
     - never
     - see Ring reset run
   * - ``registers``
     - ``registers``, ``smoke`` twice
     - none
     - never
     - see Registers run
   * - ``ring_phases``
     - ``smoke``
     - 10%
     - 10%
     - 60 writes of random legal values to the shape registers, each read back at once, while the job runs

Core reset run
^^^^^^^^^^^^^^

#. The ``collisions`` case runs until 150 load beats have been taken. The ring stream is stopped, and a ``START`` is sent with ``rst_n`` low for 1 cycle from just after the edge that samples its flit 2. The ``START`` must return accepted or refused.
#. The registers must then read their reset values. ``STATUS`` is read first and retried while refused, because the ring side refuses packets until it has seen the core out of reset.
#. Steps 1 and 2 are repeated from the start of the case with a pulse of 4 cycles, once 5 gradient beats have been seen, at flit 5.
#. Without traffic, a ``START`` with a new job number meets a core reset of 1 and of 4 cycles at each of the 48 core cycles after the edge that samples its flit 2, and one of 40 cycles at every fourth of them. Each must return accepted or refused. Afterwards, the job number in ``STATUS`` must be 0, or that ``START``'s own number when it was accepted.
#. Ten times, a reset of 4 cycles is followed after 0 to 9 ring cycles by a write of ``CHANNELS``. A second reset, of 16 cycles, begins 2 or 10 core cycles after the write's request is raised. The write must return a status, and a following write must be accepted and read back.
#. ``ring_clk`` is slowed to 80 ns, so that the core reset of a one-cycle pulse (about 17 cycles inside the core) can begin and end between two ring edges. In rounds ``i`` from 0 to 7, ``rst_n`` is low for one cycle from falling ``clk`` edge ``1 + 8*i`` after a ring edge, and a packet is sent whose header is sampled at the next ring edge. The core's reset indication is held until the ring side has echoed it, so the ring side sees every core reset, and that packet must be refused. It is a read of ``STATUS`` in even rounds and a write of ``CHANNELS`` in odd rounds. ``STATUS``, retried while refused, must then read 0, and ``CHANNELS`` its reset value. A ``START`` then meets a one-cycle core reset at cycles 0, 2, 4, 6 and every 16th cycle from 8 to 200 after the edge that samples its flit 2, which covers its whole handshake at this ring period, with the checks of step 4. ``ring_clk`` then returns to 10 ns.
#. The ``collisions`` case runs again until 400 load beats and one gradient beat have been taken, and ``rst_n`` is held low for 40 cycles. At the first falling ``ring_clk`` edge after the reset has been seen, the first write of the ``smoke`` case is sent and must be refused. The ``smoke`` case then runs in full, starting with that write again. Its first load beat is offered in the cycle after ``load_ready`` rises. ``grad_ready`` is held low once all but the last of its gradient beats have been taken. With that beat offered, ``STATUS`` must show an unload in progress and the job number, and once the beat has been taken it must show none.

Held header
^^^^^^^^^^^

The ``forwarding`` case runs twice before its ``START``, the second time with every chunk committed by a header without data beats. Each time the bursts of chunk 1 (side B) are offered ahead of those of chunk 0 (side A), so the first header of chunk 2, for side A, is taken in the cycle after the beat that commits side A. That header must be held: ``load_ready`` must be low from the second cycle after it was taken until the job's ``START``, and every gradient beat must match the model.

Ring reset run
^^^^^^^^^^^^^^

The ``padding_stride`` case runs with its second ``START`` replaced by ten rounds, one for each flit of the packet. In each round ``ring_rst_n`` falls 1.3 ns after the flit is driven. In even rounds the host stops the packet after that flit and holds the reset for 17 ns plus 1 ns per flit. In odd rounds it sends the rest of the packet and holds the reset for 11 ns, so that the node leaves reset inside the packet. No whole frame may return for a packet cut at flits 0 to 7. A reset at flit 8 or 9 can let the tail through with a valid status. The ``START`` is then sent again in the first permitted cycle. Its header is sampled at the fourth ``ring_clk`` edge after ``ring_rst_n`` rises, or after one idle cycle when the rest of the old packet ends later. It must return accepted or refused, and is then sent like any ``W`` line. A ``START`` applied by a lost packet is accepted again without starting a second job, which the end-of-case ``STATUS`` check would show.

After the last ``START`` of the case, two sweeps run while the jobs go on:

* A write of ``BASE`` whose valid falls after flit ``k`` (``k`` from 0 to 8) must return one fragment of ``k + 1`` flits. It is sent again after one idle cycle. The repeat must be accepted when ``k`` is 0 or 1, because no request was raised. It must be refused when ``k`` is 2, because the first request is still open two ring cycles after it was raised. A refused repeat is retried, and the value must read back.
* A write of ``BASE`` meets a ring reset of 10 ns that starts at each of the 24 core cycles after the edge that samples its flit 2. The host stops the packet after that flit. The write is sent again in the first permitted cycle, retried while refused, and must read back.

When the case has ended, every register written during the run must read back its last value.

Registers run
^^^^^^^^^^^^^

The ``registers`` case runs first. Its ``STATUS`` read (``0x00000203``) relies on job 1 running for about 4,600 cycles, which the case is built to give. The testbench then adds the refusals that need exact timing. The shape of the ``smoke`` case is written, and ``START`` is sent with the next job number ``n`` while no load beat is offered, so that job ``n`` runs without data. ``START`` with ``n + 1`` must be accepted and become pending. ``START`` with ``n + 2`` must be refused, and ``STATUS`` must read ``n + 1`` with bits 0 and 1 set. ``START`` with ``n + 1`` again must be accepted, with ``STATUS`` unchanged. The ``smoke`` loads are then offered twice, with the chunk sides following on from the chunks already loaded since reset, and the ``smoke`` beats are expected twice.

Tests from the model counterexamples
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each counterexample of the ring model is one test.

.. list-table::
   :header-rows: 1

   * - Test
     - Covered by
   * - A core reset of 16 cycles that begins within 30 ns after the end of the previous core reset indication, while a write request is up. The write is answered, nothing hangs, and the next packet is accepted.
     - ``core_reset``, step 5
   * - A ring reset of one ring cycle at each core cycle of a write handshake. The write is applied once, a packet right after the reset is refused while the request is open, and the retry is accepted.
     - ``ring_reset``, second sweep
   * - A ring reset released in the middle of a packet. The rest of that packet leaves no flit on ``ring_out_valid`` and has no effect, and a packet after one idle cycle is accepted.
     - ``ring_reset``, odd rounds
   * - A write whose valid falls after flit 2, sent again at once. The repeat is refused while the first request is open, then accepted, and the register holds the value.
     - ``ring_reset``, first sweep
   * - A ``START`` whose packet is lost at its tail by a ring reset after the write was applied, then sent again. It is accepted, and exactly one job starts.
     - ``ring_reset``, rounds at flits 3 to 9

In every reset case a ``START`` starts at most one job and is answered accepted only if it started or repeated one. The traces of the lanes model are made to happen by the ``short_blocks``, ``collisions`` and ``forwarding`` cases.

.. list-table:: Plusargs
   :header-rows: 1

   * - Plusarg
     - Default
     - Use
   * - ``+test=NAME``
     - ``smoke``
     - the run (``smoke`` runs the smoke case alone)
   * - ``+seed=N``
     - 1
     - seed of the random gaps and stalls, and part of the ring phase
   * - ``+period_ns=P``
     - 1.25
     - ``clk`` period
   * - ``+ring_phase_ns=P``, ``+ring_period_ns=P``
     - derived, 10
     - override the ring clock
   * - ``+watchdog=N``
     - 40,000 cycles, 60,000 for ``ring_reset``, ``registers`` and ``ring_phases``, 250,000 for ``core_reset``
     - core cycles after which the run fails with the state of its streams
   * - ``+verbose``
     - off
     - prints every packet with its status and every change of ``load_ready``

Results
^^^^^^^

Every run was compiled with Verilator 5.046 (``--binary --timing --assert --x-initial unique``) at ``ROWS = 3`` and run with the default seed and plusargs. The sign-off command runs the same testbench in its own bench check, which is not reported here.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Core cycles
   * - ``smoke``
     - pass
     - 2,632
   * - ``workload``
     - pass, ``positions_per_cycle`` 1.0000
     - 14,457
   * - ``short_blocks``
     - pass
     - 8,329
   * - ``collisions``
     - pass
     - 5,729
   * - ``forwarding``
     - pass
     - 8,968
   * - ``valid_rows``
     - pass
     - 6,976
   * - ``specials``
     - pass
     - 5,209
   * - ``padding_stride``
     - pass
     - 6,248
   * - ``backpressure``
     - pass
     - 6,640
   * - ``core_reset``
     - pass
     - 84,769
   * - ``ring_reset``
     - pass
     - 17,033
   * - ``registers``
     - pass
     - 14,624
   * - ``ring_phases``
     - pass
     - 15,707

Every run also passes from random register contents (``+verilator+rand+reset+2`` with ``+verilator+seed`` 3, 4 and 5) and from all ones (``+verilator+rand+reset+1``). Runs with other bench seeds and on the netlists have not been made.

Assertions
~~~~~~~~~~

The RTL holds concurrent assertions on its internal invariants. Verilator checks them with ``--assert``. Synthesis drops them (``--ignore-assertions`` or ``chformal -remove``), and Icarus skips them with ``-gsupported-assertions``.

Each module holds its assertions off until its reset has been high at eight consecutive edges, counted in ``reset_edges`` and then recorded in ``reset_seen``. The state before that reset is arbitrary, and from a random start the synchronized reset can itself read high or low at the first few edges, so a shorter reset proves nothing. Every core reset lasts at least 16 cycles. The two registers start at zero from an ``initial`` block, because no register can be trusted to start low otherwise. Only the assertions read them, so synthesis removes them together with the assertions.

.. list-table::
   :header-rows: 1

   * - Module
     - Assertion
   * - ``wga_im2col``
     - two block ends at the broadcast register are at least the drain time apart
   * - ``wga_seq``
     - a pass taken by the walk overlaps no unread quad of an older job, a commit finds its buffer free and a release finds it owned
   * - ``wga_load``
     - the load port never writes the side that the walk reads
   * - ``wga_unload``
     - no partition has more than ``UL_QUEUE`` quads in flight, and no return FIFO overflows
   * - ``wga_og_store``
     - a bank set is never read and loaded in one cycle
   * - ``wga_drain``
     - a block end never arrives before the last slot of the previous block leaves
   * - ``wga_rmw``
     - the unload queue never receives a request while full
   * - ``wga_rmw``
     - no update meets an older update of its word outside the built forwarding stages, inside the adder, or in the other lane
   * - ``wga_rmw``
     - the two lanes never write one bank in the same cycle

Surviving mutants
~~~~~~~~~~~~~~~~~

The top testbench leaves four of the partition's drawn mutants alive, because they change nothing that the top's ports can show. The echo of the core reset indication (``u_cfg.u_sync_echo``) is caught by step 6 of the core reset run, and the infinity decode of the PEs by the last job of the *specials* case.

The partition therefore has a second testbench, ``wga_part_reset_tb`` (``tb/wga_part_reset_tb.sv``), which drives ``wga_part`` at its own ports alone. It gives resets of one to four edges just after positions and unload requests have been taken, resets with positions and requests offered at every edge, and one long reset. It checks the reset behaviour stated in the interface document (section Partition ports), and that ``part_busy`` is high while a block is open. The partition's configuration names it as an extra bench, so it counts in the coverage and mutant checks of a working run but not in a release run. There the partition's mutant figure is the top testbench's alone, 93.3% (28 of 30) of all mutants and 90% (18 of 20) in control logic, and the four survivors below stand.

The partition's function checks with the reset bench (``signoff run signoff/wga_part.toml --only lock,design,bench,coverage,mutants``, run on 21 December 2026) catch 29 of 30 mutants (96.7%) and 20 of 20 in control logic (100%). Only mutant 2 survives, because an idle bank read is visible at no port.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by the reset bench
     - Why no test at the top's ports catches it
   * - 2: ``wga_og_store``, ``ce_q[1]`` stuck at 1
     - no
     - Bank 1 then also reads in idle cycles. The data reach the gradient and product registers only in cycles without a valid position, whose products the gated accumulators never take, and every valid position reads its own word.
   * - 24: ``wga_part``, the enable of ``valid_q[0]`` stuck at 1
     - yes, by a reset of a single low sample taken with a position
     - ``valid_q[0]`` is then loaded from ``bc_valid_q`` also during reset. It can hold a position for one cycle after the first reset edge, because that edge clears ``bc_valid_q``, and the later stages and ``part_busy`` are held in reset meanwhile. The top holds the partition reset for at least 16 cycles, so the pipeline always leaves reset empty.
   * - 96: ``wga_part``, reset value of ``part_busy`` inverted
     - yes, in the cycle after every edge at which the reset acts
     - ``part_busy`` is then high until the second edge after the partition leaves reset. The core answers no request until its reset indication has fallen and the ring side has seen it fall, so the earliest ``STATUS`` that a read can return is sampled at least five core cycles after the core reset ends.
   * - 107: ``wga_part``, ``part_busy`` stuck at 0
     - yes, while a block is open
     - ``part_busy`` alone keeps ``STATUS[0]`` set only while the last blocks of a job drain after its last position has been broadcast, about ``PART_WRITE_LAT`` cycles. The job is then in the unload queue, so ``STATUS[2]`` is set, and the interface document does not say when bit 0 falls relative to the gradient beats. A test at the top would rest on the pipeline latency, not on a stated rule.

Project checks
~~~~~~~~~~~~~~

Seven short scripts in ``flow/checks`` measure the targets that the sign-off command does not judge. Each prints one line, ``NAME: PASS`` or ``NAME: FAIL`` followed by its figure, and exits non-zero on failure. A check that cannot read its input or understand a report fails with the reason in that line, and a missing tool stops its target with an error. The make targets are in ``flow/checks/checks.mk``, and the full output of each run is kept in ``build/checks/logs``. The databases are read by OpenROAD, flat timing by OpenSTA, and the simulations run in Icarus Verilog. The scripts use at most two threads.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Measured on
     - Limit
   * - ``four_state``
     - ``checks-four-state``
     - RTL of ``wga_top`` in Icarus Verilog
     - no control output unknown from core cycle 32 to the end of the run
   * - ``slvt_share``
     - ``checks-slvt-share``
     - final database of each level
     - at most 35% of placed standard cells are SLVT
   * - ``utilization``
     - ``checks-utilization``
     - routed partition database
     - 52 to 56% (target 54%)
   * - ``channels``
     - ``checks-channels``
     - routed top database
     - channels at most 12 um, orientations as planned
   * - ``clock_layers``
     - ``checks-clock-layers``
     - routed database of each level
     - trunk wire on M5 and above in the partition, M6 and above at the top
   * - ``scan_shift``
     - ``checks-scan-shift``
     - final netlist of each level
     - every chain shifts a pattern through with its length and inversion
   * - ``flat_timing``
     - ``checks-flat-timing``
     - final netlists and parasitics of both levels, linked flat
     - setup and hold slack not negative at SS and FF, late clock arrival at most 600 ps and spread at most 100 ps at SS, and spread at most 40 ps inside each level

**Four-state reset run.** ``four_state.py`` compiles the RTL of ``wga_top`` with its SRAM models and the testbench ``wga_four_state_tb.sv`` in Icarus Verilog (``-g2012``). Every register and memory starts unknown. ``clk`` runs at 1.25 ns and ``ring_clk`` at 10 ns. Both resets are asserted from time zero for 64 core cycles and then released. The testbench then writes ``CTRL.LOAD_EN`` over the ring and sends one activation burst of one beat, so that ``load_ready`` rises and the ring node forwards a packet. The run ends 2,000 core cycles after the release. At every falling edge of ``clk`` from core cycle 32 on, while the resets are still asserted, ``load_ready``, ``grad_valid`` and ``ring_out_valid`` at the top ports and ``ul_rd_ready``, ``ul_data_valid`` and ``part_busy`` of each partition (read by hierarchical name) must be 0 or 1. Cycle 32 leaves more than the two ring cycles that the ring reset synchronizer needs before ``ring_out_valid`` is masked. The kit cell ``ICGx1_ASAP7_75t_R`` is simulated by ``icg_sim_model.v``, a model of its function only: the enable latch is open while ``CLK`` is low and ``GCLK`` is ``CLK`` AND the latch.

Note that Icarus takes the ``else`` branch of an ``if`` whose condition is unknown. A register whose reset is missing but which is loaded with a constant in every other branch can therefore look known before its reset arrives. The check finds a register that holds an unknown value through its own feedback, which is the case that leaves a control output unknown after reset.

**SLVT share.** ``slvt_share.tcl`` counts the placed standard cells of a database, leaving out macros, hardened partitions, taps (LEF class ``CORE WELLTAP``), fill and decap (``CORE SPACER``). A cell is SLVT when its master name ends in ``_SL``. The partition is also checked after detailed placement in continuous integration (``checks-placed``).

**Utilization.** ``utilization.tcl`` divides the area of the standard cells, taps included and fill and decap left out, plus the area of the macros, by the core area of the database. The limit applies to a routed database, which is one in which any signal net has detailed wiring. On a placed database the figure is printed and the check passes, so that it can run in continuous integration before routing.

**Channels and orientations.** ``channels.tcl`` reads the bounding boxes of ``u_part0`` to ``u_part3`` in the top database. ``u_part0`` and ``u_part1`` form the north row in orientation MX, and ``u_part2`` and ``u_part3`` the south row in R0. The channel of each row is the gap from the east edge of its west partition to the west edge of its east partition, and must lie between 0 and 12 um. The north row must lie wholly above the south row. The height of the spine between the rows is printed but not judged.

**Clock trunk layers.** ``clock_layers.tcl`` walks each clock tree of a routed database from its port (``clk`` in the partition, ``clk`` and ``ring_clk`` at the top) through buffers, inverters and the ``CLK`` pin of clock gates. A net is a trunk net when it is the port net, or when it drives the input of another buffer, inverter or clock gate whose output is loaded, or the clock pin of a partition. Every other net of the walk is a leaf net. A dummy load that the tree builder adds for balance drives no net, so it does not make its net a trunk net. The wire length of every clock net is printed by layer. A trunk net may have wire below its level's lowest clock layer only to reach its pins: no piece of wire below that layer may be longer than 1.0 um, and the wire below that layer may add up to no more than 1.0 um per pin of the net. Lengths are measured between the points of the routed wire, and vias are not counted. Every clock net must carry detailed wiring. The upper bound of the clock layers is the routing layer limit, which sign-off already checks.

**Scan shift.** ``scan_shift.py`` reads a stitched netlist and traces each chain from ``scan_in[i]`` to ``scan_out[i]`` through scan flops (``SI`` in, ``QN`` out), buffers, inverters and the scan ports of a hardened partition, whose netlist is given as a second file. A chain that stops, forks, loops or comes out at another port fails. The length of each chain is the number of scan flops on its path. The netlists are then simulated in Icarus Verilog with the kit's cell models, taken at run time from ``$FLOW_HOME/platforms/asap7/verilog/stdcell`` into ``build/checks``. The kit ships models of the RVT cells only, so each LVT and SLVT cell gets a renamed copy of its RVT model. Flop outputs get a delay of 10 ps in that copy to avoid races with flops behind deeper branches of the zero-delay clock tree. The macros use the models in ``rtl/models``. With ``scan_en`` at 1, every other input at 0 and all clocks running at 10 ns in phase, each chain is fed a random pattern for its length plus 64 cycles. Bit ``k`` must leave a chain of ``L`` flops after edge ``k + L - 1``, inverted when ``L`` is odd, because every ``SDFHx1`` inverts and the stitching adds no inverter. An inverter added to a chain, a scan enable tied off or a clock that does not reach a flop therefore fails in simulation even where the trace passes.

**Flat timing.** ``flat_timing.tcl`` runs in OpenSTA, one corner a session (``FLAT_CORNER`` is ``ss`` or ``ff``), because the late clock arrival of one corner must not be mixed with the libraries of another. It reads the cell libraries of the corner before the macro libraries, so that times are in picoseconds as in the SDC. It links the top's final netlist with the partition's, reads the top's parasitics and the partition's for each of ``u_part0`` to ``u_part3`` (``read_spef -path``), reads the top's functional SDC that the hand-off carries (written out with plain values, so it may source no file and the check fails if it does) with the clock tree taken as built, and applies the typical-only macros' hold margin of ``flow/sdc/macro_hold.sdc`` to every macro clock pin of the flat design, which the top's SDC cannot name inside the partitions. The macros have a typical view only and use it at both corners. Every driver of a loaded net must carry parasitics, or a file was read against the wrong instance. At SS the late rising arrival of ``clk`` is taken at every register clock pin and every macro clock pin (``clk``, ``rclk``, ``wclk``) of both levels. The arrival is counted from the clock port and includes the delay of the SDC's driving cell at that port (about 25 ps), so the check is slightly stricter than the insertion delay of section Insertion delay and skew. Clock gates are not sinks. The spread is also taken inside each level: over the top's own registers and banks, and over the sinks of each partition, each at most 40 ps.

**Transition limits.** ``slew_limits.tcl`` runs in OpenSTA on one level, one corner and one mode a session (``SLEW_CORNER`` is ``SS``, ``TT`` or ``FF``). It reads the cell libraries of the corner, the macros' typical libraries and, at the top, the partition's timing view for the corner. It then links the level's final netlist and reads its parasitics for the corner and the mode's SDC, with the clock tree taken as built and the clocks propagated. Every pin of a clock network is held to the clock limit of section Grade: the clock ports, the inputs and outputs of clock buffers, inverters and clock gates, and the clock pins of registers, macros and partitions. Every other pin is held to the data limit. A Liberty maximum transition below either limit takes its place. OpenSTA applies the SDC's clock limit to ideal clocks only, so the check reads the limit back from the SDC and compares each clock pin's slew with it. Every pin over its limit is listed with its slew and limit, worst first. A driver of a loaded net without parasitics, a clock pin without a slew, an SDC without both limits or a missing file fails the check. Sign-off writes parasitics for all three corners, and each corner's run fails if its file is missing.

**Pin uncertainty.** ``pin_uncertainty.tcl`` runs in OpenSTA on one level and one mode. It links the level's final netlist, reads the mode's SDC, writes it back and takes every pin that carries a clock uncertainty of its own, which are the macro clock pins of section Grade. Each such pin must have both a setup and a hold uncertainty, and ``clk`` must be the only clock that reaches it, because a pin's uncertainty holds for every clock at the pin and its setup value of 40 ps meets the bar of ``clk`` only. At the top the check stands in for sign-off's uncertainty item, which holds the pins' setup value to the 300 ps bar of ``ring_clk`` as well.

The make targets take their inputs from these variables, which the root ``Makefile`` may set.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``CHECKS_PART_DB``, ``CHECKS_TOP_DB``
     - ``build/wga_part/final.odb``, ``build/wga_top/final.odb``
   * - ``CHECKS_PART_PLACED_DB``
     - ``build/wga_part/3_4_detail_place.odb``
   * - ``CHECKS_PART_NETLIST``, ``CHECKS_TOP_NETLIST``
     - ``build/signoff/NAME/layout/final.v``
   * - ``CHECKS_PART_SPEF_SS``, ``CHECKS_PART_SPEF_TT``, ``CHECKS_PART_SPEF_FF`` and the same for the top
     - ``build/signoff/NAME/parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``
   * - ``CHECKS_PART_LIB_SS``, ``CHECKS_PART_LIB_TT``, ``CHECKS_PART_LIB_FF``
     - ``build/wga_part/views/wga_part_slow.lib``, ``_typical.lib`` and ``_fast.lib``
   * - ``CHECKS_TOP_SDC``
     - ``build/handoff/wga_top.func.sdc``, written by ``make handoff`` rules from the mode SDC

``make checks-bad`` runs every check on an input in ``tests/cases/checks`` that must fail, and fails itself if a check passes or fails for another reason than the one expected. The same target runs ``scan_shift`` on ``scan_small.v`` undamaged, which must pass. That netlist holds three chains, one of them through an inverter pair and a clock gate, and two through a hardened block.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Expected failure
   * - ``four_state``
     - ``unreset_register.py`` removes the reset of ``active_q`` from a copy of ``wga_drain.sv``
     - ``part_busy`` of every partition unknown after reset
   * - ``slvt_share``
     - ``slvt_over.def``, 4 SLVT cells of 10, with SLVT taps, fill and decap beside them
     - 40% SLVT
   * - ``utilization``
     - ``utilization_low.def``, a routed core holding four flops
     - 5%, below 52%
   * - ``channels``
     - ``channels_bad.def`` with ``wga_part_stub.lef``, ``u_part1`` in R0 and a 15 um channel
     - orientation and channel
   * - ``clock_layers``
     - ``clock_low_trunk.def``, a trunk net routed 28 um on M3
     - piece on M3
   * - ``scan_shift``
     - ``damage_chain.py`` ties one scan input of ``scan_small.v`` low, or puts an inverter in front of it
     - chain stops, or every bit inverted
   * - ``flat_timing``
     - ``flat_top.v`` and ``flat_part.v``, whose partitions are clocked through twelve buffers
     - spread of about 400 ps
   * - ``flat_timing``
     - ``flat_top_level_skew.v``, whose two top registers are clocked five buffers apart
     - spread of 156 ps inside the top over the 40 ps level limit
   * - ``slew_limits``
     - ``slew_small.v`` with ``slew_bad.spef``, whose clock port net is a wire of 300 ohm and 24 fF (``slew_good.spef``, with short nets, must pass)
     - two clock pins over 60 ps
   * - ``pin_uncertainty``
     - ``slew_small.v`` with ``pin_uncertainty_bad.sdc``, whose clock is named ``ring_clk`` and which gives a flop a hold uncertainty alone (``pin_uncertainty_good.sdc`` must pass)
     - three faults
