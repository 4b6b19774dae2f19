Interface
=========

The engine is seen from outside through five interfaces: the core clock and reset, the load port from the DMA, the gradient output to the optimizer, the configuration ring, and the scan ports. Everything on the core side is synchronous to ``clk`` and everything on the ring side to ``ring_clk``. The two clocks are asynchronous.

Numbers in this document are decimal unless written with ``0x``. Bit fields are written ``[msb:lsb]``. ``ROWS`` is the number of PE rows per partition and can be read from the ``ID`` register.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``load_valid``
     - in
     - 1
     - ``clk``
     - load beat offered
   * - ``load_ready``
     - out
     - 1
     - ``clk``
     - load beat taken when both are high
   * - ``load_data``
     - in
     - 128
     - ``clk``
     - load beat
   * - ``grad_valid``
     - out
     - 1
     - ``clk``
     - gradient beat offered
   * - ``grad_ready``
     - in
     - 1
     - ``clk``
     - gradient beat taken when both are high
   * - ``grad_data``
     - out
     - 128
     - ``clk``
     - four FP32 gradient words
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - flit from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - flit to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 11, 11
     - see below
     - scan chains

The scan chains are numbered as follows: chains 0 and 1 hold the top's own core-domain registers, chain 2 the ring-domain registers (shifted by ``ring_clk``), and chains ``3 + 2*p + i`` chain ``i`` of partition ``u_part<p>``.

Load and gradient handshakes are valid/ready. A beat moves in a cycle in which both are high. ``load_valid`` and ``grad_valid``, once high, must stay high with stable data until the beat moves. ``load_ready`` and ``grad_ready`` may change at any time.

Resets
------

Each domain has its own asynchronous reset input, synchronized in that domain. All registers use synchronous reset.

The core reset is held internally for at least 16 core cycles after ``rst_n`` rises (more if ``rst_n`` is low longer), so any pulse that spans a rising edge of ``clk`` (one cycle or longer) gives a full reset of the top and all four partitions, however short. ``load_ready`` and ``grad_valid`` are low from the first edge at which the synchronized reset is seen until it has ended. A core reset alone:

* aborts the running job and the pending job, drops every loaded chunk and every gradient beat not yet taken,
* returns every configuration register to its reset value, so ``CTRL.LOAD_EN`` is 0 and ``load_ready`` stays low until the host sets it again,
* resets the chunk side pointer to side A and the last job number to 0,
* leaves the ring forwarding. Packets addressed to the engine during the core reset, and until the ring side has seen the core out of reset, are refused.

After a core reset the DMA must discard any burst it had started, and the host sets ``CTRL.LOAD_EN`` when the DMA is ready to send a new header beat. The load port has no other means of finding a burst boundary.

A ring reset alone drops flits that arrive during it, holds ``ring_out_valid`` low, and leaves the core, its job and its configuration as they are. A packet caught in part by a ring reset is lost: the host times out and sends it again. A write of ``START`` that was applied before the packet was lost is recognized by its job number (see ``START``), so sending it again does not start a second job.

Load stream
-----------

The load stream is a sequence of bursts. Each burst is one header beat followed by ``LENGTH`` data beats.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[3:0]``
     - ``KIND``
     - 1 activation data, 2 activation scales, 3 output gradients, 4 gradient scales; other values are discarded with their data beats
   * - ``[4]``
     - ``SIDE``
     - chunk buffer 0 (side A) or 1 (side B)
   * - ``[5]``
     - ``COMMIT``
     - this burst completes the chunk in the buffer
   * - ``[23:16]``
     - ``START``
     - first beat address in the target
   * - ``[40:32]``
     - ``LENGTH``
     - number of data beats, 1 to 256
   * - all others
     -
     - zero

A *chunk buffer* is one activation side in the top (two 256x64 banks and the activation scale registers) together with the output-gradient bank set of the same number in every partition (one 256x32 bank and the gradient scale registers). Data beat ``i`` of a burst goes to beat address ``START + i`` as follows.

.. list-table:: Data beats
   :header-rows: 1

   * - ``KIND``
     - Beat address ``a``
     - Content of the 128 bits
   * - 1
     - 0 to 255
     - activation bytes ``16*a`` to ``16*a + 15`` of the side, byte ``j`` in bits ``[8*j+7:8*j]``
   * - 2
     - 0 to 3
     - activation scales (E8M0) of row groups ``16*a`` to ``16*a + 15``, one per byte
   * - 3
     - 0 to 255
     - output gradients (E5M2) at chunk position ``a``, output channel ``k`` in byte ``k``
   * - 4
     - 0 to 7
     - gradient scales (E8M0) of block ``a``, output channel ``k`` in byte ``k``

Output channel ``k`` belongs to partition ``k / 4``. The partition receives bits ``[32*p+31:32*p]`` of kinds 3 and 4.

A chunk buffer is *free*, *ready* or *owned*. It is free after reset. A burst may write a buffer only while it is free. A header beat for a buffer that is not free waits at the head of the two-entry skid buffer, so at most one beat behind it is taken, and ``load_ready`` is low from the edge that takes that beat until the buffer is free. The end of a burst with ``COMMIT`` makes the buffer ready, and a header for the same side that follows the committing beat is held like any header for a buffer that is not free. The sequencer takes ready buffers in the order A, B, A, B, counted from reset across jobs, and the buffer is owned from then until the last pass of the chunk has read it, when it becomes free again. The host must therefore load chunks into alternating sides. ``load_ready`` is low while ``CTRL.LOAD_EN`` is 0.

Jobs and chunks
---------------

A job computes, for output channels ``k`` (0 to 15) and im2col rows ``r = t*C + c`` with kernel tap ``t = kh*KW + kw`` and input channel ``c``,

``dW[k][r] = sum over output positions (oy, ox) of dY[k][oy][ox] * X[c][oy*S + kh - PT][ox*S + kw - PL]``

where ``X`` is zero outside ``0 <= iy < IN_H`` and ``0 <= ix < IN_W``. The products are formed from E4M3 activations and E5M2 output gradients with their E8M0 scales, and the result is an FP32 word per ``(k, r)``. The job's shape is taken from the job registers when ``START`` is written.

The output positions are split into chunks of ``CHUNK_ROWS`` output rows (the last chunk may have fewer), so chunk ``n`` holds ``NPOS = rows * OUT_W`` positions in raster order. Position ``i`` of the chunk is ``oy = n*CHUNK_ROWS + i / OUT_W``, ``ox = i % OUT_W``. The chunk's activation side holds the input rows ``n*CHUNK_ROWS*S - PT`` onwards, all columns and all ``C`` channels, channel fastest: the byte of input row ``n*CHUNK_ROWS*S - PT + j``, column ``ix`` and channel ``c`` is at side address ``(j*IN_W + ix)*C + c``. Rows outside the image are never read and need not be written. Position ``i`` of the chunk is at output-gradient address ``i``, and block ``b`` holds positions ``32*b`` to ``32*b + 31``.

For each chunk the engine runs one pass per tap and row group, taps in order of ``t`` and row groups ``g`` (channels ``g*ROWS`` to ``g*ROWS + ROWS - 1``) within each tap. Pass ``p = t*G + g`` with ``G = ceil(C / ROWS)`` covers tile ``p``: the words ``BASE + (t*C + g*ROWS)*4`` to that plus ``4*V - 1``, where ``V = min(ROWS, C - g*ROWS)`` is the number of valid rows. Rows of a pass at or above ``V`` get zero activations and write nothing. In the first chunk of a job the first block of each pass writes its words and every later block adds its partial to them, and in later chunks every block adds. Blocks are added one at a time, chunk by chunk and in chunk position order within a chunk, by the binary32 addition of section Numbers.

The activation scale of a pass is the side's scale of row group ``g``. The gradient scale of a block and output channel comes from the gradient scale registers of the chunk's buffer.

The shape must satisfy: ``1 <= C``, ``C*KH*KW*4 + BASE <= 1024``, ``CHUNK_ROWS * OUT_W <= 256``, ``((CHUNK_ROWS - 1)*S + KH) * IN_W * C <= 4096`` and ``ceil(C / ROWS) <= 64``. A job that breaks them gives undefined results but never stops the engine.

Numbers
-------

E4M3 is the OCP 8-bit format with bias 7, no infinities, and NaN at ``S.1111.111``. E5M2 has bias 15, infinities at ``S.11111.00`` and NaN at ``S.11111.xx`` with ``xx`` not zero. An E8M0 scale ``s`` is ``2^(s - 127)``, and ``0xFF`` is NaN. Subnormal inputs are used as they are.

Each PE forms the exact product of its activation and gradient and adds it into a 56-bit two's complement accumulator with its least significant bit at ``2^-25``, which holds any sum of 32 products exactly. At the end of a block the exact sum is converted to FP32 as ``sum * 2^(sa - 127) * 2^(sg - 127)``, rounded to nearest even, with FP32 subnormals kept and overflow to infinity. A sum that is exactly zero converts to +0, and a non-zero sum that rounds to zero keeps its sign. A block that adds to its words does so by IEEE 754 binary32 addition, round to nearest even, with subnormals kept.

Special values follow IEEE 754 from the products onwards:

* a product with a NaN operand, or of an infinity and a zero, is NaN;
* a product of an infinity and a non-zero finite value is an infinity with the sign of the product;
* a block that holds a NaN product, or both a plus and a minus infinite product, converts to NaN; otherwise a block that holds an infinite product converts to that infinity; otherwise the finite sum is converted;
* a block whose activation or gradient scale is ``0xFF`` converts to NaN;
* every NaN that the engine writes or sends is ``0x7FC00000``.

Gradient output
---------------

The gradient output returns each job's words in the order of the job, jobs in order of their ``START``. A job's words are sent as quads, a quad ``q`` being the words ``4*q`` to ``4*q + 3`` of one partition. A beat carries one quad, word ``4*q + j`` in bits ``[32*j+31:32*j]``. For quad ``q`` from ``floor(BASE / 4)`` to ``floor((BASE + 4*R - 1) / 4)`` with ``R = C*KH*KW``, the beats of partitions 0, 1, 2 and 3 follow one another. Words of an edge quad that lie outside the job are sent as zero. Word ``BASE + 4*r + c`` of partition ``p`` is ``dW[4*p + c][r]``.

A quad is read from the partitions as soon as every tile that holds its words has been written by the job's last chunk, so most of the job's words leave while its last chunk is still being computed. The next job starts at once. Its pass ``p`` waits until the unload of every earlier job still in the output queue has read every quad that holds a word of tile ``p``, in all four partitions. A job therefore never overwrites words that an earlier job has not yet sent, whatever the shapes of the two jobs, and it is held up only when the optimizer holds ``grad_ready`` low.

Configuration ring
------------------

The ring carries packets of 16-bit flits, one flit per ``ring_clk`` cycle, framed by ``ring_in_valid`` held high from the first flit to the last. Two packets are separated by at least one cycle with ``ring_in_valid`` low. Every node forwards every flit to its output one ``ring_clk`` cycle after it arrives, and changes only the fields named below.

.. list-table:: Packet
   :header-rows: 1

   * - Flit
     - Content
   * - 0 (header)
     - ``[15]`` 1 write, 0 read; ``[12:8]`` hop count; ``[7:0]`` register address; other bits zero
   * - 1, 2
     - write data ``[15:0]`` and ``[31:16]``; zero for a read
   * - 3 to ``2 + PADS``
     - pad flits, zero
   * - ``3 + PADS``, ``4 + PADS``
     - read data ``[15:0]`` and ``[31:16]``, filled by the addressed node; passed unchanged by a write
   * - ``5 + PADS`` (tail)
     - ``[1:0]`` status: 0 not served, 1 accepted, 2 refused; other bits zero

``PADS`` is 4, fixed by the specification from the worst-case round trip of the crossing (``RING_PADS`` in the RTL package). Each node forwards the header with the hop count decremented by one (modulo 32), and the node that receives hop count 0 is the addressed node. It fills the read data and the status. A node refuses a packet while its core is in reset, while it still has a request of an earlier packet open, or when the core refuses the access. While the core is out of reset, a request is closed within five ring cycles of being raised, so a packet sent one idle cycle after a whole packet is never refused for it. The addressed node passes the request to its core at the header of a read and at flit 2 of a write. A packet that is shorter than ``6 + PADS`` flits, or whose valid falls early, is forwarded as it arrives and returns no status. It has no effect on the addressed node if it ends before that flit, and a write that ends later may have been applied, so the host sends it again as a lost packet. A read that ends early fills the read data flits that it reaches, as a whole packet does. A ring node leaving reset neither forwards nor acts on flits until it has seen a cycle with ``ring_in_valid`` low. The first flit that a node can take as a header is therefore the one sampled at the second ``ring_clk`` edge after its synchronized ring reset falls, provided the flit sampled at the first edge is idle.

Configuration and status registers
----------------------------------

Registers are 32 bits wide. Reserved bits read as zero and are ignored on write. A read of ``START`` or of an address not listed returns zero and is accepted. A write to a read-only or unlisted address is refused.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``ID``
     - RO
     - ``0x57474100 + ROWS``
     - ``[7:0]`` ROWS
   * - ``0x01``
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` ``LOAD_EN``, lets the load port take beats
   * - ``0x02``
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` a job is running, ``[1]`` a job is pending, ``[2]`` unload in progress, ``[15:8]`` last job number taken
   * - ``0x03``
     - ``PERF_POSITIONS``
     - RO
     - 0
     - positions broadcast since reset, counted once per position (not per partition), wrapping at 2^32
   * - ``0x04``
     - ``PERF_SPAN``
     - RO
     - 0
     - cycles from the first broadcast position since reset to the last one, both included
   * - ``0x10``
     - ``CHANNELS``
     - RW
     - 1
     - ``[8:0]`` ``C``, 1 to 256
   * - ``0x11``
     - ``KERNEL``
     - RW
     - ``0x00000111``
     - ``[2:0]`` ``KH``, ``[6:4]`` ``KW`` (1 to 7), ``[9:8]`` ``S`` (1 to 3), ``[14:12]`` ``PT``, ``[18:16]`` ``PL`` (0 to 6)
   * - ``0x12``
     - ``INPUT``
     - RW
     - ``0x00000101``
     - ``[7:0]`` ``IN_W``, ``[15:8]`` ``IN_H`` (1 to 255)
   * - ``0x13``
     - ``OUTPUT``
     - RW
     - ``0x00010101``
     - ``[7:0]`` ``OUT_W``, ``[15:8]`` ``OUT_H`` (1 to 255), ``[23:16]`` ``CHUNK_ROWS`` (1 to 255)
   * - ``0x14``
     - ``BASE``
     - RW
     - 0
     - ``[9:0]`` first FP32 word of the job in every partition
   * - ``0x15``
     - ``START``
     - WO
     - 0
     - ``[7:0]`` job number

``STATUS[2]`` is set from the start of a job's last chunk until the last gradient beat of that job has been taken at the port.

A write of ``START`` with a job number equal to ``STATUS[15:8]`` is accepted and does nothing else. Otherwise it is refused while a job is pending, and is accepted while none is pending: the shape registers are copied into the pending job and the number becomes the last job number taken. The pending job runs as soon as the running job has issued its last pass. Shape registers can be rewritten at any time, since a job uses its copy. A core reset sets the last job number to 0, so a ``START`` with job number 0 does nothing until another number has been taken. The host numbers its jobs from 1.

Partition ports
---------------

All partition ports sit on its spine edge and are registered inside the partition next to the pin. All are synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top, active low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan
   * - ``bc_valid``
     - in
     - 1
     - a position is broadcast
   * - ``bc_act``
     - in
     - ``8*ROWS``
     - E4M3 activation of row ``i`` in bits ``[8*i+7:8*i]``
   * - ``bc_scale``
     - in
     - 8
     - activation scale of the pass
   * - ``bc_first``
     - in
     - 1
     - first position of a pass (chunk position 0)
   * - ``bc_last``
     - in
     - 1
     - last position of a block
   * - ``bc_base``
     - in
     - 10
     - tile base word of the pass
   * - ``bc_rows``
     - in
     - 3
     - valid rows ``V`` of the pass
   * - ``bc_init``
     - in
     - 1
     - the first block of the pass writes its words instead of adding to them
   * - ``bc_og_sel``
     - in
     - 1
     - output-gradient bank set of the pass
   * - ``og_wr_valid``
     - in
     - 1
     - write to an output-gradient bank or scale register
   * - ``og_wr_sel``
     - in
     - 1
     - bank set
   * - ``og_wr_addr``
     - in
     - 9
     - ``[8]`` 0 position ``[7:0]``, 1 gradient scales of block ``[2:0]``
   * - ``og_wr_data``
     - in
     - 32
     - four E5M2 gradients or four E8M0 scales, channel ``k`` in byte ``k``
   * - ``ul_rd_valid``
     - in
     - 1
     - unload read request
   * - ``ul_rd_ready``
     - out
     - 1
     - the partition is out of reset and takes unload requests
   * - ``ul_rd_addr``
     - in
     - 8
     - quad to read
   * - ``ul_data_valid``
     - out
     - 1
     - unload data
   * - ``ul_data``
     - out
     - 128
     - quad, word ``4*q + j`` in bits ``[32*j+31:32*j]``
   * - ``part_busy``
     - out
     - 1
     - a block is still in the partition's pipeline

Broadcast fields other than ``bc_valid`` are read only with ``bc_valid`` high. ``bc_base``, ``bc_rows``, ``bc_init``, ``bc_og_sel`` and ``bc_scale`` are constant through a pass. Consecutive positions of a pass may have idle cycles between them, and every position of a pass after the first follows the previous one in chunk position order. The top spaces two ``bc_last`` positions by at least the drain time of the earlier block, ``2*ROWS`` cycles when its ``bc_base`` is a multiple of 4 and ``4*ROWS`` otherwise. The partition never stalls the broadcast.

The top sends an unload request only while ``ul_rd_ready`` is high and while fewer than four of its requests to that partition are waiting for data. Every request returns exactly one ``ul_data_valid`` beat, in request order, with no back-pressure. The top must not write an output-gradient bank set that a pass still reads. Requests that meet on a bank's read port in the partition are served lane 0 before lane 1 before the unload. An unload returns each word as written at edges before its own bank read, so updates still in a lane are not included.

The partition registers ``rst_n`` at its pin, so the reset acts at every edge of ``clk`` that follows an edge at which ``rst_n`` is sampled low. It acts from the edge after the first low sample up to and including the first edge at which ``rst_n`` is sampled high. A reset of any length, a single low sample included, drops every position and unload request still in the partition, including those taken at the edge of the first low sample, and the partition takes none at an edge at which the reset acts. ``part_busy``, ``ul_rd_ready`` and ``ul_data_valid`` are low in the cycle after every edge at which the reset acts. After the reset, ``part_busy`` stays low until a position is broadcast, and ``ul_data_valid`` until an unload request is taken.
