==================
Eider-HA interface
==================

Eider-HA is the memory-side home agent of one DDR5-6400 subchannel. It takes coherent requests from the
interconnect stop, snoops the caches, reads DRAM speculatively and returns each line on the response channel.
Up to 256 transactions are tracked at once, 64 in each of four slices. The stop's side runs on ``core_clk``
and the memory controller's side on ``mc_clk``, and the two clocks are asynchronous.

We specify here what is seen at the ports of ``eider_ha``. A testbench written from this note alone must be able
to check every transfer. How the block is built is described in Eider-HA plan.

Addresses are line addresses, bits 39 to 6 of the 40-bit physical address, carried as 34-bit fields. A line is
64 bytes and moves as two 256-bit beats on every data channel, beat 0 (bytes 0 to 31 in bits 255 to 0) first.
A transaction in the block is named by its home transaction ID (HTID), an 8-bit value made of the slice number
in bits 7 and 6 and the slice's tracker index in bits 5 to 0.


Ports
=====

Every wide port sits on the north edge in the order of the stop's groups, west to east. Each group has a delay
budget, the part of the cycle that the stop or the memory controller takes outside the block. It holds for every
port of the group in both directions, so a ready output has the same budget as the valid input of its channel.

.. list-table:: Port groups
   :header-rows: 1

   * - Group, west to east
     - Prefix
     - Clock
     - Payload
     - Budget (ps)
   * - Mesh request
     - ``req_``
     - ``core_clk``
     - in
     - 500
   * - Snoop request
     - ``snp_req_``
     - ``core_clk``
     - out
     - 450
   * - Snoop response
     - ``snp_rsp_``
     - ``core_clk``
     - in
     - 500
   * - Writeback and snoop data
     - ``wb_``
     - ``core_clk``
     - in
     - 450
   * - Response
     - ``rsp_``
     - ``core_clk``
     - out
     - 450
   * - Memory-controller request
     - ``mcreq_``
     - ``mc_clk``
     - out
     - 625
   * - Memory-controller read data
     - ``mcrd_``
     - ``mc_clk``
     - in
     - 650
   * - Memory-controller write data
     - ``mcwd_``
     - ``mc_clk``
     - out
     - 625

Clocks, resets and scan pins are on the south edge.

.. list-table:: Clocks, resets and scan
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1111 ps
   * - ``mc_clk``
     - in
     - 1
     - Memory-controller clock, 1250 ps
   * - ``core_rst_n``
     - in
     - 1
     - Reset of the core domain, active low, asserted asynchronously
   * - ``mc_rst_n``
     - in
     - 1
     - Reset of the memory-controller domain, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 34
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 34
     - Scan chain outputs, with no meaning in functional mode (the RTL drives 0)

The block is specified for a ``core_clk`` no slower than ``mc_clk``, and the periods above meet this. The
memory controller can end one answer in every ``mc_clk`` cycle, because an ``ERROR`` answer is a single beat, and
the block takes the answers into the core domain at one a ``core_clk`` cycle through a buffer of 8 answers.
``mcrd_`` has no ready, so with a slower ``core_clk`` that buffer can overflow and answers are lost.

Handshake
---------

Every channel is a valid/ready channel. A transfer takes place at a rising edge of the channel's clock at which
valid and ready are both 1. Once a sender raises valid, it holds valid and the payload unchanged until the
transfer. A receiver may raise and lower ready at any time, whether valid is up or not. The snoop response and
memory-controller read-data channels have no ready, and every cycle with valid at 1 is a transfer.

Every output of the block is driven from a flip-flop, so no input reaches an output in the same cycle. The
block's ready outputs (``req_ready``, ``wb_ready``) do not depend on the valid beside them. The neighbours may
make their ready outputs depend on the block's valid.

Request channel
---------------

.. list-table:: Request ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``req_valid``
     - in
     - 1
     -
   * - ``req_ready``
     - out
     - 1
     -
   * - ``req_opcode``
     - in
     - 4
     - Request opcode, in the table below
   * - ``req_addr``
     - in
     - 34
     - Line address. For ``CFG_RD`` and ``CFG_WR``, bits 3 to 0 are the register index and the rest is ignored
   * - ``req_src``
     - in
     - 6
     - Requester (cache agent) ID, returned on ``rsp_dst``
   * - ``req_txn``
     - in
     - 8
     - Requester's transaction ID, returned on ``rsp_txn``
   * - ``req_data``
     - in
     - 32
     - Write data of ``CFG_WR``, ignored otherwise

.. list-table:: Request opcodes
   :header-rows: 1

   * - Opcode
     - Value
     - Response
   * - ``RD_SHARED``
     - 0
     - ``DATA_SHARED`` or ``ERROR``
   * - ``RD_UNIQUE``
     - 1
     - ``DATA_UNIQUE`` or ``ERROR``
   * - ``WRITEBACK``
     - 2
     - ``WB_GRANT``
   * - ``CFG_RD``
     - 8
     - ``CFG_DATA``
   * - ``CFG_WR``
     - 9
     - ``CFG_ACK``
   * - any other
     - 3 to 7, 10 to 15
     - ``REJECT``

Every accepted request gets exactly one response, unless a core-domain reset intervenes. The block does not check ``req_src`` or ``req_txn`` and
returns them unchanged.

Requests are taken in order. The slice of a read or writeback is a fold of its line address (below), and a request
waits at the input while its slice has no room, so it holds back the requests behind it, configuration requests
included. A configuration request or reserved opcode also waits while four earlier ones wait in the configuration
unit for their turn on ``rsp_``. ``req_ready`` is low only then, or during a reset. A slice has room while it has a
free tracker entry and a free place in its ingress queue, so with requests spread over the slices the block accepts
one request per core cycle. A slice with room takes one request per core cycle, except in a cycle in which a
completion enters its bucket pipeline. A request whose bucket differs only in bits 1 and 0 from the bucket of the
request or completion that entered the pipeline in the cycle before also waits one cycle.

The slice of a line is the XOR of the seventeen 2-bit groups of its address (``addr[1:0] ^ addr[3:2] ^ ... ^
addr[33:32]``). Within a slice, requests are sorted into 512 buckets by the 9-bit value
``addr[10:2] ^ addr[19:11] ^ addr[28:20] ^ {4'b0, addr[33:29]}``. Two requests are in one bucket when both values
are equal. Requests to one line are always in one bucket.

Snoop request channel
---------------------

.. list-table:: Snoop request ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``snp_req_valid``
     - out
     - 1
     -
   * - ``snp_req_ready``
     - in
     - 1
     -
   * - ``snp_req_htid``
     - out
     - 8
     - Transaction that snoops
   * - ``snp_req_addr``
     - out
     - 34
     - Line address
   * - ``snp_req_type``
     - out
     - 1
     - ``SNP_SHARED`` (0) for ``RD_SHARED``, ``SNP_INVALIDATE`` (1) for ``RD_UNIQUE``
   * - ``snp_req_src``
     - out
     - 6
     - The requester, which the stop leaves out of the snoop

Every read sends exactly one snoop, forwarded reads included. Writebacks and configuration requests send none.
The stop collects the answers of the caches and returns one snoop response for each snoop.

Snoop response channel
----------------------

.. list-table:: Snoop response ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``snp_rsp_valid``
     - in
     - 1
     - No ready, one message a cycle at most
   * - ``snp_rsp_htid``
     - in
     - 8
     -
   * - ``snp_rsp_opcode``
     - in
     - 2
     - ``CLEAN`` (0), ``DIRTY`` (1), ``COMP_ACK`` (2)

The channel carries two kinds of message. ``CLEAN`` and ``DIRTY`` answer a snoop, and exactly one of them comes for
every snoop, with the snoop's HTID. ``DIRTY`` says that a cache held the line modified, and the line follows on
``wb_`` with the same HTID. ``COMP_ACK`` comes from the requester of a read once it holds the response of that read
(``DATA_SHARED``, ``DATA_UNIQUE`` or ``ERROR``), with the HTID that the response carried on ``rsp_htid``. Writebacks
get no ``COMP_ACK``. Opcode 3, and a message whose HTID has no snoop or response outstanding, are outside the
protocol and their outcome is not defined.

A cache that is snooped while its own read of the line is outstanding, and that holds no copy, answers ``CLEAN``. A
cache holding a shared copy may send ``RD_UNIQUE``, which is answered ``DATA_UNIQUE`` with the line like any other.

Writeback data channel
----------------------

.. list-table:: Writeback data ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``wb_valid``
     - in
     - 1
     -
   * - ``wb_ready``
     - out
     - 1
     -
   * - ``wb_htid``
     - in
     - 8
     - Transaction that the line belongs to
   * - ``wb_status``
     - in
     - 1
     - ``DATA`` (0), ``STALE`` (1)
   * - ``wb_data``
     - in
     - 256
     - One beat

The channel carries the line of a ``DIRTY`` snoop and the line of a writeback. A line is two transfers, beat 0 then
beat 1, with the same HTID and status. Idle cycles may separate them, but no beat of another line may come between
them. A line for a read follows the snoop of that read and may come before or after the ``DIRTY`` message, and its
status is always ``DATA``. A line for a writeback follows the ``WB_GRANT`` of that writeback. Its status is
``STALE`` when a snoop has taken the line from the cache since the cache sent the writeback request, and ``DATA``
otherwise. A ``STALE`` line still has two beats, and its data is ignored. A ``STALE`` status on the line of a read
is outside the protocol, and the block takes the line as ``DATA`` for the response and the ``WRITE``, but does not
forward it.

``wb_ready`` is low only while the slice of the beat waiting at the input has no room for it, or during a reset.
Beats are taken in order, so a beat for a slice without room holds back the beats behind it.

Response channel
----------------

.. list-table:: Response ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rsp_valid``
     - out
     - 1
     -
   * - ``rsp_ready``
     - in
     - 1
     -
   * - ``rsp_opcode``
     - out
     - 3
     - Response opcode, in the table below
   * - ``rsp_dst``
     - out
     - 6
     - ``req_src`` of the request
   * - ``rsp_txn``
     - out
     - 8
     - ``req_txn`` of the request
   * - ``rsp_htid``
     - out
     - 8
     - HTID for ``DATA_SHARED``, ``DATA_UNIQUE``, ``ERROR`` and ``WB_GRANT``, 0 otherwise
   * - ``rsp_last``
     - out
     - 1
     - 1 on the last or only transfer of a response
   * - ``rsp_data``
     - out
     - 256
     - Data beat, or register value in bits 31 to 0 for ``CFG_DATA``, 0 otherwise

.. list-table:: Response opcodes
   :header-rows: 1

   * - Opcode
     - Value
     - Transfers
     - Answers
   * - ``DATA_SHARED``
     - 0
     - 2
     - ``RD_SHARED``
   * - ``DATA_UNIQUE``
     - 1
     - 2
     - ``RD_UNIQUE``
   * - ``WB_GRANT``
     - 2
     - 1
     - ``WRITEBACK``
   * - ``CFG_ACK``
     - 3
     - 1
     - ``CFG_WR``
   * - ``CFG_DATA``
     - 4
     - 1
     - ``CFG_RD``
   * - ``ERROR``
     - 5
     - 1
     - ``RD_SHARED`` or ``RD_UNIQUE`` whose memory access failed
   * - ``REJECT``
     - 6
     - 1
     - A reserved opcode

The two beats of a data response are consecutive transfers, beat 0 with ``rsp_last`` at 0 and beat 1 with
``rsp_last`` at 1, and no other response comes between them. Responses of different transactions come in any
order. Configuration responses and ``REJECT`` keep the order of their requests among themselves.

Memory-controller request channel
---------------------------------

.. list-table:: Memory-controller request ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mcreq_valid``
     - out
     - 1
     -
   * - ``mcreq_ready``
     - in
     - 1
     -
   * - ``mcreq_opcode``
     - out
     - 2
     - ``READ`` (0), ``WRITE`` (1), ``CANCEL`` (2, sent from revision B0 on)
   * - ``mcreq_addr``
     - out
     - 34
     - Line address for ``READ`` and ``WRITE``, 0 for ``CANCEL``
   * - ``mcreq_tag``
     - out
     - 6
     - Read-data buffer slot for ``READ``, tag of the ``READ`` to cancel for ``CANCEL``, 0 for ``WRITE``

A ``READ`` carries a tag, which is the slot of the read-data buffer that its answer fills. Bits 5 and 4 of the tag
are the slice number and bits 3 to 0 the slot within the slice, so each slice owns 16 tags. A tag is never
outstanding twice. It is used again only after the answer to its previous ``READ`` has arrived in full and the block
has finished with the data, or after the realignment that follows a memory-controller reset, when the block had not
taken that answer before the reset (see `Memory-controller reset alone`_).

The requests of one slice reach ``mcreq_`` in the order in which the slice issued them. Requests of different
slices interleave in any order.

A ``WRITE`` carries no tag and gets no answer. Its line follows on ``mcwd_``. The memory controller must perform
accesses to one line in their order of acceptance on ``mcreq_``, so a ``READ`` accepted after a ``WRITE`` of the
same line returns the written data. Accesses to different lines may be performed in any order.

A ``CANCEL`` (revision B0) asks the memory controller to drop a ``READ`` whose data the block no longer needs. It
names the ``READ`` by its tag alone, which is unique while the ``READ`` is outstanding, and its ``mcreq_addr`` is 0.
It gets no answer of its own and takes no part in the order of same-line accesses. When the memory controller
accepts a ``CANCEL`` whose tag has a ``READ`` outstanding that it has not yet performed, it may drop that ``READ``
and answer its tag with one beat of status ``CANCELLED``. In every other case it ignores the ``CANCEL``: the
``READ`` is being performed or answered, or no ``READ`` with that tag is outstanding. Either way each ``READ`` is
answered exactly once, and ``CANCELLED`` answers only a ``READ`` whose ``CANCEL`` was accepted. When the block
sends a ``CANCEL`` is given in `Speculative-read cancel`_.

Memory-controller read data
---------------------------

.. list-table:: Memory-controller read-data ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mcrd_valid``
     - in
     - 1
     - No ready, one beat a cycle at most
   * - ``mcrd_tag``
     - in
     - 6
     - Tag of the ``READ`` answered
   * - ``mcrd_status``
     - in
     - 2
     - ``OK`` (0), ``ERROR`` (1), ``CANCELLED`` (2)
   * - ``mcrd_data``
     - in
     - 256
     - One beat

The memory controller answers every ``READ`` exactly once, at any time after accepting it and in any order
against other ``READ`` requests. An answer is either two beats with status ``OK``, beat 0 then beat 1, or one beat with
status ``ERROR``, whose data is ignored. Idle cycles may separate the two beats of an answer, but no beat of another
tag may come between them. From revision B0 on, an answer can also be one beat with status ``CANCELLED`` after a
``CANCEL``, whose data is ignored. The reserved status 3 is taken as ``ERROR``. Revision A0 sends no ``CANCEL`` and
takes a ``CANCELLED`` answer as ``ERROR`` too.

Memory-controller write data
----------------------------

.. list-table:: Memory-controller write-data ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mcwd_valid``
     - out
     - 1
     -
   * - ``mcwd_ready``
     - in
     - 1
     -
   * - ``mcwd_last``
     - out
     - 1
     - 1 on beat 1 of a line
   * - ``mcwd_data``
     - out
     - 256
     - One beat

Lines go out on ``mcwd_`` in the order of their ``WRITE`` requests on ``mcreq_``, so the memory controller pairs
the n-th line with the n-th ``WRITE``. A ``WRITE`` is sent only when its whole line is held in the block, and a
line is offered on ``mcwd_`` only in a cycle after its ``WRITE`` has transferred. The memory controller may
therefore wait for the line of an accepted ``WRITE`` before it accepts the next request.


Transactions
============

Reads
-----

A read (``RD_SHARED`` or ``RD_UNIQUE``) first waits for the earlier requests of its bucket (see `Same line and same
bucket`_). When it is the oldest, it issues a snoop on ``snp_req_`` and, in the same step, a speculative ``READ``
on ``mcreq_``. The snoop response decides which data is returned.

- On ``CLEAN``, the response carries the DRAM line from the ``READ``'s answer.
- On ``DIRTY``, the response carries the line from ``wb_``, and the same line is written to DRAM by a ``WRITE`` and
  its line on ``mcwd_``. The ``READ``'s answer is dropped when it arrives.
- When the ``READ``'s answer is ``ERROR`` and the snoop is ``CLEAN``, the response is ``ERROR``.

The response is ``DATA_SHARED`` for ``RD_SHARED`` and ``DATA_UNIQUE`` for ``RD_UNIQUE``, whatever the snoop
returned. It carries the read's HTID on ``rsp_htid``. The requester answers it with ``COMP_ACK``, which also
follows an ``ERROR`` response. Only then may the next request of the bucket proceed.

A typical clean read is seen at the ports as:

#. ``req_`` transfer, ``RD_SHARED``, line L.
#. ``snp_req_`` transfer with HTID h, and ``mcreq_`` ``READ`` of L with tag t, in either order.
#. ``snp_rsp_`` ``CLEAN`` h, and two ``mcrd_`` beats with tag t and status ``OK``, in either order.
#. Two ``rsp_`` beats, ``DATA_SHARED``, HTID h, the line from ``mcrd_``.
#. ``snp_rsp_`` ``COMP_ACK`` h.

Speculative-read cancel
-----------------------

From revision B0 on, a read whose snoop returns ``DIRTY`` while its ``READ`` is outstanding may cancel that
``READ``, because its response carries the line from ``wb_``. The block sends ``CANCEL`` on ``mcreq_`` with the
``READ``'s tag. A typical cancelled read is seen at the ports as:

#. ``req_`` transfer, ``RD_UNIQUE``, line L.
#. ``snp_req_`` transfer with HTID h, and ``mcreq_`` ``READ`` of L with tag t, in either order.
#. ``snp_rsp_`` ``DIRTY`` h, and the two ``wb_`` beats of L with HTID h.
#. ``mcreq_`` ``CANCEL`` with tag t and address 0.
#. One ``mcrd_`` beat with tag t and status ``CANCELLED``, or two beats with status ``OK`` when the memory
   controller had already performed the ``READ``.
#. Two ``rsp_`` beats, ``DATA_UNIQUE``, HTID h, the line from ``wb_``, and a ``WRITE`` of L with that line.
#. ``snp_rsp_`` ``COMP_ACK`` h.

Every ``CANCEL`` meets these rules, which a testbench can check at the ports:

- Its tag is that of a ``READ`` whose read has received ``DIRTY`` on ``snp_rsp_`` before the ``CANCEL`` is offered
  on ``mcreq_``.
- It comes after that ``READ`` on ``mcreq_`` and before the next ``READ`` with the same tag.
- It comes at most once for each ``READ``.
- It does not come when the ``DIRTY`` transferred on ``snp_rsp_`` 16 or more ``core_clk`` cycles after the last
  beat of the ``READ``'s answer on ``mcrd_`` (its only beat, for a one-beat answer).
- It does not come for a ``READ`` sent before a memory-controller reset (see `Memory-controller reset alone`_).

Whether a read that meets these rules sends a ``CANCEL`` depends on when its ``DIRTY`` and the ``READ``'s answer reach
the block. A ``CANCEL`` that waits for room on its way to ``mcreq_`` is given up only when the answer of its own
``READ`` arrives, or at a memory-controller reset. Otherwise it is offered once there is room, whatever other answers
arrive meanwhile. A ``CANCEL`` already on its way may reach ``mcreq_`` after the answer, which the memory controller
then ignores. A forwarded read sends no ``READ`` and no ``CANCEL``. Whatever the answer, the read's response carries the
``wb_`` line and the line is written to DRAM.

Writebacks
----------

A writeback (``WRITEBACK``) waits for the earlier requests of its bucket like a read. It sends no snoop and no
``READ``. When it is the oldest, the block sends ``WB_GRANT`` with the writeback's HTID, and the cache answers with
the line on ``wb_``. A ``DATA`` line is written to DRAM by a ``WRITE`` and its line on ``mcwd_``. A ``STALE`` line is
discarded and nothing is written. The writeback is complete once its ``WRITE`` has been passed on towards the memory
controller, or at once for ``STALE``. The next request of the bucket may then proceed.

Forwarding
----------

A line taken into the block from ``wb_`` (a ``DATA`` writeback or a ``DIRTY`` snoop) serves the next request of its
bucket, if that request is a read of the same line. Such a read sends its snoop as usual but no ``READ``. On
``CLEAN`` its response carries the held line. On ``DIRTY`` its response carries the new line from ``wb_``, which is
also written to DRAM as for any dirty read. A line is forwarded to that one read only, and only when the read is already waiting in the bucket
when its predecessor finishes its part. A read that is not the immediate successor, that arrives after the bucket
has emptied, or whose predecessor in the bucket had no line or was for another line, reads DRAM. A predecessor with
a line finishes its part only once its ``WRITE`` has been passed on, and that waits for a free line of the
write-data buffer. A read accepted long after the predecessor's line arrived can therefore still be forwarded when
the memory controller is slow to take write data.

Configuration
-------------

Configuration requests (``CFG_RD``, ``CFG_WR``) read and write the registers below. They never snoop or reach DRAM.
``CFG_WR`` is answered by ``CFG_ACK`` and ``CFG_RD`` by ``CFG_DATA`` with the register value in ``rsp_data[31:0]``.
Both responses have ``rsp_htid`` 0 and a single transfer, and so has ``REJECT``, which answers every reserved opcode
and changes nothing.

.. list-table:: Configuration registers (32 bits, index in ``req_addr[3:0]``)
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Meaning
   * - 0
     - ``ID``
     - read only
     - ``32'h4841_00A0`` (A0), ``32'h4841_00B0`` (B0)
     - Block (``"HA"`` in bits 31 to 16) and revision (bits 7 to 0)
   * - 1
     - ``SCRATCH``
     - read and write
     - 0
     - No function
   * - 2
     - ``MC_ERRORS``
     - read, any write clears
     - 0
     - Memory-controller answers with status ``ERROR`` or the reserved status 3, saturating at ``32'hFFFF_FFFF``.
       A0 also counts ``CANCELLED``
   * - 3
     - ``LOST_WRITES``
     - read, any write clears
     - 0
     - Dirty lines lost to a memory-controller reset, saturating at ``32'hFFFF_FFFF``
   * - 4
     - ``REQUESTS``
     - read, any write clears
     - 0
     - Read and writeback requests accepted on ``req_``, wrapping at 2\ :sup:`32`
   * - 5 to 15
     - none
     - read gives 0, writes ignored
     -
     -

``REQUESTS`` counts a read or writeback when it leaves the request input for its slice. A configuration request acts
when the configuration unit takes it, which may be some cycles after it left the input. A ``CFG_RD`` of ``REQUESTS``
therefore counts every read and writeback accepted before it, and may also count those accepted after it up to the
cycle of its ``CFG_DATA``. When no request is accepted in that interval, the count is exact. A clearing write clears
the count at the same point. Configuration requests and reserved opcodes are not counted. ``MC_ERRORS`` and
``LOST_WRITES`` count events that are not ordered with the request channel. An answer is counted in ``MC_ERRORS``
within 8 ``core_clk`` cycles of its beat on ``mcrd_``. When a clearing write and an increment of the same register
fall in the same cycle, the write wins and the increment is lost.


Where requests meet
===================

Same line and same bucket
-------------------------

Requests of one bucket are served one after the other in their order of acceptance on ``req_``. A request starts
(snoop, ``READ`` or ``WB_GRANT``) only when the request before it in the bucket has finished its part, which is:

- for a read, its ``COMP_ACK`` has arrived and, after a ``DIRTY`` snoop, its ``WRITE`` has been passed on towards the
  memory controller;
- for a writeback, its ``WRITE`` has been passed on, or its line arrived ``STALE``.

As a result, the snoop of a later request to a line never overtakes the data of an earlier requester, and a later
``READ`` of a line never reaches ``mcreq_`` ahead of an earlier ``WRITE`` of it. Requests to different lines of one
bucket are serialized too, although nothing requires it.
Requests in different buckets or slices are independent, and the order of their transfers on every channel is free.
Within a slice, requests waiting to start and entries waiting to complete are each served round robin.

Tracker entries and slots
-------------------------

An HTID is used for a new request only after the transaction that held it has ended. A read ends once its snoop
response, its ``wb_`` line (after ``DIRTY``), its ``READ``'s answer (when one was sent) and its ``COMP_ACK`` have all
arrived, its response has been sent, and its ``WRITE`` has been passed on. A writeback ends once its line has
arrived and its ``WRITE`` has been passed on. A transaction whose line is forwarded ends only when the read that
receives it has taken or dropped the line. So a snoop response, a ``wb_`` line, a ``COMP_ACK`` or a
memory-controller answer that belongs to an HTID always belongs to the transaction that holds it, and a late answer
never lands in a new transaction.

An entry is free again, and can take a new request of its slice, at most 1,600 ``core_clk`` cycles after the last of
these events, counting an event at the ports from its transfer. The bound holds whatever the readies of the
channels, and most of it is the wait behind the other entries of the slice and their work.

A tag follows the same rule at the memory controller. It is used for a new ``READ`` only after the previous ``READ``
with that tag has been answered and the block no longer needs its data, which is after the ``COMP_ACK`` of the read
whose response used the data, or at once for an answer that is dropped or is ``ERROR``. A memory-controller reset
adds one case, given in `Memory-controller request channel`_. A ``CANCEL`` for the previous ``READ`` reaches
``mcreq_`` before the new ``READ`` or not at all.

Snoop response, writeback data and memory-controller answer
-----------------------------------------------------------

For one read, the snoop response (S), the two beats of the ``wb_`` line after ``DIRTY`` (W) and the answer of the
``READ`` (M) may arrive in any order. S and M may also fall between the two beats of W. The table gives the outcome
of every order. "After" names the arrivals that the response waits for. Whether a response waits for an answer that
it does not use is free, and so is the time at which a dropped answer arrives.

.. list-table:: Outcome by snoop result, answer status and order of arrival
   :header-rows: 1

   * - Snoop
     - Orders
     - M is ``OK``
     - M is ``ERROR``
     - M is ``CANCELLED`` (B0)
   * - ``CLEAN``
     - S M, M S
     - ``DATA_*`` with the DRAM line, after S and M
     - ``ERROR``, after S and M, ``MC_ERRORS`` counts one
     - does not occur, since no ``CANCEL`` follows ``CLEAN``
   * - ``DIRTY``
     - S W M, S M W, W S M, W M S, M S W, M W S
     - ``DATA_*`` with the ``wb_`` line, after S and W, answer dropped, ``WRITE`` of the line
     - ``DATA_*`` with the ``wb_`` line, after S and W, ``WRITE`` of the line, ``MC_ERRORS`` counts one
     - only in S W M, S M W and W S M: ``DATA_*`` with the ``wb_`` line, after S and W, ``WRITE`` of the line,
       ``MC_ERRORS`` unchanged
   * - ``CLEAN``, forwarded
     - S
     - ``DATA_*`` with the forwarded line, after S
     - no ``READ`` is sent
     - no ``READ`` is sent
   * - ``DIRTY``, forwarded
     - S W, W S
     - ``DATA_*`` with the ``wb_`` line, after S and W, ``WRITE`` of the line
     - no ``READ`` is sent
     - no ``READ`` is sent

A ``CANCELLED`` answer always follows the ``DIRTY`` message, because the ``CANCEL`` does, so the requester of a
cancelled read always gets the ``wb_`` line. A ``CANCELLED`` answer to a ``READ`` that no ``CANCEL`` named is outside
the protocol. B0 then takes it as in the ``ERROR`` column (a read whose snoop returned ``CLEAN`` gets ``ERROR``) but
does not count it in ``MC_ERRORS``.

Writebacks overtaken by snoops
------------------------------

A cache that sends a writeback may lose the line to a snoop before the writeback is served. This happens when a
read of the same line was accepted before the writeback. The read's snoop finds the line in the cache's writeback
buffer. The cache answers ``DIRTY``, sends the line on ``wb_`` and marks the line taken, so a later snoop of that
line is answered ``CLEAN``. The block returns it to the reader and writes it to DRAM.
When the writeback is then served, the cache no longer holds valid data and answers ``WB_GRANT`` with a ``STALE``
line. Nothing is written, so DRAM keeps the newer line, which the reader may even have modified and written back by
then. A writeback accepted before the read is served first and its ``DATA`` line goes to DRAM. The read then finds
the cache clean and receives the written line, by forwarding when it is the next request of the bucket and from DRAM
otherwise.

Writes and later reads at the memory controller
-----------------------------------------------

The block never sends a ``READ`` of a line ahead of a ``WRITE`` of that line that an earlier request caused. The
memory controller performs same-line accesses in their order of acceptance. Together these make a ``READ`` return
the most recent line written by the block. The speculative ``READ`` of a dirty read goes out before that read's own
``WRITE`` and returns the older DRAM line, which is dropped.

Configuration and data
----------------------

Configuration responses are not ordered against data responses. A data response of a read accepted before a
``CFG_RD`` may come after the ``CFG_DATA``, and the other way round, but never between the two beats of a data
response. Configuration requests do wait in the request order at the input, so a ``CFG_RD`` accepted after a
``CFG_WR`` sees the write.


Resets
======

Each domain has its own reset. Both are asserted asynchronously and released through a synchronizer in the block.
Both clocks must run while either reset is asserted, and a reset must be held low for at least 8 rising edges of its
own clock. The neighbours on each domain's ports are reset with it. The stop is reset with ``core_rst_n`` and the
memory controller with ``mc_rst_n``, so no message from before a reset arrives on that domain's ports after it.

From the second rising edge of a domain's clock after its reset is asserted, and until the block is ready again, the
ports of that domain accept nothing (ready at 0) and offer nothing (valid at 0). The outcome of a transfer in the
cycle in which its domain's reset is asserted is not defined.

.. list-table:: Ports during and after a reset
   :header-rows: 1

   * - Ports
     - ``core_rst_n`` alone
     - ``mc_rst_n`` alone
   * - ``req_``, ``wb_``
     - ready 0 until the memory-controller side has drained (below), then normal
     - normal
   * - ``snp_req_``, ``rsp_``
     - valid 0 until released, no message of a transaction from before the reset
     - normal, reads in flight may answer ``ERROR``
   * - ``snp_rsp_``
     - ignored during the reset
     - normal
   * - ``mcreq_``
     - requests issued before the reset are sent complete or not at all, nothing new until realigned
     - valid 0 until realigned
   * - ``mcrd_``
     - answers to ``READ`` requests sent before the reset are taken and discarded
     - ignored during the reset
   * - ``mcwd_``
     - lines of ``WRITE`` requests already accepted are sent
     - valid 0 until realigned

Core-domain reset alone
-----------------------

``core_rst_n`` clears every tracker entry, slot, queue, credit and configuration register of the core domain. All
transactions are forgotten and get no response. The memory-controller side keeps running. It starts no request on
``mcreq_`` after the fourth ``mc_clk`` edge that follows the assertion. A request already offered on ``mcreq_``
stays offered until it is accepted, and every ``WRITE`` accepted on ``mcreq_`` still gets its line on ``mcwd_``.
Answers to the ``READ`` requests accepted before the reset keep arriving on ``mcrd_`` and are discarded. A testbench
must therefore accept each request issued before the reset either in full (a ``WRITE`` with its line) or not at all.
Answers that are discarded are not counted in ``MC_ERRORS``. After the reset, a line holds the data of its last
``WRITE`` accepted on ``mcreq_``, or its earlier DRAM data if there was none. Modified lines in the caches are lost
with the stop.

A ``CANCEL`` (B0) is treated like any other request. One already offered on ``mcreq_`` stays offered until it is
accepted, and the others are dropped. A ``READ`` from before the reset may therefore be answered ``CANCELLED``, and
that answer is discarded like the others and ends the ``READ`` for the drain below.

After ``core_rst_n`` is released, ``req_ready`` and ``wb_ready`` stay at 0 until the memory-controller side has
drained: no request is left offered on ``mcreq_``, no ``READ`` accepted on ``mcreq_`` is unanswered and no line is
owed on ``mcwd_``. A request offered at the reset is therefore accepted first, and a ``READ`` accepted then is
answered before the drain ends, so no tag is ever outstanding twice. The crossings are then realigned, and the block takes requests
as after power-up. A request offered in the first cycle after the release waits for ``req_ready`` and is then
served normally.

Memory-controller reset alone
-----------------------------

``mc_rst_n`` resets the memory-controller side. The core side keeps running and keeps taking requests. It flushes
its side of the crossings and holds them until both sides have seen each other leave the reset. ``mcreq_`` and
``mcwd_`` offer nothing, and ``mcrd_`` is ignored, until then.

Reads in flight at the reset, and reads issued while the crossings are held, are answered as follows:

- A read whose ``DIRTY`` line arrives on ``wb_`` gets ``DATA_*`` with that line, as always.
- A forwarded read with a ``CLEAN`` snoop gets the forwarded line, as always.
- A read with a ``CLEAN`` snoop whose ``READ`` was not sent, or was not answered before the reset, gets ``ERROR``.
- A read with a ``CLEAN`` snoop whose ``READ`` was answered ``OK`` shortly before the reset gets either the DRAM
  line or ``ERROR``. Which one is free, because it depends on whether the answer crossed before the core side saw
  the reset.

An ``ERROR`` answer shortly before the reset may be left out of ``MC_ERRORS``.

Every read still gets exactly one response, and a ``DATA_*`` response always carries the right line. Entries are
freed only after their own snoop response, ``wb_`` line and ``COMP_ACK``, as in normal operation. The reset frees
the tag of every ``READ`` whose answer the block has not taken, and a new ``READ`` may take it after the
realignment. A tag whose answer was taken stays held until the ``COMP_ACK`` or ``DIRTY`` of its read, as at other
times.

A dirty line (from a ``DATA`` writeback or a ``DIRTY`` snoop) is lost when its ``WRITE`` and both beats of its line
have not all transferred before the reset, or when it reaches the crossing while the crossings are held. Every lost
line counts one in ``LOST_WRITES``. A testbench can therefore check that ``LOST_WRITES`` equals the number of dirty
lines taken on ``wb_`` less the number of ``WRITE`` requests whose line fully transferred on ``mcwd_``. The equation
holds only while no dirty line is inside the block. A line stays inside from its ``wb_`` transfer until its ``WRITE``
and both beats have transferred, which can take some cycles after the writeback or read has otherwise finished.

The crossings are realigned at most six ``mc_clk`` periods and twelve ``core_clk`` periods after ``mc_rst_n`` is
released, which is under 20 ``core_clk`` cycles at 1111 ps and at 1000 ps, and ``READ`` requests are sent again. A
request accepted on ``req_`` in the first cycle after the release is served normally, and it gets ``ERROR`` only when
its ``READ`` is issued before the realignment ends.

From revision B0 on, the reset drops every ``CANCEL`` that has not been accepted on ``mcreq_``, and none is sent
later for a ``READ`` sent before the reset. After the realignment a ``CANCEL`` names only a ``READ`` sent since, so
a tag taken again by a new ``READ`` is never cancelled by a ``CANCEL`` meant for its old ``READ``.

Both resets
-----------

With both resets asserted, the block starts as at power-up. The two resets may be released in either order. The
block takes requests once both are released and the crossings are realigned. The configuration registers hold their
reset values.


Throughput and latency
======================

The testbench measures the figures below, the last three from revision B0 on. Each is printed as a ``FIGURE`` line
by the run named in the table.

.. list-table:: Measured figures
   :header-rows: 1

   * - Figure
     - Run
     - Goal
     - Definition
   * - ``mc_cycles_per_read``
     - ``workload``
     - at most 2.0
     - The ``mc_clk`` cycles from the last beat of the first line to the last beat of the last line of any 1,025
       consecutive lines answered at ``mcrd_`` while the workload keeps reads offered, divided by 1,024
   * - ``core_cycles_per_request``
     - ``workload``
     - at most 1.0
     - The ``core_clk`` cycles from the first to the last transfer of a burst of 200 read requests on ``req_``,
       both included, divided by 200
   * - ``spec_read_core_cycles``
     - ``latency``
     - at most 7
     - The core edge at which the ``READ`` of an uncontended read is written into the memory-controller request
       crossing, counted from the edge that accepts the request on ``req_`` as edge 1
   * - ``cancel_candidates``
     - ``workload``
     - at least 128
     - Reads of the cancel phase that sent a ``READ`` and whose ``DIRTY`` transferred on ``snp_rsp_`` before, or
       less than 16 ``core_clk`` cycles after, the last beat of that ``READ``'s answer on ``mcrd_``
   * - ``cancels_sent``
     - ``workload``
     - at most ``cancel_candidates``
     - ``CANCEL`` requests transferred on ``mcreq_`` in the cancel phase
   * - ``cancels_effective``
     - ``workload``
     - at most ``cancels_sent``, at least ``cancel_candidates``
     - Answers with status ``CANCELLED`` on ``mcrd_`` in the cancel phase

In the workload run, the testbench keeps reads of distinct lines in all four
slices offered on ``req_``, answers every snoop ``CLEAN``, returns ``COMP_ACK`` within a few cycles of each response,
holds ``rsp_ready``, ``mcreq_ready`` and ``mcwd_ready`` at 1, and its memory controller answers in order of
acceptance with one beat per ``mc_clk`` cycle. One line per two ``mc_clk`` cycles is the full rate of the
subchannel. The block holds it while a tag lives, from its ``READ`` to the ``COMP_ACK`` of the read that used it, for
less than 128 ``mc_clk`` cycles, because each slice owns 16 tags and gets one read in four.

``core_cycles_per_request`` uses reads of distinct lines offered back to back, with request i addressed to slice i
modulo 4 and the environment as in the workload. The 200 reads fit in the 256 tracker entries, so they are all
taken while their ``READ`` requests wait for tags.

The cancel phase follows the burst in the workload run. It offers 512 reads of distinct lines back to back, request
i addressed to slice i modulo 4. Every fourth read of each slice finds its line held modified by a requester other
than its reader, so that 128 snoops return ``DIRTY``, 32 in each slice. Every snoop is answered within 10 ``core_clk`` cycles, ``mcreq_ready`` and
``mcwd_ready`` are held at 1, and the memory controller starts no answer earlier than 400 ``mc_clk`` cycles after it
accepted the ``READ``. It drops every ``READ`` whose answer has not begun when its ``CANCEL`` is accepted, and
answers ``CANCELLED`` at once. The goals of the three figures are derived in Eider-HA plan, section Revision B0.

``spec_read_core_cycles`` is measured on reads issued one at a time, each to an empty bucket in an idle block, with
the environment ready. The crossing write cannot be seen at the ports. The testbench measures instead the time d
from the core edge that accepts the request to the ``mc_clk`` edge at which ``mcreq_valid`` rises for its ``READ``.
That edge is the K-th ``mc_clk`` edge after the crossing write, with K = 3 (two synchronizer stages, then the
``mcreq_`` flops), counting the first ``mc_clk`` edge strictly after the core edge of the write as 1. Because the two
clocks are asynchronous, an ``mc_clk`` edge that coincides with that core edge may count either way.

The figure is then ``1 + floor((d_min - (K - 1) * 1250 ps) / 1111 ps)``, where d_min is the smallest d over at least
16 such reads whose acceptance edges are spread over the phase of ``mc_clk``. The result is never below the true
value, and it equals the true value once one of the reads has its crossing write less than 1111 ps before the next
``mc_clk`` edge, which eight reads in nine do.
