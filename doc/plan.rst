=============
Eider-HA plan
=============

Eider-HA is the memory-side home agent of one DDR5-6400 subchannel, built in ASAP7 for a 900 MHz core clock. The
top level ``eider_ha`` holds the steering, the configuration registers and the memory-controller side with its
clock-crossing buffers. It places one hardened partition, the tracker slice ``ha_slice``, four times as
``u_slice0`` to ``u_slice3``. The block uses 24 SRAM macros. Its behaviour at the ports, the figures it must reach
and every rule that verification needs are given in Eider-HA interface. This note covers how the block is built,
pipelined, clocked, reset, scanned and laid out.

The statement of work estimates 24,000 cells in each slice and 16,000 in the top, about 112,000 placed cells in all.
Synthesis gave 19,243 to 20,463 cells in each slice as its RTL settled, about 4,400 of them flops, and gives 26,868
in the top, 11,913 of them flops, about 104,000 to 109,000 in all. About 5,500 of the top's cells are inverters on
flops that have only an inverted output. The floorplan figures below are those of the layout as built.


Top level
=========

The top contains these units, listed in the order of their pins on the north edge:

- **Request input** (``ha_request_input``). The slice number is folded from ``req_addr`` ahead of the input
  register and registered with the request. A two-entry skid buffer follows. Reads and writebacks go to their slice
  against the top's request credits, and configuration requests and reserved opcodes go to the configuration unit
  against four credits of its own. Requests leave the skid buffer in order, and ``req_ready`` is a flop that falls
  only when the skid buffer fills.
- **Configuration unit** (``ha_config``). The registers of Eider-HA interface, section Configuration, and a
  four-entry response queue.
- **Snoop merge** (``ha_snoop_merge``). One snoop queue per slice, filled under the slice's snoop credits, and a
  round-robin arbiter in front of the ``snp_req_`` flops. The slice number is prepended to the tracker index to
  form the HTID.
- **Snoop response steering** (``ha_snoop_response_steer``). The registered ``snp_rsp_`` message goes to the slice
  named by bits 7 and 6 of its HTID. The channel has no ready and a slice takes one message a cycle, so it needs no
  credit.
- **Writeback data steering** (``ha_writeback_steer``). An input register and a two-entry skid buffer, like the
  request input, send each beat to the slice named by its HTID against the top's writeback-beat credits.
  ``wb_ready`` is a flop.
- **Response mux** (``ha_response_mux``). One response queue per slice, filled under the slice's response credits,
  and the configuration unit's queue. A round-robin arbiter over the five sources keeps a source until its last
  transfer, so the two beats of a data response leave back to back. A slot transfer makes the mux read words
  {tag, 0} and {tag, 1} of the read-data buffer in consecutive cycles. The line beats of slices 2 and 3 are
  selected into an east line register beside the read-data buffer, and a flop of its own selects between that
  register and the buffer's read port. One 256-bit bus thus carries the data of slices 2 and 3 and of the buffer
  west to the ``rsp_`` flops, where it meets the line beats of slices 0 and 1. The merge serves the floorplan (see
  `Strip height`_) and adds no cycle to a response.
- **Memory-controller request path** (``ha_mc_request_arbiter``, ``ha_mc_request_sender``). One request queue per
  slice, an arbiter that merges them, and the request crossing, an asynchronous FIFO in flops with Gray-coded
  pointers. A ``WRITE`` leaves its queue only once its whole line is in the write-data buffer. The
  memory-controller side drives ``mcreq_`` and, for a ``WRITE``, starts its line on ``mcwd_`` in a later cycle.
- **Read-data buffer** (``ha_read_data_receiver``, ``ha_read_data_buffer``, ``ha_answer_steer``). 64 lines,
  written from ``mcrd_`` on ``mc_clk`` at word {tag, beat} and read on ``core_clk``. ``ERROR`` and ``CANCELLED``
  beats are not written. When an answer is complete, a record of tag and status crosses to the core side through a
  small Gray-pointer FIFO and goes to the slice that owns the tag.
- **Write-data buffer** (``ha_write_data_intake``, ``ha_write_data_buffer``, ``ha_write_data_sender``). 32 lines,
  eight per slice, written on ``core_clk`` and read on ``mc_clk`` towards ``mcwd_``. The intake serves each slice
  in a fixed turn every fourth cycle from a two-beat queue per slice. The beats of slices 0 and 1 wait one cycle in
  a bus register half way, because those slices are far from the buffer. A line credit returns to its slice when
  the line has left on ``mcwd_``.
- **Reset link** (``ha_core_link``, ``ha_mc_link``). One reset synchronizer per domain and the handshake that
  realigns the crossings after a reset (see `Resets`_).

The top never allocates tags or lines. Each slice owns 16 tags of the read-data buffer and eight lines of the
write-data buffer, and keeps their free lists itself. The top pairs the n-th ``WRITE`` of a slice with the n-th line
of that slice.


Slice
=====

A slice tracks up to 64 transactions, one per tracker entry. It contains these units:

- **Ingress** (``ha_slice_ingress``). A 5-entry FIFO whose head sits in a register of its own. The bucket hash is
  taken on the way in, so the bucket pipeline starts from a register. A credit returns to the top each time the head
  leaves.
- **Entries** (``ha_slice_entries``). The free list, the per-entry state flops (ready to issue, snoop result, beats
  received, answer arrived, response sent, ``COMP_ACK`` seen, write launched, forwarding) and the completion flags.
- **Tracker table.** One ``fakeregfile_64x64`` indexed by tracker entry. Each word holds the line address (34 bits),
  requester (6), transaction (8) and opcode (2), 50 of its 64 bits. It is written when a request is allocated and
  read when a waiting entry issues.
- **Bucket pipeline** (``ha_slice_bucket``). Two stages, S0 and S1, one operation a cycle, shared by new requests
  and completions (see `Bucket pipeline`_). It holds the bucket table, one ``fakeregfile_128x64`` with four 16-bit
  buckets a word, the 512 bucket valid flops and the 64 six-bit next pointers in flops.
- **Issue** (``ha_slice_issue``). A round-robin picker over the entries that are ready to issue, in which the entry
  after the last one picked goes first, and the snoop and memory-controller request egress.
- **Slots** (``ha_slice_slots``). The free list of the slice's 16 tags and, for each, the entry that owns it. From
  B0 on it also holds a cancel flag per tag (see `Revision B0`_).
- **Data** (``ha_slice_data``). The line buffer, two ``fakeram7_64x256`` with beat 0 in one and beat 1 in the
  other, one line per tracker entry. It also holds the writeback intake and the response and write-data egress.

Every read sends its snoop and, unless it is forwarded, its ``READ`` in the same issue. The entry waits for the
snoop result and for whichever of the ``wb_`` line and the memory-controller answer it needs. It then sends its
response to the top as a slot transfer (DRAM data, which never enters the slice), two line transfers (line buffer
data) or a header transfer (``ERROR`` or ``WB_GRANT``). A dirty line is written into the slice's part of the
write-data buffer first, and its ``WRITE`` follows one cycle after the second beat. The entry asks for its
completion operation when its part is done, as Eider-HA interface, section Same line and same bucket, defines it, and
returns to the free list once its completion has passed the bucket pipeline, its answer has arrived and its line is
no longer held for a successor.

The slice frees a tag when its answer is dropped, at an ``ERROR`` answer, or at the ``COMP_ACK`` of the read that
used its data, by which time the top has sent both beats. While the memory-controller side is down it also frees
every tag whose answer has not arrived, because the memory controller has forgotten that ``READ``. A tag whose
answer has arrived is held through the reset until its owner's ``COMP_ACK`` or ``DIRTY``, as at other times, because
a slot transfer in the top's response queue may still have to read the tag's words of the read-data buffer.

Tracker size
------------

A slice keeps 64 tracker entries (``TRACKER_ENTRIES``), the number that moves its size most. We synthesized the slice
at the slow corner with 48 and with 64 entries, the package constant being the only change.

.. list-table:: Slice cells by tracker size (macros and clock gates included)
   :header-rows: 1

   * - Entries
     - Cells
   * - 48
     - 16,336
   * - 64
     - 19,243

The slice grows by about 180 cells an entry, so its estimate of 24,000 cells would correspond to about 90 entries.
Each entry owns one line of the line buffer, however, and more than 64 entries would need a third and a fourth
``fakeram7_64x256`` in every slice and a tracker table of 128 words, more macros than the specification's 24. Fewer
entries would take the slice further from its estimate. We keep 64, the largest count that the specified macros
allow. The 48-entry slice was synthesized only.


Pipelines
=========

Bucket pipeline
---------------

**S0 (select).** A completion is taken first. The entries that ask for one are picked round robin, the entry after
the last one picked first, as the line jobs of `Data paths`_ are. Otherwise the ingress head is taken when a free
entry exists. The bucket table is read at word ``bucket[8:2]``. For a request, the request fields are written into
the tracker table at the index from the free list. The bucket of this operation is compared with the bucket of the
operation now in S1, and the result is registered as ``hit``.

**S1 (resolve).** The 16-bit bucket field (head in bits 5 to 0, tail in bits 11 to 6) comes from the macro, or from
the result of the previous operation when ``hit`` is set. The valid bit comes from the flops, bypassed in the same
way.

- A request to an empty bucket sets head and tail to itself and the valid bit, and its entry becomes ready to issue.
- A request to a busy bucket is appended. The tail takes its index, ``next[old tail]`` takes its index, and it waits.
- A completion of entry E whose bucket tail is E clears the valid bit, because the chain is empty.
- A completion of entry E with a successor sets the head to ``next[E]``, and that entry becomes ready to issue.

The one changed field is written back at the end of S1 by a masked write. The bucket update of operation N and the
lookup of operation N+1 meet in the next cycle whatever kind each is. Because ``hit`` is registered a stage early,
the path in S1 holds only the bypass mux, the head or tail select and the write-mask decode. A ``next[]`` written by
an append is seen by a completion of the old tail in the next cycle through a bypass.

S0 waits one cycle when its bucket is another bucket of the same macro word as the operation in S1, because its read
would meet S1's masked write to that word. The macros' result for a read and a write of one word in one edge is
therefore never used. For random buckets the bubble costs fewer than one cycle in 128. Only one completion of a chain can
be pending at a time, so the order of the completion pick cannot change the order within a chain.

A completion reads its entry's address from the tracker table before it enters S0, so completions enter at most one
in three cycles. The tracker table's read port is shared with waiting heads and with the response and write jobs of
`Data paths`_, which hold it while they run. During a long unbroken ``wb_`` stream, completions and waiting heads
therefore get the port only between jobs.

Issue
-----

Heads never wait in the bucket pipeline. A head that cannot issue sets its ready-to-issue flop and waits in the
tracker, so ingress goes on at one request a cycle. The picker sends one entry a cycle, round robin, when the slice
holds what the entry needs: a snoop credit and a memory-controller request credit for a read, a free tag unless the
read is forwarded, and a response credit for a writeback. A waiting entry's fields are read from the tracker table.

A successor whose predecessor holds a line reads the predecessor's address from the tracker table before it issues,
and takes the line only if the addresses are equal. Otherwise it sends its own ``READ`` and the line is released at
once. A forwarded read therefore issues a few cycles later than one that is not forwarded. A writeback that follows
an entry holding a line releases that line when its ``WB_GRANT`` is sent.

Writes go ahead of speculative reads on the memory-controller request channel. While a complete line waits for its
``WRITE``, a write-data credit is free and the slice's write pace allows a launch, no ``READ`` is issued, although
the snoops of forwarded reads still go. While the pace holds writes back, reads may issue.
A write launch reserves one request credit and needs two free, so a ``READ`` issued in the same cycle always has
its credit.

While ``in_mc_down`` is 1, a read issues its snoop but no ``READ`` and takes no tag, and it counts as answered
``ERROR``.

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
     - Slice ingress head
     - Wire from the top, bucket hash
   * - 3
     - Bucket table and tracker table
     - Free index, macro addresses (S0)
   * - 4
     - Bucket state, ready to issue
     - Bypass, head or tail select (S1)
   * - 5
     - Slice egress flops
     - The new head's fields, carried through S0 and S1, go straight to the snoop and request flops
   * - 6
     - Top request queue of the slice
     - Wire to the top
   * - 7
     - Request crossing
     - Arbiter of the four slices, crossing write

Reading the fields from the tracker table at issue would add an edge, for 8 in all. The fields are therefore
carried through the pipeline for the uncontended case, and only heads that had to wait are read from the macro. The
queues and FIFOs on this path are flow-through when empty.

Data paths
----------

A ``wb_`` beat is written into the line buffer in the cycle after it arrives, ahead of any line read, so the slice
holds at most one beat and returns each credit a cycle later. The beat number comes from the entry's own count. A
long unbroken ``wb_`` stream therefore delays line reads until it pauses.

One read of a line feeds the response staging, the write-data staging or both, so a dirty line costs one read per
beat and needs two response credits, one line credit and two request credits at once. The high half of the line is
held in a staging register shared by both, because a write to the high RAM changes its read data before the second
beat leaves. Line jobs are picked round robin over the entries. The two beats of a job leave on consecutive cycles,
and a ``WRITE`` follows one cycle after its second write-data beat.

A slice launches a line write at most once in 8 core cycles (``WD_WINDOW``), so it sends at most two write-data
beats in any 8 consecutive cycles. The four macros of the write-data buffer take one 256-bit write a cycle in all,
the intake gives each slice one turn in four, and the slice-to-top channel has no per-beat flow control, so the pace
keeps the two-beat queues from overflowing. A slice therefore writes at most one line per 8 core cycles. With
back-to-back writebacks into one slice it wrote about one line per 10, because the ``wb_`` intake shares the line
buffer's port.

DRAM data stays in the top. When a clean read's answer has arrived, the slice sends a slot transfer and the response
mux reads the two beats from the read-data buffer at one beat a core cycle. The response channel thus moves 1.125
times the subchannel's line rate.

Entry release
-------------

An entry is free again at most 1,600 core cycles after the last event of its transaction, the bound that Eider-HA
interface, section Tracker entries and slots, gives. A ``COMP_ACK`` sets its entry's flag at the second core edge
after its transfer on ``snp_rsp_`` (the top's steering register, then the slice's input register). A last ``wb_``
beat does the same, a few cycles later when it waits in the top for its slice's credit, and a write launch sets its
flag at once. From the flag an entry alone needs seven edges at most: the completion pick, the tracker read, the
completion register, S0 (one more edge when it waits for a neighbouring bucket), S1, which sets ``comp_done``, and
the clearing of ``busy``. The completion pick is round robin, so at most the 63 other entries of the slice complete
first, and each holds the completion path for three cycles, or four with the wait in S0. That makes
2 + 7 + 63 x 4 = 261 cycles.

Completions also wait for the tracker table's port while the data engine holds a job. A launch holds the port for
its own cycle, a line read for the cycle after it, and a job picked on credits that the launch has just spent for one
more. A ``wb_`` beat, a ``READ`` or a ``CANCEL`` can each stop one picked job, which costs a cycle. One transaction
thus holds the port for at most seven cycles, a writeback with its grant, its line write and two beats, or a dirty
read with its ``READ``, its ``CANCEL``, its line job and two beats. During the wait each other index carries at most
three transactions in turn, because the round robin completes it once at most and only a transaction that completed
before the wait frees without it. The 189 transactions hold the port for at most 1,323 cycles, 1,584 cycles in all,
and the interface's 1,600 leaves room for a last ``wb_`` beat's wait for its credit.
The channels' readies cannot lengthen the wait, because a job whose credits are missing is not picked and so leaves
the port free. An entry that has completed and waits only for its answer, or for its successor to take or drop its
line, is free at the edge after that event reaches it, within 16 cycles of an answer's last beat on ``mcrd_``.


Protocol models
===============

The protocol was model-checked before its RTL was written, with two small Murphi models run by ``make model``
outside CI. Each run is held to five minutes. Each fix that the models check is a switch, and a run with the fix
switched off must give its counterexample.

Message model
-------------

The message model has two caches (MSI, each with a one-line writeback buffer and one outstanding request), one line,
two tracker entries, two read-data slots, two write-data lines, and a request crossing and memory-controller queue four
deep. Data is a freshness bit on every copy. It carries every message of Eider-HA interface, with every core-side
channel unordered against every other, memory-controller answers in any order, and any number of core-domain and
memory-controller resets up to a point after which none happens.

It checks that at most one writable copy exists, that no read returns an old value and cached copies hold the latest
value, that same-line responses keep their arrival order, and that no state is a dead end. A message that a state does
not expect is an error. With B0's cancel it also checks that a read is answered ``ERROR`` only when its ``READ`` was
lost to a memory-controller reset or never sent because of one, and that the slice never sends a ``CANCEL`` for a
busy tag whose answer it has taken.

The cancel flag lives in the model's slot, as in the slots unit. It is set by ``DIRTY`` before the answer, cleared
where the slice hands the ``CANCEL`` to the request crossing, cleared by the answer, which then frees the tag, and
cleared by a memory-controller reset and by allocation. The memory controller drops a queued ``READ`` named by an
accepted ``CANCEL`` and answers ``CANCELLED``, and ignores every other ``CANCEL``. Its acceptance changes nothing in
the slice. A ``DIRTY`` and an answer in one cycle are the two orders of the interleaving, and the order with the
answer first is the outcome that the slots unit gives them. The model leaves out:

- more than one line, so same-bucket collisions of different lines, reordering across lines at the memory controller
  and the slice steering;
- the bucket pipeline, whose chain is an ideal FIFO here;
- beats, since a line moves as one message, and the top-slice credits, which are one-place channels;
- non-caching requesters, E and O states, and a cache with a read and a writeback outstanding at once;
- spontaneous ``ERROR`` answers, which arise here only from a memory-controller reset, and configuration traffic;
- livelock, since only dead ends are found;
- data checks after a memory-controller reset has lost the latest line, until the next core-domain reset, because
  the specification accepts that loss;
- for B0, the wait of a ``CANCEL`` for a credit, which is any delay before the slice hands it over, the priority of
  the issue arbitration, the 16-cycle rule of the interface, and other slices' requests between a ``CANCEL`` and the
  ``READ`` that follows it.

Fields that no later step reads (the DRAM line of a dirty read, a freed slot's number in its entry) are undefined.
With both resets, B0 took 22,348,593 states in 252 s on four threads with the model of commit d1099c2, close to the
limit, and takes 15,362,780 states in 177 s now, so it runs at the model's full size.

Pipeline model
--------------

The pipeline model runs one cycle per rule with three entries, two buckets in one word of the bucket table, a
two-deep ingress FIFO and a three-deep completion queue. It has S0 and S1 as `Bucket pipeline`_ describes them,
with a read of a word in the edge of its write returning any value, and an abstract issue that lets a ready entry
finish in any later cycle. It checks that no request overtakes an older one of its bucket, that every chain walks
exactly the live entries of its bucket with only the head ready, that the free list matches the live entries, and
that every request completes. It leaves out the tracker table, the issue picker, slots and credits, every stall but
the wait for a free entry, and more than one word of the bucket table.

The pipeline model and the RTL solve the word hazard of counterexample 7 in different ways. The model compares whole
words in ``hit`` and bypasses the merged word, while the RTL compares buckets and stalls S0 on another bucket of the
same word. The model also reads ``next[]`` in S1 from the flops, while the RTL reads it in S0 with a bypass of the
append in S1. The RTL's stall and its ``next[]`` bypass are therefore left to the testbench. The ``out_of_order``,
``config``, ``mc_reset`` and ``random`` runs fail when the bypass is removed. The stall's case file reaches its
timing, but no run fails without the stall (Eider-HA design review, M2).

Runs
----

.. list-table:: Model runs of ``make model`` at commit 6b71154 (four threads, one for a counterexample)
   :header-rows: 1

   * - Run
     - Outcome
     - States
     - Time (s)
   * - Messages, A0, both resets
     - pass
     - 3,126,988
     - 33
   * - Messages, B0, both resets
     - pass
     - 15,362,780
     - 177
   * - Pipeline
     - pass, with liveness
     - 43,533
     - 8
   * - Messages without ``STALE``
     - a read returned an old value
     - 317,974
     - 9
   * - Messages without ``COMP_ACK``
     - two writable copies
     - 5,790
     - 0
   * - Messages without same-line order at the memory controller
     - a read returned an old value
     - 56,081
     - 1
   * - Messages with a ``WRITE`` sent before its line
     - deadlock
     - 9,674
     - 0
   * - Messages with a dirty read leaving its chain early
     - a read returned an old value
     - 136,766
     - 3
   * - Messages, B0, a ``CANCEL`` kept through a memory-controller reset and an allocation (no core-domain reset)
     - a read answered ``ERROR`` without a memory-controller reset
     - 3,575,272
     - 109
   * - Messages, B0, the answer frees the tag and keeps the ``CANCEL`` owed (no resets)
     - a ``CANCEL`` sent after its answer was taken
     - 4,067
     - 0
   * - Pipeline without the bypass
     - a request overtook an older one of its bucket
     - 27
     - 0
   * - Pipeline with a bucket compare
     - chains do not match the live entries
     - 701
     - 0

The whole ``make model`` took 7 minutes 26 seconds. A livelock proof of the message model and a model of more than
one line were not run.

Decisions
---------

The models found two faults in the plan:

- A read whose snoop returned ``DIRTY`` leaves its chain only after its ``WRITE`` and line have been passed on, as a
  writeback does (counterexample 5).
- An operation must never use the result of a read of the bucket table in the edge of a write to the same word,
  even for a neighbouring bucket (counterexample 7).

Writing the models settled these points, all of which Eider-HA interface states:

- how a cache answers a snoop while its line sits in its writeback buffer or while its own read is outstanding;
- that ``COMP_ACK`` follows ``DATA_*`` and ``ERROR`` but never ``WB_GRANT``;
- that forwarding serves only a read already waiting in the chain when its predecessor leaves it;
- when a tag is freed;
- that one slice's requests reach ``mcreq_`` in the slice's order and the memory controller performs same-line
  accesses in acceptance order;
- what a core-domain reset keeps and drops at the memory-controller side, and the value of a line afterwards;
- which reads answer ``ERROR`` at a memory-controller reset;
- that an entry freed at the end of a completion's S1 can be allocated in the next cycle's S0, and that completions go
  first in S0.

The B0 run found no fault in the rules of `Revision B0`_. Writing it settled these points:

- that the slice clears a tag's cancel flag where it hands the ``CANCEL`` over and not when the memory controller
  accepts it, which the slice cannot see;
- that the answer drops a ``CANCEL`` still owed and frees the tag (counterexample 9 keeps it owed);
- that a memory-controller reset and the allocation of a tag clear its flag (counterexample 8 keeps it);
- that a ``DIRTY`` after the answer, or with it, sets no flag;
- that ``CANCELLED`` can only follow ``DIRTY``, so a read with a ``CLEAN`` snoop never sees it.

Counterexamples
---------------

.. list-table:: Counterexamples and the runs that target them
   :header-rows: 1

   * - No.
     - Fix switched off
     - Failure
     - Run
   * - 1
     - ``STALE`` on ``wb_``
     - A writeback overtaken by a snoop writes its old line over the newer one, and a later read returns it.
     - ``snoop_orders``
   * - 2
     - ``COMP_ACK``
     - The next read's invalidating snoop reaches a requester before its shared data, and two writable copies result.
     - ``chains``
   * - 3
     - Same-line order at the memory controller
     - A ``READ`` accepted after a ``WRITE`` of its line is performed first and returns the old line.
     - ``forward``
   * - 4
     - ``WRITE`` only with its line
     - A core-domain reset separates an accepted ``WRITE`` from its line, and ``req_ready`` stays at 0 for ever.
     - ``core_reset``
   * - 5
     - Dirty read leaves its chain after its ``WRITE``
     - With the write-data credits used up, a later read of the line becomes head and reads DRAM before the dirty
       line is written.
     - ``forward`` with ``dirty_write_before_read.hex``
   * - 6
     - Bypass in S1
     - Two requests to one bucket in consecutive cycles both become head.
     - ``chains``
   * - 7
     - No use of a read during a write of the word
     - A request in the cycle after an operation on the neighbouring bucket of its word takes the undefined word,
       links itself behind an entry of the other bucket and is stranded.
     - ``chains`` with ``word_neighbour_completion.hex``, which reaches the timing once, but the macro model returns
       the old word there, so a missing stall does not show (Eider-HA design review, M2)
   * - 8
     - Memory-controller reset and allocation clear the cancel flag (B0)
     - A ``CANCEL`` owed at a memory-controller reset survives it. A read with a ``CLEAN`` snoop takes the tag after
       the realignment, the ``CANCEL`` follows its ``READ`` and removes it, and the read gets ``ERROR``.
     - ``cancel_held_at_mc_reset.hex``, for B0's testbench
   * - 9
     - The answer drops a ``CANCEL`` still owed (B0)
     - The answer frees the tag while the ``CANCEL`` waits, and the ``CANCEL`` leaves after it. Had a new ``READ``
       taken the tag first, the ``CANCEL`` would have removed it.
     - ``cancel_held_at_answer.hex``, for B0's testbench

Counterexamples 8 and 9 are written as case files for B0's testbench, which does not exist yet, and no run has
played them. Both hold ``mcreq_ready`` low with 15 more reads in the slice, so that the slice has no request credit
while the ``CANCEL`` is owed, and then let a read with a ``CLEAN`` snoop take the tag, which is the lowest free one as
in A0. That read's ``READ`` must be answered with data and no ``CANCEL`` may name it. Case 9 releases the answer from
8 cycles before to 4 cycles after the ``DIRTY``, around the cycle in which both reach the slots unit together, and
visits each slice in turn. Case 8 uses a step that B0's testbench adds to the case format, action ``C`` (bits 31 to
28), which holds ``mc_rst_n`` low alone for the ``mc_clk`` cycles in bits 7 to 0 and goes on in the first core cycle
after the release. A0's testbench does not play either file.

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
take 3,627 um2 in each slice and 2,060 um2 in the top. The kit's abstracts have every signal pin on M4 along one long
edge and block M1 to M4 over the whole macro.

The kit provides only a typical timing view of these macros, so every figure that depends on their timing is an
estimate, and their arcs carry a 10% derate.


Slice boundary
==============

Every port of the slice is driven by a flop and registered again on the receiving side. A ready would therefore
arrive two cycles late, and every channel that can back up is credit based. The sender holds a counter set at reset
to the receiver's queue depth, spends one credit per transfer and gets one back per one-cycle pulse on the credit
port. A slice returns no credit before it is out of reset.

A credit is back at its sender five cycles after it was spent: the sender's output flop, the receiving register or
queue, the credit flop, the sender's credit register and its count. Five credits therefore keep one transfer a cycle
going on the request, writeback-beat, snoop and memory-controller request channels. A response credit takes six
cycles, because a launch reaches the slice's egress flop two cycles after it is decided. The response channel keeps
four credits. They still keep ``rsp_`` full with two-beat slot transfers, but one slice alone sends its one-beat
responses and line beats at four in six cycles. Six credits would add six-place queues of 286-bit transfers to the
top, about 2,300 flops that its scan chains have no room for.

.. list-table:: Credits of the top-slice channels
   :header-rows: 1

   * - Channel
     - Holder
     - Credits
     - Receiving queue
   * - Request
     - top
     - 5
     - slice ingress FIFO
   * - Writeback beats
     - top
     - 5
     - slice writeback intake, which writes each beat to the line buffer in the next cycle
   * - Snoop request
     - slice
     - 5
     - top snoop queue of the slice
   * - Memory-controller request
     - slice
     - 5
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
cycle. Write-data beats are paced as `Data paths`_ describes.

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
     - A beat left the writeback intake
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
     - ``OK`` (both beats are in the read-data buffer), ``ERROR`` or ``CANCELLED``. The slice takes ``CANCELLED``
       like ``ERROR`` in both revisions: the answer is dropped, and a read whose snoop returned ``CLEAN`` gets
       ``ERROR``. From B0 on the top leaves ``CANCELLED`` out of ``MC_ERRORS``
   * - ``in_mc_down``
     - in
     - 1
     - Level, the crossings are not in use (memory-controller side in reset or not yet realigned)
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
     - 0 for ``CANCEL``
   * - ``out_mcreq_slot``
     - out
     - 4
     - Tag within the slice for ``READ`` and ``CANCEL``, 0 for ``WRITE``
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
     - Tag within the slice for a slot transfer, 0 otherwise
   * - ``out_rsp_last``
     - out
     - 1
     - Last transfer of the response (header, second line beat, slot)
   * - ``out_rsp_data``
     - out
     - 256
     - Line beat, not defined for other kinds (the top drives 0 at the pins)
   * - ``out_rsp_credit``
     - in
     - 1
     -

While ``in_mc_down`` is 1, the slice ignores answer records and launches no slot transfer. A ``READ`` or slot
transfer launched just before ``in_mc_down`` rose can still reach the top up to three cycles later. The top counts
such a ``READ`` as lost and still sends the beats of such a slot transfer, whose data was in the buffer when its
record arrived. ``WRITE`` requests and their lines keep flowing while ``in_mc_down`` is 1, and the top counts them as
lost.


Clocks and crossings
====================

``core_clk`` clocks the slices and most of the top. ``mc_clk`` clocks the memory-controller side of the top, from
the request crossing's read side to the ``mcreq_``, ``mcrd_`` and ``mcwd_`` flops. The two are asynchronous, and no
clock is divided or generated in the block. The slices get ``core_clk`` at their own pin.

Three structures cross between the domains:

- the request crossing, a FIFO in flops written on ``core_clk`` and read on ``mc_clk``;
- the read-data buffer with its answer-record FIFO, written on ``mc_clk`` and read on ``core_clk``;
- the write-data buffer, written on ``core_clk`` and read on ``mc_clk``, whose freed lines return to the core side
  as Gray-coded counts.

The two FIFOs hold 8 words each. The answer-record FIFO has no ready to push back with, because ``mcrd_`` has none.
An ``ERROR`` or ``CANCELLED`` answer is one beat, so the memory controller can complete an answer in every ``mc_clk``
cycle, and the core side takes one record a ``core_clk`` cycle. The FIFO is therefore sure not to fill only while
``core_clk`` is no slower than ``mc_clk``, which Eider-HA interface, section Ports, requires (1,111 ps against
1,250 ps). With two-beat answers alone the bound would be twice the ``mc_clk`` period. At a 2.5 ns ``core_clk``
against a 0.7 ns ``mc_clk``, six of 32 seeds of the ``out_of_order`` run overflowed the FIFO and lost records.

The memory controller ends at most one answer in an ``mc_clk`` cycle, so the record FIFO's write pointer moves at
most one place in a core cycle, and the core side reads a record in the cycle in which its pointer shows. Records
therefore do not queue there while the core side is in RUN. An ``ERROR`` answer reaches ``MC_ERRORS`` at the third
core edge after the first one that samples its record's pointer: the synchronizer's second stage, the answer
steering register, then the counter. From its beat on ``mcrd_`` that takes one ``mc_clk`` period for the input
register and the record write, the crossing's wire (at most 1,000 ps, 900 ps in the grade) and a core period to the
first sample, and three core periods. That is 6.0 core cycles at 1,111 ps and 6.2 at 1,000 ps, and the interface
gives 8.

Pointers and the levels of the reset link cross in Gray code or as single bits through ``ha_sync``, two flops
without reset. Data in flops or macros is read only after the pointer that covers it has crossed, so no data bit is
sampled while it changes. Paths between the domains end only at synchronizers or at data qualified this way, and
each has a maximum delay that ignores clock latency:

- 1,000 ps into the first stage of a synchronizer, one core period less the skew that the bound ignores, so that the
  bits of a Gray pointer arrive within one cycle of each other;
- one period of the reading clock on the words of the two crossing FIFOs, 1,250 ps for the request crossing and
  1,111 ps for the record crossing.

Hold is not checked between the two clocks, because they are asynchronous. No setup path between them is declared
false.

The reset pins keep their domain's budget. A maximum delay of one period from the pin, without hold, stands in for
the recovery and removal checks, because the pins reach only the asynchronous clear of ``ha_reset_sync``.

Clock gates (``ha_clock_gate``, an integrated clock gate with its test enable on ``scan_en``) gate the 256-bit
staging registers, the queue storage and the groups of per-entry state. The gated registers hold data only. Their
enables are forced on while their domain is in reset, so that no gated flop keeps a stale value through a reset.


Resets
======

Each domain's reset is asserted asynchronously and released through ``ha_reset_sync``, whose flops clear
asynchronously and are not on a scan chain. Every control flop takes its domain's synchronized reset synchronously,
because ASAP7 has no scan flop with an asynchronous reset. Flops that hold only data (queue storage, staging
registers, next pointers, slot owners) take no reset, because a reset valid flag guards every read of them. The
slices take the top's synchronized core reset.

Reset link
----------

The two sides of the crossings are joined by a handshake whose state each side reads from the other through
synchronizers. The memory-controller side's state is its own two-bit code {ack, ready}: RESET (00) after its reset,
IDLE (01), RUN (11) and DRAIN (10) after the core side went down. The core side moves through IDLE, REQUEST, RUN and
FLUSH. Because the two bits can cross a cycle apart, the core side takes the idle code only after three equal samples
in a row. The writers' pointers take no reset. They are cleared by the handshake after the reader has stopped, so a
reader never sees its pointer jump. ``in_mc_down`` is 1 whenever the core side is not in RUN, from a core reset until
the first realignment included.

Core-domain reset alone
-----------------------

The whole core domain clears, slices included, and every transaction is forgotten. The memory-controller side sees
the reset through a synchronizer and drains:

- it keeps a request already offered on ``mcreq_`` until it is accepted, including one it read from the crossing
  before it saw the reset, and drops the rest of the crossing;
- it sends the line of every ``WRITE`` accepted on ``mcreq_``;
- it counts the ``READ`` requests accepted and not yet answered, in a counter that only ``mc_rst_n`` clears, and
  discards their answers as they arrive.

The memory-controller side goes IDLE only when its ``mcreq_`` output register is empty, the count is zero and no
line is owed (``drained`` in ``eider_ha``). A request offered at the reset is therefore taken first, and a ``READ``
taken then is counted and its answer awaited like the others. ``req_ready`` and ``wb_ready`` stay at 0 until the
core side has reached RUN for the first time since its reset, so a read accepted after the release never takes the
tag of a ``READ`` that is still offered.

The core side lowers its request at the first core edge after ``core_rst_n`` falls. The memory-controller side reads
the crossing only while its synchronizer still shows the request, so the last request that it reads is loaded into
the ``mcreq_`` flops at the second ``mc_clk`` edge that samples the request low. Because a core period is shorter
than an ``mc_clk`` period, that is the third ``mc_clk`` edge after the assertion in the RTL. The interface gives the
fourth, which leaves an edge for the synchronizer's first sample and for the wires from the pin and across the
crossing.

Memory-controller reset alone
-----------------------------

The memory-controller side resets. The core side sees it go down, leaves RUN, raises ``in_mc_down`` to the slices and
flushes its side of the crossings. Every entry of the top's request queues present while the core side is not in RUN
is dropped, ``READ`` or ``WRITE``. A dropped ``WRITE`` counts in ``LOST_WRITES`` and frees its line at once. On
leaving FLUSH, every line handed to the crossing and not reported sent on ``mcwd_`` counts in ``LOST_WRITES`` and is
freed. FLUSH first waits until the freed-line counts, which the memory-controller reset does not clear, have been
read, so that a line that left ``mcwd_`` before the reset is not counted. The outcome at the ports is given in
Eider-HA interface, section Memory-controller reset alone.

The crossings are realigned, and ``in_mc_down`` falls, at most six ``mc_clk`` periods and twelve core periods after
``mc_rst_n`` is released, which is under 20 core cycles at 1,111 ps and at 1,000 ps. The core side is in IDLE with
its request low by the release, because it leaves FLUSH within eight core cycles of seeing the memory-controller state
fall, and the reset lasts at least 8 ``mc_clk`` edges. The handshake then takes these steps:

#. The memory-controller side leaves RESET for IDLE at the third ``mc_clk`` edge after the release, two edges for
   its reset synchronizer and one for the state.
#. The core side sees the idle code at the second core edge after that and enters REQUEST at the fifth, after three
   equal samples.
#. The memory-controller side sees the request and enters RUN at the third ``mc_clk`` edge after it rises.
#. The core side sees the ack and enters RUN at the third core edge after that.

That is six ``mc_clk`` periods and eight core periods, each first sample counted a whole period after the change it
takes. The wire from the pin and those of the three crossings of the link each add less than a core period under the
constraints, four core periods in all. The sum is 20.8 ns, or 18.8 cycles, at a 1,111 ps ``core_clk`` and 19.5 ns, or
19.5 cycles, at the grade's 1,000 ps.

Integration
-----------

The stop must be reset with ``core_rst_n`` and the memory controller with ``mc_rst_n``, so that no message from
before a reset reaches the block afterwards. Eider-HA integration notes give these rules for the neighbours.


Scan
====

Every flop except the reset synchronizers is a scan flop. In shift mode both clocks run at the shift period of
`Timing budgets`_ from their own pins, with ``scan_en`` at 1. Chains do not mix clock domains, do not end on the
first stage of a synchronizer, and hold at most 1,000 flops.

.. list-table:: Scan chains
   :header-rows: 1

   * - Domain
     - Chains
     - ``scan_in`` and ``scan_out`` bits
   * - Slice s
     - 5
     - 5s to 5s+4
   * - Top, ``core_clk``
     - 13
     - 20 to 32
   * - Top, ``mc_clk``
     - 1
     - 33

A domain needs at least ``ceil(1.08 * F / 1000)`` chains, where F is its flop count in A0's netlist and 1.08 leaves
room for B0. At the first synthesis the slice has about 4,400 flops and needs five chains, the top's core domain has
11,017 and needs twelve, and its memory-controller domain has 896 and needs one. The top's core domain is given 13.
Every count stays the same in B0. Chains are stitched by location after a first global placement, and the top's
chains are ordered again by the leaves of the clock tree once it stands, so that most hops have no skew. In the routed
netlists the slice's chains hold 880 or 881 flops, the top's core chains 868 or 869 and its ``mc_clk`` chain 894,
and a synchronizer's first stage is always followed on its chain by its second.


Floorplan
=========

The die is a 2:1 rectangle with its long edge north. Four slices stand in a row along the south edge, and a strip
along the north edge holds the top's logic and its eight macros. The sizes follow from the slice's synthesis and the
strip's cut count by the formulas below. The figures in this section are those of the layout as built, with the
slice's own abstract.

.. list-table:: Floorplan
   :header-rows: 1

   * - Item
     - Size (um)
   * - Die
     - 385.02 x 192.51
   * - Slice outline
     - 90.00 x 109.722
   * - Channels between slices
     - 6.34
   * - South channel under the slices
     - 5.4
   * - Strip, from the slices' north edge to the die's
     - 77.388
   * - West margin, from the die edge to the row of slices
     - 0.864
   * - East margin
     - 5.148

Release 1.0 had a die of 389.88 x 194.94 um and a slice outline of 90.00 x 115.29 um. The section `Slice outline`_
gives the reason for the change.

Slice outline
-------------

Utilization is standard-cell area over core area less macro area, with the standard cells taken at the start of
layout (the synthesized netlist with scan flops). The slice outline is set so that B0 starts at 54%, the figure of
Eider-HA requirements, section Targets. With A_m the macro area and A_B0 the standard-cell area of B0, the slice
needs a core area of::

  A_core = A_m + A_B0 / 0.54

The slice is 90 um wide with a 0.756 um core margin (14 sites) on each side, so its core is 88.488 um (1,638 sites)
wide. Its core height is A_core over that width in whole 0.27 um rows, taking the row count that brings B0 nearest
54% rather than the one rounded up, plus a 2.16 um margin at top and bottom, where rows and M4 tracks meet. Each row
is 23.9 um2 of core, about 0.23 point of B0's utilization.

Release 1.0 sized the outline for B0 as A0's scan netlist plus 8%, the estimate of the architecture, and took
411 rows. B0 as built adds 28.9 um2 to A0's 3,009.1 um2 (0.96%), since its ``CANCEL`` carries the tag alone, and it
started at 49.7% in that outline. A size estimate is corrected rather than padded, so release 1.1 derives the outline
from B0's measured cells, A_B0 = 3,037.9 um2 and A_m = 3,627.2 um2, which give A_core = 9,253 um2. At 390 rows the
core is 9,245.8 um2, B0 starts at 54.07% and A0 at 53.56%; at 391 rows B0 would start at 53.84%. No logic is added.

The mends of the memory-controller reset's tag rule, the round-robin picks and the five-credit loops bring B0 to
A_B0 = 3,075.9 um2, which starts at 54.75% in that core, outside 0.25 point of 54%. The outline cannot grow more than
one row within 9,900 um2 (54.52%), so the side margins shrink from 20 sites to 14 instead. The core is then 88.488 x
105.3 um (9,314.0 um2), B0 starts at 54.09% and A0 at 54.75%.

The architecture places A0 about four points below B0. That figure follows from the 8% estimate: B0 is A0 plus
0.96% in a shared outline, so the two cannot both hold, and we keep B0's 54% and report A0 as measured.

The die height is 390 rows and the two margins, 109.62 um, raised to 109.722 um so that the north edge lies
0.09 um above a multiple of 0.192 um. With the slice at 5.4 um in the top, the edge then lies 0.034 um above an M6
track and 0.006 um above an M4 track of the top, as the 1.0 outline's did. At 109.62 um the edge fell on an M4 track,
the top reached 21 pins of each slice through a via from the one M6 track inside the pin, 0.06 um below the edge,
and the via's enclosure ran 3 nm past the pin into the slice's obstruction (207 violations after detailed
routing). The outline is 9,875 um2, within the specification's 9,900 um2.

We chose the shape at placement and global route (record outline-1). A slice of 90.00 x 109.62 um and one of
89.00 x 110.70 um (394 rows, B0 at 54.15%) both placed and routed clean, with setup +75.9 and +90.6 ps after
placement and +50.1 and +51.8 ps after global routing. The 90 um slice keeps the north pins at the pitch of release
1.0, 2,187 places for 972 pins, and leaves the strip 77.4 um high, where the 89 um slice would give a die of about
380 x 190 um with the strip at its least height of 74.0 um and no margin on the cut count.

The slice's 972 functional pins sit on its north edge on M3 and M5, with eight empty places between groups. At one
pin per two tracks the edge offers 2,187 places, so they use 44% of it.

Die and channels
----------------

The slices stand on a pitch of w + c rounded up to 0.432 um, where the M3 and M5 tracks and the placement sites
meet, so that slice pins land on the top's tracks. The die is then::

  width  = 2 * height
  height = max(s + h_slice + h_strip, (3 * pitch + w + 2 * m) / 2)

with the channel c = 6 um between slices, the south channel s = 5.4 um, the least side margin m = 3 um and h_strip
the least strip height from the cut count below. The height is rounded up to whole rows. The channels stay at
6.34 um. The core is the die less 0.54 um on every side.

With w = 90 um the row of slices sets the die at 385.02 x 192.51 um (74,120 um2), and the strip is 77.388 um, above
its least height of 74.0 um. The row of slices stands at the core's west edge, 0.864 um from the die edge, and the
5.148 um east margin holds rows beside the slices. Centred, the row would have left no row over the slices' height,
and the sign-off's placement check stopped on an index error over the gap in the core's rows. In release 1.0 the
strip set the height, and the wider margins held such rows on both sides.

The channels between slices are plain. They carry the clock, reset and scan wires of the top (about 30) on metal
only, and the top's rows keep 3 um away from the slices on each side. The south channel holds 14 rows for the top's
clock, reset and scan buffers under the slices, with 1 um kept clear of the slices.

Routing over the slices
-----------------------

The slices own M1 to M6, so the top routes over them on M7 only. An obstruction on M1 to M6 covers each slice but
the last 0.3 um at its north and south edges, where its pins are reached from the strip and from the south channel.
Without it, the router used tracks that the slice's abstract shows free inside the slice.

Each slice brings about 970 pins to its north edge, 0.08 um apart under the buses. A band of twelve rows (3.24 um)
without cells runs across the whole core above them, so that their wires spread out before they meet the strip's
rows. The taps that the band covers are removed, and no row outside it loses a tap. V4 is blocked over the pin edge
of every register file, from 0.1 um outside to 0.3 um inside, because a via dropped from M5 onto an M4 pin lands
within spacing of the ends of the macro's supply bars. The slice does the same at its own register files.

These three measures took the top's detailed route from 2,604 violations to 4. The four left sit at one M3 pin of
each slice (``out_wd_data[106]``), where a jog on M5 meets an M5 obstruction that the slice's abstract puts over its
pin row.

Strip height
------------

The top's horizontal wires can run only in the strip, because the slices own M1 to M6 below M7. The strip's height
comes from a cut count. At every north-south cut, the horizontal tracks on M2, M4 and M6 that no macro or supply
strap covers, taken at 60% use, must exceed the signal nets that cross the cut. M2 offers 22.3 tracks per um (six of
the seven tracks of a 0.27 um row, the seventh being the rail), M4 20.8 and M6 14.7 (after the top's M6 straps). A
``fakeregfile_128x64`` stands 33.6 um tall and blocks M1 to M4, so beside it only the rest of the height carries M2
and M4, while M6 passes over it. A strip of height h therefore offers, at a cut through that macro, about::

  T(h) = 0.6 * (43.1 * (h - 33.5) + 14.7 * h)

The worst cut runs through the west macro of the read-data buffer. The table estimates its wires from the RTL's
structure, with each pin group spread over its share of the edge. The line beats of slices 2 and 3 and the
read-data buffer's data cross it as one bus from the east line register of the response mux.

.. list-table:: Wires across the west macro of the read-data buffer (estimate)
   :header-rows: 1

   * - Wires
     - Count
   * - Response bus from the east line register, with the responses' controls
     - 320
   * - Write-data beats of slices 0 and 1 toward the write-data intake
     - 518
   * - ``wb_`` beats to slices 2 and 3, with their controls
     - 264
   * - Memory-controller requests of slices 0 and 1, and ``mcreq_`` back to its pins
     - 128
   * - Snoop requests of slice 3, and snoop responses to slices 2 and 3
     - 59
   * - Requests to slices 2 and 3, with their controls
     - 53
   * - Answer records and ``in_mc_down``
     - 10
   * - Total
     - 1,352

The placed top counts more wires than this estimate, and its count sets the height. It counts each net once where
its pins in the strip span the cut.

.. list-table:: Cut count of the placed top at its worst cut
   :header-rows: 1

   * - Strip (um)
     - Die (um)
     - Placement
     - Worst cut, x (um)
     - Wires on usable tracks
     - Use
   * - 71.82
     - 385.02 x 192.51
     - write-data bus register held
     - 197, channel of slices 1 and 2
     - 2,647 on 2,493
     - 106%
   * - 71.82
     - 385.02 x 192.51
     - staging queues 0 and 1 held with it
     - 237
     - 1,627 on 1,626
     - 100.1%
   * - 71.82
     - 385.02 x 192.51
     - the same, region moved by 5 to 10 um
     - 237 to 239
     - 1,678 to 1,919 on 1,626
     - 103% to 118%
   * - 71.82
     - 385.02 x 192.51
     - east line register held east of the macro
     - 303
     - 2,283 on 1,626
     - 140%
   * - 74.25
     - 389.88 x 194.94
     - write-data bus register held
     - 285
     - 1,682 on 1,711
     - 98%
   * - 74.25
     - 389.88 x 194.94
     - staging queues 0 and 1 held with it (built)
     - 241
     - 1,680 on 1,711
     - 98%
   * - 76.14
     - 393.66 x 196.83
     - write-data bus register held
     - 267
     - 1,717 on 1,771
     - 97%
   * - 80.19
     - 401.76 x 200.88
     - write-data bus register held
     - 271
     - 1,710 on 1,914
     - 89%
   * - 77.39
     - 385.02 x 192.51
     - staging queues 0 and 1 held with it (built, release 1.1)
     - 237
     - 1,716 on 1,815
     - 95%

In releases 1.1 and 1.1.1 the shorter slice leaves a strip of 77.39 um, since the row of slices sets the die. Its
worst cut carries 1,716 wires on 1,815 usable tracks, 95% (record outline-1, on the placed top of that frame). Runs
release-1-1 and release-1-1-1 did not repeat the count. The usable tracks are already the 60% share of the free
tracks that the count allows, so the cut uses about 57% of its free tracks and leaves 5% of the usable ones. The
global route of the placement stage ends with 4 overflowing gcell edges (1 in release 1.0) and the full global route
before detailed routing with none, so the strip holds at its new height (record outline-1).

At 74.25 um, T(h) gives 1,709 usable tracks and the count finds 1,711. At 71.8 um the best placement misses by one
wire, so we set the least strip height to 74.0 um, which rounds to the 74.25 um strip. That is 2.4 um more than the
slices alone would give. Before the merge, three response buses crossed the cut, and the strip needed 82.1 um
(1,824 wires on 1,980 tracks). The global route of the 74.25 um strip has no overflow at placement. The hold repair
on global routes leaves 108 overflowing cells, which the full global route that follows clears. The top's standard cells fill 25.4%
of the core less the slices and register files in the final layout, so the strip's height is set by wires and not
by cells.

The write-data bus register that slices 0 and 1 share is held in a region 40 to 10 um west of the read-data buffer,
together with the two slices' staging queues and the logic that feeds only them. Left out of it, the queues stood
across the channel between slices 1 and 2, and their local nets made that channel the worst cut. The east line
register needs no region, because the placer puts it beside the read-data buffer. Held east of the west buffer
macro together with the queues of slices 2 and 3, it made every cut worse (119% to 137% at 74.25 to 80.19 um),
since the queues' read muxes and the logic between them stayed on both sides of the macro column and slice 2's
response pins lie under that macro.

The margin of 5% is small against what placement alone moves. Shifting the region of the write-data bus register by
5 to 10 um raised the worst cut of the 71.82 um strip from 100.1% to between 103% and 118%.

The 1 GHz grade is laid out in B0's frame, where the strip cannot be made taller, so the remedy for an overflowing
strip in Eider-HA architecture, section Floorplan, is not open to it. The grade keeps B0's placement regions of the
strip (the write-data bus register with the staging queues of slices 0 and 1), runs the cut count after placement
and stops there if the worst cut exceeds 100% of the usable tracks. A remedy must keep the frame, for example by
keeping repair buffers off the busiest cut, moving registers or changing the layers that the buses use.

Placement in the strip
----------------------

Every unit sits under its pins, as listed in `Top level`_. Each pin group takes a share of the north edge in
proportion to its pin count. The read-data buffer stands under the ``mcrd_`` pins and the write-data buffer under
the ``mcwd_`` pins, each macro upright against the north edge of the core, spread evenly over the group's span, with
its pins facing west into a routing channel of about 12 um. Every register file has a 1 um placement keep-out. The
request crossing is placed freely and settles under the ``mcreq_`` pins, just west of the read-data buffer, so its
outputs stay off the buffer's cut. The east line register of the response mux settles beside the read-data buffer.

Pins
----

The north edge carries the eight groups of Eider-HA interface, section Ports, in the stop's order from west to east,
on every second M5 track.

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

The south edge carries ``core_clk``, ``mc_clk``, the two resets, ``scan_en`` and the 68 scan pins. ``core_clk``,
``core_rst_n`` and ``scan_en`` enter under the channel between slices 1 and 2. ``mc_clk``, ``mc_rst_n`` and the
top's ``mc_clk`` chain enter under the channel between slices 2 and 3, next to the memory-controller side. Each
slice's scan pins sit under the slice's own scan pins, and the top's core chains are split between the channels west
and east of slice 1.

Slice layout
------------

In the slice, all functional pins are on the north edge in the same west-to-east order as the top's groups, so no top
wire crosses another group on its way down. The clock, reset and enable pins sit in the middle of the south edge,
and each chain's pins under its own stripe of the slice. The two line-buffer macros stand in the south corners with
their pins facing the datapath between them, so the west one is mirrored. The tracker and bucket tables stand back
to back under the north edge, the tracker facing the ingress to the west and the bucket table facing its pipeline to
the east. Macros sit on rows at multiples of 2.16 um, where rows and M4 tracks meet, so that every macro pin is on a
track, and each has a 2 um keep-out.

Layers and power
----------------

The slice routes on M1 to M6. Its grid has rails on M1 and M2 and straps on M5 and M6 at a 5.4 um pitch, and its M6
straps are its supply pins. The slice keeps its own M6 wires 0.3 um clear of its north and south edges, because the
top lands on the M5 pins there with vias whose M6 pads reach just inside the edge. The top routes signals on M1 to M7. Its grid has rails on M1 and M2 and straps on M5 and M6
at a 10.8 um pitch where it has rows, twice the slice's pitch because the strip's buses need the M6 tracks. No M6 pair
may lie within 1.8 um of the slices' pin strip (the last 0.3 um of each slice) or of the band above it, where the
slices' pin wires spread out. The offset of the M6 straps is derived from the frame: of the offsets that keep clear,
the flow takes the one that brings the last pair nearest 3 um below the core's north edge, so that the port buffers
and clock buffers between the register files are near a strap. In release 1.1 that is an offset of 3.948 um, the
pairs stand 1.81 um clear of the pin edge and the last pair 3.35 um below the core's edge. The fixed offset of
release 1.0 (6.513 um) would put a pair over the pin edge of the new frame, and the top floorplan check fails on it. Straps on M7, M8 and M9 cover the whole die. The M7 straps, 10.8 um apart, join the slices' M6
straps from above. M8 carries no signals, so its straps are 2 um wide (the layer's maximum) at a 7.2 um pitch. The M9
straps, the block's supply pins, are 2 um wide (the widest that the rules allow) in pairs 10.8 um apart. The register files' supply pins are M4
bars across the macro. Each register file has a grid of its own, with M5 straps at 1.08 um joined to the bars and to
the top's M6 straps, and M7 straps at 4.32 um joined to the M6 straps below and the M8 straps above.

In the slice, the 5.4 um grid crosses each register file only once or twice per rail, and the current of each M4
bar runs along the bar to a single via. Each of the slice's register files therefore has M5 straps of its own over
its middle, 1.5 um clear of its pin edge, seven pairs at 0.864 um over the tracker table and five at 1.08 um over the
bucket table, joined to the M4 bars and to the M6 straps. The two tables abut, so neither keeps a halo towards the
other. With these grids the slice's sign-off gives a static drop of 0.38% on VDD and 0.35% on VSS, where the 5.4 um
grid alone gave 1.00% and 0.91% at the tracker table.

The static IR drop allowed per rail is shared out between the levels, because their drops add. The top takes 2.5% and
the slice 0.5%. For the analysis, the macros draw 4 mW per ``fakeram7_64x256``, 2.5 mW per ``fakeregfile_128x64`` and
1.5 mW per ``fakeregfile_64x64``, and the supply enters through points on the top's M9 straps, as Eider-HA integration
notes describe. Note that the sign-off configuration adds these estimates to the power that each macro's Liberty view
gives under the workload (2.6 mW for a ``fakeram7_64x256`` and 4.7 to 5.0 mW for a register file), so the analysis
takes about 6 to 7.5 mW per macro, more than the estimates.

Placed cells
------------

``make report-cells`` sorts the placed cells of each level by what put them there. The figures are A0's in run
release-1-1-1, the same as in run release-1-1. Taps and the slice's decaps are not in the sign-off's cell count.

.. list-table:: Placed cells of A0 by class
   :header-rows: 1

   * - Class
     - Top
     - A slice
   * - Logic from synthesis
     - 27,547
     - 19,015
   * - Taps and end caps
     - 4,890
     - 1,317
   * - Decaps
     - 0
     - 8,738
   * - Tie cells
     - 516
     - 94
   * - Clock tree
     - 1,173
     - 222
   * - Hold cells
     - 2,594
     - 1,877
   * - Port buffers
     - 1,095
     - 967
   * - Repair buffers and rebuilt logic
     - 5,906
     - 1,677
   * - ECO cells
     - 1
     - 0

The top's repair buffers, most of them on the 256-bit buses along the strip, are the largest added class. They were
11,221 in release 1.0. Of the top's 2,594 hold cells, 860 serve port registers, 563 scan hops, 430 register-file pins
and 736 other registers. The slice's hold cells grew from 1,440 when its flow took a hold margin of 10 ps.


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

The port budgets of the top are those of Eider-HA interface, section Ports. The ``req_`` budget leaves 576 ps for the
slice fold between the pins and the input register, after uncertainty.

Slice ports are registered on both sides of the boundary, so each port gives half the core period to each side,
counted from the mean clock arrival at the registers. The half on the outside covers the top's register and wire. The
top times the slice from the slice's own timing views, written without a driving cell on the clock port, one corner
at a time. The top's timing repair keeps 3 ps of hold beyond the constraints, for the difference between the
flow's extraction and the sign-off's (under 1 ps in run clean-3). The slice keeps 6 ps, because hold inside a
hardened block reads up to 6 ps worse in flat timing. Its flow repairs hold to 10 ps, since in the outline of release
1.1 the sign-off read the input ports' hold paths 4 ps worse than the flow, and the slice closed at +5.9 ps with a
6 ps repair margin (record outline-1).

Clock tree
----------

The top's register trees are built by the tree builder with clusters of at most 16 sinks within 30 um and a
30 ps bound on skew, with the register files as sinks. The slices are held off the tree. Each slice's pin is driven
by a BUFx12 under it in the south channel, fed from a trim cell and delay buffers beside the clock pin, and the top
balances each slice's registers (the pin's arrival plus the slice's own insertion at the pin's slew, from the
slice's abstract) against the mean of its own registers at the slow and the fast corner. The slice's tree is mostly
cells and the strip's has long wires, so from slow to fast the slices move about 7 to 11 ps earlier against the
strip. Balanced at the slow corner alone, a slice of B0 came 10.3 ps early at the fast corner (run b0-signoff-1).
The trim cell is therefore sized to the least of the larger offset of the two corners, from RVT and LVT buffers of
size 2 to 12, whose delays interleave. It is sized on the placement, again on global routes, and in two ECO rounds
on extracted wires.

The clock tree is judged on the flat design, with each slice copy's own netlist and parasitics under its instance,
by the timer's arrival at every clock pin with propagated clocks. A pin's arrival is taken midway between its early
and late arrival, as the constraints take the mean that the port budgets count from. The pins fall into areas (the
strip and each slice) and, within an area, into plain registers, registers behind a clock gate, register-file pins
and the slices' RAM pins. An area's registers are its plain and gated registers together. The budgets below hold in
both modes at the slow and fast corners.

- Offset. An offset between the mean arrivals of two groups that exchange data takes that much hold slack from the
  paths in one direction and that much setup slack from those in the other, and neither group's constraints allow
  for it. A slice's ports give each side half the period counted from that side's own mean, so a slice clocked
  apart from the strip shifts every slice port by the offset, which the top must buy back with hold buffers or
  setup slack. We allow 10 ps, the window to which the top's clock script balances the slices and the register
  files. The same bound holds for gated against plain registers of one area, and for register files and RAMs
  against the registers of their area.
- Skew. Before the tree is built, the setup uncertainty is the only allowance for it. The spread of arrivals over an
  area's registers, and over its register-file or RAM pins, is therefore held to that uncertainty. A wider spread
  turns into hold buffers between the earliest and the latest registers, because hold has only its 8 ps uncertainty
  and the repair margin.
- Insertion delay. The port budgets count from the mean arrival at the strip's registers, and the sign-off derates
  each side of a port path by 5%, with no common clock path to give back. At the fast corner a tenth of the
  insertion delay therefore turns into hold pessimism at every input port, which the port registers pay for with
  delay cells. We hold it to 25 ps, about one delay cell, so the mean insertion delay must stay under 250 ps at the
  fast corner. The same tree runs 1.8 times slower at the slow corner, which gives 450 ps there.

.. list-table:: Clock tree budgets (ps)
   :header-rows: 1

   * - Figure
     - ``core_clk``
     - ``mc_clk``
   * - Offset of a slice's registers from the strip's registers (means)
     - 10
     - -
   * - Offset of gated from plain registers, and of register files and RAMs from the registers of their area (means)
     - 10
     - 10
   * - Skew of an area's registers, of its register-file pins and of its RAM pins
     - 35
     - 40
   * - Mean insertion delay of the strip's registers, slow corner
     - 450
     - 450
   * - Mean insertion delay of the strip's registers, fast corner
     - 250
     - 250

The clock tree check of ``make checks`` holds every figure to this table and fails on an empty group or on a clock
pin that no single clock reaches. The top built from 86cd1e8 meets every figure in both modes at both corners: the
strip's core registers spread over 19.3 ps at the slow corner, the slices lie 3.0 ps before to 7.4 ps after them,
the register files 2.1 ps after, and the mean insertion delay is 446.7 ps at the slow corner and 243.2 ps at the
fast (run top-hold-1). The first check of the tree, before these fixes, missed seven figures (run clock-report-1).

In the outline of release 1.1, A0 meets every figure (strip spread 28.9 ps, mean insertion 449.0 ps at the slow
corner, 1 ps inside the budget because the register tree's root waits one delay buffer of 45 ps for the shorter
slice's later insertion), and B0's strip spread 35.3 ps between two gated subtrees (run release-1-1). The tree
builder's bound is given on its estimates and does not hold the extracted tree, so the top's ECO rounds now measure
the spread on the extracted wires and, above 33 ps, try the clock gate of the subtree with the earliest register in
each size and threshold voltage and keep the one that gives the least spread (record outline-1). In release 1.1.1
that kept B0's gate of the write-back skid's entry 1 at its size in RVT in place of LVT, and every figure is met on
both revisions: B0's strip spread 30.3 ps and its mean insertion 444.0 ps at the slow corner, 28.0 ps and 236.8 ps
at the fast (run release-1-1-1).


Verification
============

The top-level testbench drives ``eider_ha`` at its pins only. A reference model on every pin checks each transfer
against Eider-HA interface in every run, and each run ends with a read of the configuration registers once the
block is idle. The testbench has twelve runs, run i with seed i, at the specified clocks. The first eleven also passed at
0.7 ns against 2.5 ns and at 1.111 ns against 3.0 ns (``core_clk`` against ``mc_clk``), which the clock rule of
Eider-HA interface, section Ports, allows.

.. list-table:: Runs of the testbench
   :header-rows: 1

   * - Run
     - Traffic
     - Findings of Eider-HA design review
   * - ``workload``
     - 1,100 reads of distinct lines over all slices at the subchannel's full rate, then a burst of 200 reads,
       request i to slice i modulo 4. Prints ``mc_cycles_per_read`` and ``core_cycles_per_request``
     - R3, R11
   * - ``latency``
     - 40 reads one at a time into an idle block at varying ``mc_clk`` phase. Prints ``spec_read_core_cycles``
     - P5
   * - ``chains``
     - Counterexamples 2, 6 and 7 as case files, completions released at every offset from -8 to +8 cycles around
       the next request of the bucket, and chains of unique reads of one line under long ``rsp_`` stalls
     - R1, P2
   * - ``out_of_order``
     - 900 requests on 300 lines, answers out of order after 2 to 150 ``mc_clk`` cycles, one line in eight answered
       ``ERROR``, backpressure on every channel
     - R2
   * - ``full_slice``
     - Slice 0 filled with its snoop responses held, slice 1 kept full while its entries free, back-to-back
       ``wb_`` lines into every slice in turn until ``wb_ready`` falls, conflicts in slice 2
     - R4
   * - ``forward``
     - Counterexamples 3 and 5 as case files, writeback then read of a line under long ``rsp_`` stalls, reads
       behind a dirty read, ``READ`` requests behind the ``WRITE`` of their line with ``mcwd_ready`` low, then reads
       and dirty lines in every slice behind ``mcreq_ready`` held low for 400 cycles, until each slice's MC request
       queue is full
     - R5, P3
   * - ``snoop_orders``
     - Counterexample 1, every order of snoop response, dirty line and answer for normal and ``ERROR`` lines,
       forwarded reads, writebacks overtaken by a snoop
     - R11, P1
   * - ``core_reset``
     - Counterexample 4, and three core-domain resets with ``WRITE`` lines owed and ``READ`` requests unanswered
     - R6, R12, P4
   * - ``mc_reset``
     - Three memory-controller resets under traffic, ``LOST_WRITES`` read exactly at the end
     - R6, R12
   * - ``config``
     - Every register and reserved opcode, then 700 requests of which one in four is a configuration request or
       reserved opcode
     - R10
   * - ``random``
     - 2,500 requests on 40 lines with writebacks, dirty and ``STALE`` lines, ``ERROR`` answers and stalls on
       every channel
     - all of the above
   * - ``entries``
     - Every tracker entry of slices 0 and 1 as forwarding source and as successor, with a new line offered to an
       entry freed too early and half the ``wb_`` lines paused between their beats, each tag of slice 0 as the
       only free one, and every slice filled with 64 held writebacks
     - R4, R5

The ``entries`` run reaches each of the 64 entries and 16 tags of a slice by name, which random traffic does not.
With it, the testbench catches 26 of 30 mutants of the slice, against 21 before.


RTL freeze
==========

The RTL is frozen at commit 8b59195, and the slice's RTL has not changed since commit 37af042. From the freeze on,
an RTL change needs a reason from a report, a review finding or a failing test, and its commit message gives that
reason. Continuous integration adds the coverage check from the freeze on.


Revision B0
===========

B0 adds speculative-read cancel. When a read's snoop returns ``DIRTY`` while its ``READ`` is outstanding, the slice
sends ``CANCEL`` on the memory-controller request channel with the ``READ``'s tag, so that the memory controller can
drop a DRAM access whose data would be thrown away. The read's response carries the ``wb_`` line whatever the
answer. The rules at the ports are those of Eider-HA interface, section Speculative-read cancel. B0 keeps A0's
outline, pins, macro placement and power grid, and both the slice and the top are built as ECOs of their A0
databases, each with its own patch, frozen table and sign-off. The top is timed on B0's slice views.

Cancel request
--------------

A ``CANCEL`` carries opcode 2, the tag of its ``READ`` and address 0. The memory controller finds the ``READ`` by its
tag, which is unique while the ``READ`` is outstanding, so the address adds nothing. Carrying the line address would
cost 16 x 34 flops a slice for the address of every outstanding ``READ``, 159 um2 as plain flops and 198 um2 as scan
flops. That is most or all of the 241 um2 that the slice outline of release 1.0 kept for B0 (8% of the 3,009 um2 of cells that
the floorplan check's 49.2% gives for A0), and the 0.9 points between B0's projected 53.1% and 54% are only
55 um2. Reading the address from the tracker table instead would put the ``CANCEL`` in line for the table's one read
port, which waiting heads, completions and line jobs already share. The top passes a ``CANCEL`` like a ``READ``: its arbiter needs no line for it, the sender keeps the tag of every
request but a ``WRITE``, and only a ``READ`` counts as outstanding for the drain after a core-domain reset.

Cancel flags
------------

The slots unit (``ha_slice_slots``) keeps one cancel flag per tag, next to A0's busy, answered and owner-dirty bits.
A set flag means that a ``CANCEL`` is owed and has not yet left the slice.

.. list-table:: Cancel flag of tag t
   :header-rows: 1

   * - Event in a cycle
     - Flag after the edge
   * - ``DIRTY`` for the owner of t, with t busy, its answer not yet taken, no answer record for t in the same cycle
       and ``in_mc_down`` at 0
     - set
   * - The ``CANCEL`` for t leaves on ``out_mcreq_``
     - cleared
   * - The answer record for t is taken (the ``CANCEL`` is dropped)
     - cleared
   * - t is allocated to a new ``READ``
     - cleared
   * - ``in_mc_down`` is 1
     - cleared
   * - Core-domain reset
     - cleared

A tag is released as in A0. For a read whose snoop returned ``DIRTY``, that is at its answer record, which drops the
answer. Because the same record clears the flag, no tag is ever freed with a ``CANCEL`` still owed, and a ``CANCEL``
that has left the slice is ahead of any later ``READ`` of its tag. This is the release rule that the slice can build.
The slice does not see transfers on ``mcreq_``. It only gets a credit back when the top's arbiter forwards or drops
one of its requests. It relies instead on the order of its own requests, which the slice's request queue in the top,
the arbiter and the request crossing all keep. A ``CANCEL`` that left before its tag was taken again therefore reaches
``mcreq_`` before the new ``READ``, finds no ``READ`` of that tag outstanding and is ignored.

The slice sends at most one ``CANCEL`` for each ``READ``, because a read gets one snoop response and the flag is set
only by ``DIRTY``.

Issue arbitration
-----------------

A candidate register (``cancel_pending``, ``cancel_slot``) is loaded every cycle with the lowest tag whose flag will be
set after the edge, so it never offers a tag whose ``CANCEL`` has just left or been dropped. The slice's
memory-controller requests then take their credits in this order:

#. ``WRITE`` (``write_go``), and a line write that waits for a credit (``write_waiting``), as in A0.
#. ``CANCEL``, which leaves when ``cancel_pending`` is set, a credit is held, no ``WRITE`` goes or waits,
   ``in_mc_down`` is 0, the flag of ``cancel_slot`` is still set and no answer record for ``cancel_slot`` arrives in
   the same cycle.
#. ``READ`` launches, whose ``can_read`` gains the term ``!cancel_pending``.

``cancel_pending`` is a flop, so the read launch path, which carries the slice's tight path, only gets one more input
on its last gate. The answer-record compare (4 bits from the slice's input register) gates the ``CANCEL`` alone and
not the read launch, so a ``READ`` loses one cycle in the rare case that the candidate is dropped at the last moment.
A ``CANCEL`` takes the place of a ``READ`` launch in both credit selects, since the two never go in one cycle.

Cases in one cycle
------------------

The slots unit settles every collision of a ``DIRTY``, an answer record and a ``CANCEL`` launch for one tag as
follows:

- ``DIRTY`` and the answer record in one cycle: the answer wins. The answer is dropped (A0 already does this), the tag
  is freed, the flag is not set and no ``CANCEL`` is sent.
- The answer record while the ``CANCEL`` waits for a credit: the flag clears, the ``CANCEL`` is dropped and the tag is
  freed at that record.
- The answer record in the cycle in which the ``CANCEL`` would leave, or in which a credit returns: the answer wins
  and the ``CANCEL`` does not leave.
- The answer record after the ``CANCEL`` has left: the tag is freed at the record, and the ``CANCEL`` stays ahead of
  any later ``READ`` of the tag.
- ``DIRTY`` after the answer record: as in A0, the answer is dropped and the tag freed at the ``DIRTY``. No flag is
  set.

The answer reaches the slots unit at most 1,250 ps and 13 core cycles after its last beat on ``mcrd_``: the input
register and the record write on ``mc_clk``, up to three core edges through the synchronizer, up to seven records
ahead in the record FIFO, the steering register, the slice's input register and the flag update. A ``DIRTY`` acts
three edges after its transfer on ``snp_rsp_``. A ``DIRTY`` that transfers 12 or more core cycles after the last beat
therefore finds the answer taken, and the interface takes 16 cycles to leave room.

Cancel flags at reset
---------------------

- **Memory-controller reset alone.** While ``in_mc_down`` is 1 the slots unit frees every unanswered tag, as in A0,
  and clears every flag, and no ``CANCEL`` leaves. A ``CANCEL`` that left in the cycles before ``in_mc_down`` rose
  reaches the top while its core side is out of RUN, and the top drops it with every other queued request. After the
  realignment no flag is set for a ``READ`` from before the reset, because an unanswered tag was freed and an
  answered one had its flag cleared by its answer. A ``DIRTY`` of the old owner of a freed tag does not match a new
  owner of the tag, which is always another entry.
- **Core-domain reset alone.** The flags clear with the slice. The memory-controller side keeps a ``CANCEL`` already
  offered on ``mcreq_`` until it is taken, drops the rest, and counts a ``CANCELLED`` answer as the end of its
  ``READ`` in the drain. It goes IDLE only once the ``CANCEL`` has left its output register, as for a ``READ`` or a
  ``WRITE``.
- **Allocation.** Taking a tag clears its flag as well, so a flag never carries over to the tag's next ``READ``.

Changes in the top
------------------

The top changes in two places. The answer steering (``ha_answer_steer``) raises ``mc_error`` only for record status
``ERROR``, into which the receiver already folds the reserved status 3, so ``MC_ERRORS`` no longer counts
``CANCELLED``. ``ID_VALUE`` becomes ``32'h4841_00B0``, which keeps the A0 value's form, ``"HA"`` and the revision in
hexadecimal digits.

Logic estimate
--------------

The slice outline of release 1.0 kept 8% of A0's standard-cell area for B0, 241 um2, and the top's floorplan check
then measured B0's projection at 53.1%. The design above needs far less. The estimate below is from the cell areas of the kit's
libraries (0.3645 um2 for a scan flop, about 0.08 um2 for a small gate), before synthesis.

.. list-table:: B0 logic in each slice (estimate)
   :header-rows: 1

   * - Item
     - Flops
     - Gates
     - Area (um2)
   * - Cancel flags with their set and clear terms
     - 16
     - 50
     - 10
   * - Lowest-flag select and candidate register
     - 5
     - 50
     - 6
   * - Flag select of the candidate and answer-record compare
     - 0
     - 20
     - 2
   * - Egress opcode, tag and address select, credit selects
     - 0
     - 50
     - 4
   * - Total
     - 21
     - 170
     - 22

That is about 0.4 points of utilization, and the rest of the 8% stays unused. We add no logic to fill it. The top
gains a few gates in the answer steering and a changed constant. The 21 flops join the slice's five chains, which
hold 880 or 881 flops each.

Synthesis confirms the estimate: B0's slice has 19,881 cells against A0's 19,719 with the same settings, 21 more
registers and 27.4 um2 more area, and B0's slice as laid out started at 49.7% against A0's 49.2% in the outline of release 1.0 (runs b0-bench-1
and compare-2). The specification's 54% for B0 assumed the 8%, so release 1.1 derives the outline from B0's measured
cells, where B0 starts at 54.07%, as `Slice outline`_ shows.

Layout as an ECO
----------------

B0 is laid out as an ECO of A0's final databases, and every standard cell is replaced by B0's netlist in A0's frame.
The floorplan stage of each level (``b0_floorplan.tcl``) reads B0's netlist and takes from A0's final layout of that
level the die and core, rows and tracks, every pin shape, the places of the macros (the slices and register files at
the top), the obstructions, the taps and the whole supply grid. The other stages are A0's, so placement, the clock
trees and the routes are made anew. We chose this over patching the changed cones into A0's database:

- the cancel logic sits in the slots unit and in the issue arbitration, which carries the tight path, and the
  timing-driven placement and the trees can absorb it only if they are free to move the cells around it;
- no tool here computes a functional patch, and copying the changed cones into the routed database by hand would
  touch the issue path's cells and wires anyway;
- the parts that integration sees (outline, pins, macros, grid) come from A0's database itself, and the comparison
  of the two revisions' final layouts (``make check-revisions``) and the sign-off's ``[frozen]`` check of ports, pins,
  pin order and outline hold them.

Goals
-----

The workload run of B0's testbench prints three more figures in its cancel phase (Eider-HA interface, section
Throughput and latency). Their goals follow from the rules above:

- ``cancels_sent`` is at most ``cancel_candidates``. Each ``CANCEL`` names a ``READ`` whose read got ``DIRTY``, comes
  once per ``READ``, and never follows a ``DIRTY`` that came 16 or more cycles after the answer.
- ``cancels_effective`` is at most ``cancels_sent``, because the memory controller answers ``CANCELLED`` only to a
  ``READ`` whose ``CANCEL`` it accepted, and once.
- ``cancels_effective`` is at least ``cancel_candidates`` in this phase. A flagged ``CANCEL`` waits only for the
  slice's flagged ``CANCEL`` requests of lower tags (15 at most), for ``WRITE`` launches (one in 8 cycles at most)
  and for credits. With ``mcreq_ready`` at 1 the crossing takes a request every ``mc_clk`` cycle and the arbiter
  serves the four slices in turn, so a credit comes back at least every 4.5 core cycles. All of these have left
  within W core cycles, where W / 4.5 >= 4 + 15 + 1 + W / 8, that is within 210 cycles. The ``CANCEL`` then needs
  about 30 cycles through the top. Its ``DIRTY`` came within 10 cycles of the snoop, which left with the ``READ``.
  The ``CANCEL`` is therefore accepted within about 260 core cycles (230 ``mc_clk`` cycles) of its ``READ``, while the
  memory controller has not begun the answer, which it starts no earlier than 400 ``mc_clk`` cycles after that
  ``READ``.
- ``cancel_candidates`` is at least 128, because 128 of the phase's 512 reads of distinct lines find their line
  modified, send a ``READ`` and get ``DIRTY`` hundreds of cycles before their answer could begin. This goal keeps the
  other three from passing on an empty phase.

With the phase's 128 dirty reads, they require that every dirty read is cancelled and that no other ``CANCEL`` is
sent. The goals for B0's sign-off configuration are:

.. code-block:: toml

   [[goal]]
   figure = "bench_cancel_candidates"
   min = 128

   [[goal]]
   figure = "cancels_beyond_candidates"
   value = "bench_cancels_sent - bench_cancel_candidates"
   max = 0

   [[goal]]
   figure = "cancels_effective_beyond_sent"
   value = "bench_cancels_effective - bench_cancels_sent"
   max = 0

   [[goal]]
   figure = "candidates_not_cancelled"
   value = "bench_cancel_candidates - bench_cancels_effective"
   max = 0

Every ``CANCEL`` of every run is also checked against the rules of the interface by the testbench's reference
model. B0's sign-off configurations hold these goals, and they passed in run b0-signoff-1.


The 1 GHz grade
===============

The grade is revision B0 laid out again for a 1000 ps ``core_clk``, so that the SoC can take a faster part in the
same footprint. ``mc_clk`` stays at 1250 ps and scan shift at 10 ns. The grade adds no logic: its flow starts from
B0's synthesized netlists with their scan flops (``make grade-layout``), so the slice starts at B0's 54.07%, and
reads B0's final layout of each level for outline, rows, pins, macros, taps, obstructions and supply grid. Every
standard cell is placed and routed anew, and the comparison with B0 must find no difference in pins, macros, die and
core, or supply wires and vias.

Constraints. The grade's constraints set the core period once in each file and derive every bound from it. The
specification's external delays stay in picoseconds, because the stop's clock-to-output and wire do not shrink with
the period. Each slice port still gives half the core period to each side, 500 ps. A pointer into a synchronizer
has nine tenths of a core period (900 ps; 1,000 ps of 1,111 in the released constraints), a FIFO word one period of
its reading clock, and a reset pin one core period. The grade's slice holds ``scan_en`` at 0 in functional mode as
the top does. Its layout flow leaves the enable free, so that hold repair sees the shift paths and the slice's
timing views keep the scan arcs that the top's shift mode reads.

Threshold voltages. Setup repair may choose SLVT cells after placement, after the tree, on the global routes and in
the ECO rounds, always on endpoints with negative slack, and the platform's bars on weak cells hold among them. Hold
repair uses RVT cells alone. Every stage writes its share of SLVT cells (``reports/*_vt.txt``). Both levels' clock
trees are built from LVT buffers (``FLOW_CLOCK_VT``), for the reset bound below. The slice's tree must be of the
same threshold voltage as the top's: with RVT slices under an LVT strip the slices moved 23 ps against the strip
from the slow to the fast corner, and two of them missed the 10 ps budget at each corner (record grade-place-1).

Reset synchronizers. A reset pin's 500 ps budget counts from the register at the mean clock arrival, and its bound of
one period ignores clock latency. With B0's RVT tree (474 ps to the strip's registers) only 26 ps were left at
1000 ps for the wire from the south-edge pin, the buffers and the synchronizer's recovery time. The LVT trees bring
the strip's registers to about 300 ps, and the two synchronizers are held at the foot of the strip right above
their pins (``flow/grade/top_place.tcl``). Held beside the pins in the south channel instead, they drew the register
tree down to the die's edge and added 30 ps to every register's latency.

Strip. The strip cannot grow in the frozen frame. The grade keeps B0's placement regions, and its flow counts the
cuts after placement and stops there if the worst cut exceeds its usable tracks (`Strip height`_). The grade's worst
cut used 91% of them at placement and 92% on the final layout (record grade-place-1).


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
- **Response merge east of the read-data buffer.** The architecture merges slice and read-buffer data toward the
  response mux under the ``rsp_`` pins. The RTL merges the line beats of slices 2 and 3 with the read-data buffer's
  data in a register beside the buffer, and the mux under the ``rsp_`` pins joins that one bus with the beats of
  slices 0 and 1, so the worst cut carries one response bus instead of three. The write-data beats of slices 0 and 1
  share one bus register on their way to the central intake. In release 1.0 the strip needed 2.4 um more than the row of
  slices gave, and the die grew from 385.0 x 192.5 um to 389.88 x 194.94 um. In release 1.1 the slice is shorter and
  the row of slices sets the die at 385.02 x 192.51 um, as `Strip height`_ shows.
- **A0's start utilization.** The architecture places A0 about four points below B0's 54%, a figure that follows
  from its 8% estimate of B0's logic. B0 as built is A0 plus 0.96%, so A0 starts at 53.56% in B0's outline, as
  `Slice outline`_ shows.
