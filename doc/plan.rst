=============
Eider-HA plan
=============

Eider-HA is the memory-side home agent of one DDR5-6400 subchannel, built in ASAP7 for a 900 MHz core clock. The
top level ``eider_ha`` holds the steering, the configuration registers and the memory-controller side with its
clock-crossing buffers. It places one hardened partition, the tracker slice ``ha_slice``, four times as
``u_slice0`` to ``u_slice3``. The block uses 24 SRAM macros. Its behaviour at the ports, the figures it must reach
and every rule that verification needs are given in Eider-HA interface. This note covers how the block is built,
pipelined, clocked, reset, scanned and laid out.

The first estimates of size are 24,000 cells in each slice and 16,000 in the top, about 112,000 placed cells in all.
They will be replaced by the figures of the first synthesis.


Top level
=========

The top contains these units, listed in the order of their pins on the north edge:

- **Request input.** The slice number is folded from ``req_addr`` ahead of the input register and registered with
  the request. A two-entry skid buffer follows. Reads and writebacks go to their slice against the top's
  request credits, and configuration requests and reserved opcodes go to the configuration unit. Requests leave the
  skid buffer in order, and ``req_ready`` is a flip-flop that falls only when the skid buffer fills.
- **Configuration unit.** The registers of Eider-HA interface, section Configuration, and a response queue of its own.
- **Snoop merge.** One snoop queue per slice, filled under the slice's snoop credits, and a round-robin arbiter in
  front of the ``snp_req_`` output flops. The slice number is prepended to the tracker index to form the HTID.
- **Snoop response steering.** The registered ``snp_rsp_`` message goes to the slice named by bits 7 and 6 of its
  HTID. The channel has no ready and a slice takes one message a cycle, so it needs no credit.
- **Writeback data steering.** An input register and a two-entry skid buffer, like the request input, send each
  beat to the slice named by its HTID against the top's writeback-beat credits. ``wb_ready`` is a flip-flop.
- **Response mux.** One response queue per slice, filled under the slice's response credits, and the configuration
  unit's queue. A response arbiter keeps the two beats of a data response together. A slot transfer from a slice
  makes the mux read both beats of that slot from the read-data buffer.
- **Memory-controller request path.** One request queue per slice, an arbiter that merges them, and the request
  crossing, an asynchronous FIFO in flops with Gray-coded pointers. The memory-controller side sends each request
  on ``mcreq_`` and, for a ``WRITE``, starts its line on ``mcwd_``.
- **Read-data buffer.** 64 lines, written from ``mcrd_`` on ``mc_clk`` at word {tag, beat} and read on ``core_clk``.
  When an answer is complete (two ``OK`` beats or one ``ERROR`` beat), a record of tag and status crosses to the
  core side through a small Gray-pointer FIFO and goes to the slice that owns the tag.
- **Write-data buffer.** 32 lines, eight per slice, written on ``core_clk`` from the slices' write-data transfers and
  read on ``mc_clk`` towards ``mcwd_``. A line credit returns to its slice when the line has left on ``mcwd_``.
- **Reset control.** One reset synchronizer per domain, the drain counter of the memory-controller side and the
  handshake that realigns the crossings after a reset (see `Resets`_).

The top never allocates tags or lines. Each slice owns 16 tags of the read-data buffer and eight lines of the
write-data buffer, and keeps their free lists itself.


Slice
=====

A slice tracks up to 64 transactions, one per tracker entry. It contains these units:

- **Ingress.** A 4-entry FIFO behind the boundary register of the request channel. A credit returns to the top
  each time an entry leaves. The FIFO is flow-through when empty.
- **Free list.** 64 flops, one per entry, with a find-first encoder that offers the next free index every cycle.
- **Tracker table.** One ``fakeregfile_64x64`` indexed by tracker entry. Each word holds the line address (34 bits),
  requester (6), transaction (8) and opcode (2), 50 of its 64 bits. It is written when a request is allocated and read
  when a waiting entry issues.
- **Bucket pipeline.** Two stages, S0 and S1, one operation a cycle, shared by new requests and completions (see
  `Bucket pipeline`_). It holds the bucket table, one ``fakeregfile_128x64`` with four 16-bit buckets a word, the 512
  bucket valid flops and the 64 six-bit next pointers in flops.
- **Entry state.** Flops per entry that record the progress of its transaction (ready to issue, snoop result, beats
  received, answer arrived, response sent, ``COMP_ACK`` seen, write passed on, forwarding), grouped behind clock gates.
- **Issue.** A round-robin picker over the entries that are ready to issue. It sends one entry a cycle once the
  slice holds the credits it needs (snoop and memory-controller request for a read, response for a writeback) and,
  for a read that is not forwarded, a free tag. A new head that finds the picker idle and the credits present goes
  straight to the egress flops (see `Speculative read latency`_).
- **Slot table.** The free list of the slice's 16 tags and, for each, the entry that owns it.
- **Writeback buffer.** Four beats in flops, filled from the boundary register under the top's credits and emptied
  into the line buffer.
- **Line buffer.** Two ``fakeram7_64x256``, beat 0 in one and beat 1 in the other, one line per tracker entry. One
  read of a line feeds both the response staging and the write-data staging.
- **Completion queue.** Entries whose part is done wait here for their completion operation in the bucket pipeline.
- **Egress.** The boundary flops of the snoop, memory-controller request, write-data and response channels.

Every read sends its snoop and, unless it is forwarded, its ``READ`` in the same issue. The entry waits for the
snoop result and for whichever of the ``wb_`` line and the memory-controller answer it needs. It then sends its
response to the top as a slot transfer (DRAM data, which never enters the slice), two line transfers (line buffer
data) or a header transfer (``ERROR`` or ``WB_GRANT``). A dirty line is written into the slice's part of the
write-data buffer first, and its ``WRITE`` follows on the memory-controller request channel. The entry goes into
the completion queue when its part is done as Eider-HA interface, section Same line and same bucket, defines it, and
returns to the free list once its transaction has ended as section Tracker entries and slots defines it.

The slice frees a tag when its answer is dropped, at an ``ERROR`` answer, while the memory-controller side is down,
or at the ``COMP_ACK`` of the read that used its data, by which time the top has sent both beats.


Pipelines
=========

Bucket pipeline
---------------

**S0 (select).** A completion from the completion queue is taken first, otherwise the head of the ingress FIFO when a
free entry exists. The bucket hash is computed and the bucket table is read at word ``bucket[8:2]``. For a request,
the request fields are written into the tracker table at the index from the free list. The bucket of this operation
is compared with the bucket of the operation now in S1, and the result is registered as ``hit``.

**S1 (resolve).** The 16-bit bucket field (head in bits 5 to 0, tail in bits 11 to 6) comes from the macro, or from the
result of the previous operation when ``hit`` is set. The valid bit comes from the flops, bypassed in the same way.

- A request to an empty bucket sets head and tail to itself and the valid bit, and its entry becomes ready to issue.
- A request to a busy bucket is appended. The tail takes its index, ``next[old tail]`` takes its index, and it waits.
- A completion of entry E whose bucket tail is E clears the valid bit, because the chain is empty.
- A completion of entry E with a successor sets the head to ``next[E]``, and that entry becomes ready to issue.

The one changed field is written back at the end of S1 by a masked write. The bucket update of operation N and the
lookup of operation N+1 meet in the next cycle whatever kind each is. Because ``hit`` is registered a stage early,
the path in S1 holds only the bypass mux, the head or tail select and the write-mask decode. A ``next[]`` written by
an append is seen by a completion of the old tail in the next cycle through a bypass. The macros' result for a read
and a write of one word in one edge is never used, since every such case is bypassed.

Issue
-----

Heads never wait in the bucket pipeline. A head that cannot issue (no credit or no free tag) sets its ready-to-issue
flop and waits in the tracker, so ingress goes on at one request a cycle. When the picker sends a waiting entry, it
reads the entry's fields from the tracker table.

Speculative read latency
------------------------

The figure ``spec_read_core_cycles`` of Eider-HA interface, section Throughput and latency, is met by this path.
Edge 1 is the edge that accepts the request at the ``req_`` pins.

.. list-table:: Edges of an uncontended read, request to crossing write
   :header-rows: 1

   * - Edge
     - Register written
     - Work before the edge
   * - 1
     - Top input register
     - Slice fold of ``req_addr``
   * - 2
     - Slice ingress register
     - Wire from the top (the ingress FIFO flows through)
   * - 3
     - Bucket table and tracker table
     - Free index, bucket hash, macro addresses (S0)
   * - 4
     - Bucket state, ready to issue
     - Bypass, head or tail select (S1)
   * - 5
     - Slice egress flops
     - The new head's fields, carried through S0 and S1, go straight to the snoop and request flops
   * - 6
     - Top request queue input
     - Wire to the top
   * - 7
     - Request crossing
     - Arbiter of the four slices, crossing write

Reading the fields from the tracker table at issue would add an edge, for 8 in all. The fields are therefore
carried through the pipeline for the uncontended case, and only heads that had to wait are read from the macro. The queues and FIFOs on this path are flow-through when empty.

Data paths
----------

A ``wb_`` beat enters the slice's writeback buffer and is written into the line buffer at its entry's word. One
read of a line buffer word gives a beat to the response staging, the write-data staging or both, so a dirty line
costs one read per beat. The line buffer macros are single-port, and writes from the writeback buffer take priority
over reads to avoid holding back ``wb_``.

DRAM data stays in the top. When a clean read's answer has arrived, the slice sends a slot transfer and the response
mux reads the two beats from the read-data buffer at one beat a core cycle. The response channel thus moves 1.125
times the subchannel's line rate.


Memories
========

.. list-table:: SRAM macros (sizes from the kit's abstracts)
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Ports and clocks
   * - Tracker table
     - ``fakeregfile_64x64``
     - 1 per slice
     - 8.36 x 28.0
     - one read, one write, ``core_clk``
   * - Bucket table
     - ``fakeregfile_128x64``
     - 1 per slice
     - 8.36 x 33.6
     - one read, one masked write, ``core_clk``
   * - Line buffer
     - ``fakeram7_64x256``
     - 2 per slice
     - 33.25 x 46.8
     - single port, ``core_clk``
   * - Read-data buffer
     - ``fakeregfile_128x64``
     - 4 in the top
     - 8.36 x 33.6
     - write on ``mc_clk``, read on ``core_clk``
   * - Write-data buffer
     - ``fakeregfile_64x64``
     - 4 in the top
     - 8.36 x 28.0
     - write on ``core_clk``, read on ``mc_clk``

The read-data buffer stores one 256-bit beat per word across its four macros (128 words, 64 lines). The write-data
buffer does the same with 64 words, 32 lines. Every macro sits behind a wrapper (``ha_ram_64x256``,
``ha_regfile_64x64``, ``ha_regfile_128x64`` and the dual-clock forms), so the RTL names no macro directly. The macros
take 3,627 um2 in each slice and 2,060 um2 in the top.

The kit provides only a typical timing view of these macros, so every figure that depends on their timing is an
estimate, and their arcs carry a 10% derate.


Slice boundary
==============

Every port of the slice is driven by a flop and registered again on the receiving side. A ready would therefore
arrive two cycles late, and every channel that can back up is credit based. The sender holds a counter set at reset
to the receiver's queue depth, spends one credit per transfer and gets one back per one-cycle pulse on the credit
port. A slice returns no credit before it is out of reset.

.. list-table:: Credits of the top-slice channels
   :header-rows: 1

   * - Channel
     - Holder
     - Credits
     - Receiving queue
   * - Request
     - top
     - 4
     - slice ingress FIFO
   * - Writeback beats
     - top
     - 4
     - slice writeback buffer
   * - Snoop request
     - slice
     - 4
     - top snoop queue of the slice
   * - Memory-controller request
     - slice
     - 4
     - top request queue of the slice
   * - Response transfers
     - slice
     - 4
     - top response queue of the slice
   * - Write-data lines
     - slice
     - 8
     - the slice's lines of the write-data buffer

Snoop responses, ``COMP_ACK`` messages and answer records need no credit, because the slice takes one of each every
cycle.

.. list-table:: Ports of ``ha_slice`` (all on ``core_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset, active low, synchronized by the top
   * - ``scan_en``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - Scan chains (``scan_out`` is 0 in the RTL)
   * - ``in_req_valid``
     - in
     - 1
     - A request for the ingress FIFO
   * - ``in_req_opcode``
     - in
     - 2
     - ``RD_SHARED``, ``RD_UNIQUE`` or ``WRITEBACK``, the low two bits of the pin opcode
   * - ``in_req_addr``, ``in_req_src``, ``in_req_txn``
     - in
     - 34, 6, 8
     -
   * - ``in_req_credit``
     - out
     - 1
     - An ingress FIFO entry was freed
   * - ``in_srsp_valid``
     - in
     - 1
     - Snoop response or ``COMP_ACK``
   * - ``in_srsp_index``
     - in
     - 6
     - Tracker index, the low bits of the HTID
   * - ``in_srsp_opcode``
     - in
     - 2
     - ``CLEAN``, ``DIRTY`` or ``COMP_ACK``
   * - ``in_wb_valid``
     - in
     - 1
     - One ``wb_`` beat
   * - ``in_wb_index``, ``in_wb_status``, ``in_wb_data``
     - in
     - 6, 1, 256
     -
   * - ``in_wb_credit``
     - out
     - 1
     - A beat left the writeback buffer
   * - ``in_mcans_valid``
     - in
     - 1
     - An answer record for one of the slice's tags
   * - ``in_mcans_slot``
     - in
     - 4
     - Tag within the slice
   * - ``in_mcans_status``
     - in
     - 2
     - ``OK`` (both beats are in the read-data buffer), ``ERROR`` or ``CANCELLED`` (taken as ``ERROR`` in A0)
   * - ``in_mc_down``
     - in
     - 1
     - Level, the memory-controller side is in reset or not yet realigned
   * - ``out_snp_valid``
     - out
     - 1
     - A snoop request
   * - ``out_snp_index``, ``out_snp_addr``, ``out_snp_type``, ``out_snp_src``
     - out
     - 6, 34, 1, 6
     -
   * - ``out_snp_credit``
     - in
     - 1
     -
   * - ``out_mcreq_valid``
     - out
     - 1
     - A memory-controller request
   * - ``out_mcreq_opcode``
     - out
     - 2
     - ``READ`` or ``WRITE`` (``CANCEL`` from B0)
   * - ``out_mcreq_addr``
     - out
     - 34
     -
   * - ``out_mcreq_slot``
     - out
     - 4
     - Tag within the slice for ``READ``, 0 for ``WRITE``
   * - ``out_mcreq_credit``
     - in
     - 1
     -
   * - ``out_wd_valid``
     - out
     - 1
     - One beat of a write line, both beats ahead of its ``WRITE``
   * - ``out_wd_last``, ``out_wd_data``
     - out
     - 1, 256
     - ``out_wd_last`` marks beat 1
   * - ``out_wd_credit``
     - in
     - 1
     - One of the slice's write-data lines has left on ``mcwd_``
   * - ``out_rsp_valid``
     - out
     - 1
     - One response transfer
   * - ``out_rsp_kind``
     - out
     - 2
     - Header, line beat, or slot (the top sends both beats of the slot)
   * - ``out_rsp_opcode``, ``out_rsp_dst``, ``out_rsp_txn``
     - out
     - 3, 6, 8
     -
   * - ``out_rsp_index``
     - out
     - 6
     - The top prepends the slice number to form ``rsp_htid``
   * - ``out_rsp_slot``
     - out
     - 4
     - Tag within the slice, for a slot transfer
   * - ``out_rsp_last``
     - out
     - 1
     - Last transfer of the response (header, second line beat, slot)
   * - ``out_rsp_data``
     - out
     - 256
     - Line beat
   * - ``out_rsp_credit``
     - in
     - 1
     -

While ``in_mc_down`` is 1, every ``READ`` of the slice that is outstanding or issued counts as answered ``ERROR``,
and every ``WRITE`` passed on is lost. The top counts the lost writes.


Clocks and crossings
====================

``core_clk`` clocks the slices and most of the top. ``mc_clk`` clocks the memory-controller
side of the top, from the request crossing's read side to the ``mcreq_``, ``mcrd_`` and ``mcwd_`` flops. The two
are asynchronous, and no clock is divided or generated in the block. The slices get ``core_clk`` at their own pin.

Three structures cross between the domains:

- the request crossing, a FIFO in flops written on ``core_clk`` and read on ``mc_clk``;
- the read-data buffer with its answer-record FIFO, written on ``mc_clk`` and read on ``core_clk``;
- the write-data buffer, written on ``core_clk`` and read on ``mc_clk``, with Gray-coded line pointers.

Pointers cross in Gray code through ``ha_sync``, two flops. Data in flops or macros is read only after the pointer
that covers it has crossed, so no data bit is sampled while it changes. Paths between the domains end only at
synchronizers or at data qualified this way. They are constrained to a maximum delay of one period of the receiving
clock without clock skew, so that the bits of a Gray pointer arrive within one cycle of each other. No such path is
declared false.

Clock gates (``ha_clock_gate``, an integrated clock gate with its test enable on ``scan_en``) gate the 256-bit
staging registers and the groups of per-entry state. Their enables are forced on while their domain is in reset, so
that the gated flops take the synchronous reset.


Resets
======

Each domain's reset is asserted asynchronously and released through ``ha_reset_sync``, whose flops clear
asynchronously and are not on a scan chain. Every other flop takes its domain's synchronized reset synchronously,
because ASAP7 has no scan flop with an asynchronous reset. The slices take the top's synchronized core reset.

Core-domain reset alone
-----------------------

The whole core domain clears, slices included, and every transaction is forgotten. The memory-controller side sees
the reset through a synchronizer and then drains:

- it drops the requests still queued in the request crossing, but keeps a request already offered on ``mcreq_``
  until it is accepted;
- it sends the line of every ``WRITE`` accepted on ``mcreq_``;
- it counts the ``READ`` requests accepted and not yet answered, in a counter that only ``mc_rst_n`` clears, and
  discards their answers as they arrive.

When the count is zero and no line is owed, the memory-controller side reports that it has drained. The core side
holds ``req_ready`` and ``wb_ready`` at 0 until then, and both sides reset the crossing pointers together before the
first request is taken.

Memory-controller reset alone
-----------------------------

The memory-controller side resets. The core side sees a synchronized copy, raises ``in_mc_down`` to the slices,
flushes its side of the three crossings and holds them. The two sides leave this state by a four-phase handshake, so
that neither leaves before the other has seen the reset. Reads whose memory access was lost get ``ERROR`` unless their
snoop was dirty, and lost dirty lines count in ``LOST_WRITES``, as Eider-HA interface, section Memory-controller
reset alone, specifies. Entries are still freed only after their own snoop response, ``wb_`` line and ``COMP_ACK``.

Integration
-----------

The stop must be reset with ``core_rst_n`` and the memory controller with ``mc_rst_n``, so that no message from
before a reset reaches the block afterwards. Eider-HA integration notes give these rules for the neighbours.


Scan
====

Every flop except the reset synchronizers is a scan flop. In shift mode both clocks run at the shift period of
`Timing budgets`_ from their own pins, with ``scan_en`` at 1. Chains do not mix clock domains, do not
end on the first stage of a synchronizer, and hold at most 1,000 flops.

.. list-table:: Scan chains (first estimate)
   :header-rows: 1

   * - Domain
     - Chains
   * - Each slice
     - 5
   * - Top, ``core_clk``
     - 6
   * - Top, ``mc_clk``
     - 1
   * - Total (``scan_in`` and ``scan_out`` bits)
     - 27

The number of chains of a domain is ``ceil(1.08 * F / 1000)``, where F is the domain's flop count in A0's netlist and
1.08 leaves room for B0. The counts are set from the first synthesis, before A0's pins are fixed, and stay the same in
B0. Chains are stitched by location after a first global placement.


Floorplan
=========

The die is a 2:1 rectangle with its long edge north. Four slices stand in a row along the south edge, and a strip
along the north edge holds the top's logic and its eight macros. All numbers in this section are first estimates,
derived below, and will be reset from the first synthesis.

.. list-table:: Floorplan (first estimate)
   :header-rows: 1

   * - Item
     - Size (um)
   * - Die
     - 384 x 192
   * - Slice outline
     - 90 x 132
   * - Channels between slices
     - 6
   * - Strip
     - 378 x 54
   * - Margin to the die edge
     - 3

Slice outline
-------------

Utilization is standard-cell area over core area less macro area. The slice outline is set so that B0 reaches 54%,
and B0's standard-cell area is taken as A0's scan netlist plus 8%. With A_m the macro area and A_0 the standard-cell
area of A0, the slice area is::

  A_slice = A_m + 1.08 * A_0 / 0.54

and A0 then starts at 50%. For the first estimate we take 24,000 cells of 0.172 um2 on average, an A_0 of
4,127 um2, which with A_m of 3,627 um2 gives 11,880 um2.

The 2:1 ratio then fixes the slice's shape. With width w, channel c, edge margin m and strip height h_s, the die is
``4w + 3c + 2m`` wide and ``A_slice / w + h_s + 2m`` tall, and the first must be twice the second. For c = 6, m = 3
and h_s = 54 this gives w = 90 and a slice height of 132. The width leaves 23.5 um between the two line-buffer
macros for the datapath.

The 972 functional pins of a slice sit on its north edge on M3 and M5. At one pin per two tracks the edge offers
2,187 places, so they use 44% of it.

Strip height
------------

The top's horizontal wires can run only in the strip, because the slices own M1 to M6 below M7. The strip's height
comes from a cut count: at every north-south cut, the horizontal tracks on M2, M4 and M6 beside any macro, taken at
60% use, must exceed the wires that cross the cut. M2 offers 25.9 tracks per um (seven per 0.27 um row), M4 20.8 and
M6 15.6. A ``fakeregfile_128x64`` stands 33.6 um tall and blocks M1 to M4, so beside it only the rest of the height
carries M2 and M4, while M6 passes over it.

The worst cut runs through the read-data buffer, with slice 3 to its east and the response mux to its west.

.. list-table:: Wires across the read-data buffer
   :header-rows: 1

   * - Wires
     - Count
   * - ``wb_`` beats to slice 3 (data, index, status, valid)
     - 264
   * - Responses toward the response mux (data of slice 3 or the read-data buffer, header)
     - 287
   * - Write-data beats toward the write-data buffer
     - 263
   * - Requests to slice 3, with credit
     - 52
   * - Snoop requests of slice 3, with credit
     - 49
   * - Memory-controller requests of slice 3, with credit
     - 42
   * - Snoop responses to slice 3
     - 9
   * - Answer records and ``in_mc_down``
     - 8
   * - Other credits of slice 3
     - 3
   * - Write-data buffer control from the request crossing
     - 10
   * - Total
     - 987

For a strip of height h the cut offers ``0.6 * ((h - 33.6) * 46.7 + 15.6 * h)`` tracks, which exceeds 987 from
h = 51.6 um. We take 54 um, 200 rows, which offers 1,077 tracks and leaves 9% in hand. The top's cells fill only about
15% of the strip, so its height is set by wires, not by cells. If the strip overflows at global route, it is made
taller before anything else is changed.

Channels and margins
--------------------

Each channel carries the top's clock, reset and scan wires, about 25 of them, from the south pins to the strip, with
the buffers of the clock tree. Six um leaves a 1 um keep-out beside each slice and 4 um of rows, within the 12 um
that plain channels may take. The 3 um margin along the die edge carries the clock, reset and ``scan_en`` wires from
the south pins to the slices' south edges.

Placement in the strip
----------------------

Every unit sits under its pins. From west to east, the request input and configuration unit sit under the ``req_``
pins, the snoop merge and response steering under the snoop pins, the writeback steering under the ``wb_`` pins and
the response mux under the ``rsp_`` pins. The request arbiter and crossing sit under the ``mcreq_`` pins, the
read-data buffer under the ``mcrd_`` pins and the write-data buffer under the ``mcwd_`` pins.

The crossing buffers stand upright, four macros side by side. The kit's macros have their pins on the west edge, so
each buffer is placed as two pairs, the pair's west macro mirrored and the east one not, and the pins of the middle
two face each other across a routing gap. Every macro has a 1 um placement keep-out.

256-bit data moves in the strip on three buses at most on any cut. ``wb_`` beats run from the ``wb_`` pins to the
slices, responses run from the slices and the read-data buffer toward the response mux, and write data runs from the
slices east to the write-data buffer. Each bus is registered where it leaves a slice or a buffer, and again where a
run exceeds about 180 um.

Pins
----

The north edge carries the eight groups of Eider-HA interface, section Ports, in the stop's order from west to east.
Each group is spread over the span of the units below it. The south edge carries ``core_clk``, ``mc_clk``, the two
resets, ``scan_en`` and the 54 scan pins. ``core_clk`` and ``core_rst_n`` enter at the middle channel, ``mc_clk``
and ``mc_rst_n`` at the channel between slices 2 and 3 below the memory-controller side, each slice's scan pins below
that slice, and the top's scan pins at the channels.

.. list-table:: North-edge pins by group
   :header-rows: 1

   * - Group
     - Pins
   * - ``req_``
     - 86
   * - ``snp_req_``
     - 51
   * - ``snp_rsp_``
     - 11
   * - ``wb_``
     - 267
   * - ``rsp_``
     - 284
   * - ``mcreq_``
     - 44
   * - ``mcrd_``
     - 265
   * - ``mcwd_``
     - 259

Slice layout
------------

In the slice, all functional pins are on the north edge in the same west-to-east order as the top's groups, so no top
wire crosses another group on its way down. The clock, reset and scan pins are on the south edge. The two line-buffer
macros stand against the west and east edges with their pins facing the datapath, so the west one is mirrored. The
bucket and tracker macros sit beside the request pipeline near the north edge.

Layers and power
----------------

The slice routes on M1 to M6 and has its grid straps on M5 and M6. The top routes signals on M1 to M7, with M7 over the
slices. M8 and M9 carry the top's power straps, which drop to the slices' M6 straps. The strip's rows take their
supply from M5 and M6 straps joined to the M8 straps. The macros' supply pins are on M4 and are reached from the M5
straps. The 40% of tracks left out of the cut count cover the straps and their vias.

The static IR drop allowed per rail is shared out between the levels, because their drops add. The top takes 2.5% and
the slice 0.5%. For the analysis, the macros draw 4 mW per ``fakeram7_64x256``, 2.5 mW per ``fakeregfile_128x64`` and
1.5 mW per ``fakeregfile_64x64``, and the supply enters through points on the top's M9 straps, as Eider-HA integration
notes describe.


Timing budgets
==============

.. list-table:: Clock budgets
   :header-rows: 1

   * - Item
     - ``core_clk``
     - ``mc_clk``
   * - Period, functional mode (ps)
     - 1111
     - 1250
   * - Period, shift mode (ps)
     - 10,000
     - 10,000
   * - Setup uncertainty (ps)
     - 35
     - 40
   * - Hold uncertainty (ps)
     - 8
     - 8

Setup is closed at SS, 0.63 V and 100 C, and hold also at FF. Cells and nets carry a 5% derate for on-chip variation,
and the macros 10%, because their only timing view is typical. At most 25% of the cells may be SLVT.

The port budgets of the top are those of Eider-HA interface, section Ports. The ``req_`` budget of 500 ps leaves
576 ps for the slice fold between the pins and the input register, after uncertainty.

Slice ports are registered on both sides of the boundary, so each port gives half the core period to each side. The
slice is constrained with an input and output delay of 555 ps on every functional port, which covers the top's
register and wire. The top times the slice from the slice's own timing views, written without a driving cell on the
clock port, one corner at a time. The slice is closed with 6 ps more hold margin than the top, because hold inside a
hardened block reads up to 6 ps worse in flat timing.


Revision B0
===========

B0 adds speculative-read cancel. When a snoop returns dirty after a ``READ`` was sent and before its answer, the slice
sends ``CANCEL`` on the memory-controller request channel with the read's tag. The memory controller then answers
that tag once, with data or ``CANCELLED``. A tag is freed only after its answer has arrived and any ``CANCEL`` for it
has left on ``mcreq_``. A0 already reserves the opcode and the status, and leaves margin on the issue arbitration,
which carries the tight path. B0 adds about 8% logic, mostly in the entry state and the issue arbitration, and keeps
A0's outline, pins, macro placement and power grid. It is built as an ECO of the A0 database.


Departures from the architecture
================================

The project refines Eider-HA architecture in these points:

- **Static split of the tags.** Each slice owns 16 tags and keeps its own free list and slot table, and the top never
  allocates. Allocation by the top would need a request and a grant across the registered boundary for every issue.
- **Registered request ready.** ``req_ready`` is a flop behind a two-entry skid buffer instead of a ready that depends
  on the slice fold of ``req_addr``. That ready would be a path from pin to pin with 111 ps left. ``wb_ready`` is built
  the same way.
- **``COMP_ACK``.** The chain moves on only after the requester acknowledges its data, so the snoop of the next request
  cannot overtake the previous requester's data.
- **``STALE`` writebacks.** A cache marks the line of a writeback that a snoop has overtaken, and nothing is written,
  so old data never overwrites newer data in DRAM.
- **Untagged writes.** A ``WRITE`` has no tag and no answer and completes when it is passed on. The memory controller
  orders same-line accesses by acceptance, which gives writes a defined order against later reads.
- **Writes sent with their line.** A ``WRITE`` leaves only when its whole line is buffered, and after a core-domain
  reset the memory-controller side still sends the lines it owes before the crossings realign. A core-only reset can
  therefore not separate a write from its data.
- **Fields carried for the speculative read.** The uncontended new head goes to the egress flops without a tracker
  read, which keeps the path at seven edges.
- **Request crossing under the ``mcreq_`` pins.** The architecture puts it between the two crossing buffers, but the
  ``mcreq_`` pins lie west of the read-data buffer, and that place would send the 44 request wires back across the
  worst cut. Only the write-data buffer's control crosses it instead.
- **Die of exactly 2:1.** The derivation above gives 384 x 192 um for the architecture's 385 x 192.
