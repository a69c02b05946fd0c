==========================
Eider-HA integration notes
==========================

Eider-HA is delivered as a hard block for the SoC, which places one instance per DDR5-6400 subchannel. Each instance
sits between one interconnect stop and one memory controller. Its ports, protocols and reset behaviour are specified
in Eider-HA interface, and its construction in Eider-HA plan. These notes give what the SoC must provide around the
block, and the assumptions that the block's sign-off makes about it.


Neighbours
==========

Interconnect stop
-----------------

The stop drives the request, snoop response and writeback data channels, and takes snoop requests and responses. The
block relies on these rules:

- The stop is reset with ``core_rst_n``, so that no message of a transaction from before a core-domain reset
  reaches the block afterwards.
- It returns exactly one ``CLEAN`` or ``DIRTY`` for every snoop, and after ``DIRTY`` the line on ``wb_`` with status
  ``DATA``.
- The requester of every read returns ``COMP_ACK`` once it holds the response, also after ``ERROR``. Requests to the
  same bucket wait for it.
- A cache snooped while its line sits in its writeback buffer answers ``DIRTY`` with that line and marks it taken.
  It answers a later snoop of the line ``CLEAN``, and the ``WB_GRANT`` of its writeback with a ``STALE`` line.
- A cache snooped while its own read of the line is outstanding, and that holds no copy, answers ``CLEAN``.
- ``snp_req_ready`` and ``rsp_ready`` must rise within a bounded time whatever the block does on ``req_`` and
  ``wb_``. The block frees its resources only through these channels, so a stop that holds them for its own request
  to be accepted can deadlock.

Memory controller
-----------------

The memory controller takes requests and write data and returns read data. The block relies on these rules:

- The memory controller is reset with ``mc_rst_n``, so that no answer to a ``READ`` from before a memory-controller
  reset arrives afterwards.
- It answers every ``READ`` exactly once, with two ``OK`` beats or one ``ERROR`` beat, in any order among reads, and
  answers ``CANCELLED`` only to a ``CANCEL``.
- It performs accesses to one line in their order of acceptance on ``mcreq_``, so a ``READ`` accepted after a
  ``WRITE`` of the same line returns the written data. The block completes a dirty line when its ``WRITE`` is passed
  on and relies on this order for every later read of the line.
- It pairs the lines on ``mcwd_`` with the ``WRITE`` requests in their order. It may stop accepting requests while it
  waits for the line of an accepted ``WRITE``, but it must accept a ``WRITE`` without its line, which is offered only
  after the ``WRITE``.
- ``mcreq_ready`` and ``mcwd_ready`` must rise within a bounded time whatever happens on ``mcrd_``.
- From revision B0 on, it removes a ``READ`` still queued when its ``CANCEL`` is accepted and answers ``CANCELLED``,
  and ignores a ``CANCEL`` for a ``READ`` already performed, whose data answer stands.

When the memory controller loses writes in its own reset, the block cannot know. ``LOST_WRITES`` counts only the
lines that the block itself could not deliver.


Clocks and resets
=================

``core_clk`` is the stop's clock and ``mc_clk`` the memory controller's. The block assumes no phase relation between
them. It does assume that ``core_clk`` is no slower than ``mc_clk``, for the reason given in Eider-HA interface,
section Ports. Both pins are on the south edge, and each feeds its own clock tree inside the block. The port budgets
of Eider-HA interface, section Ports, assume that the clock at each pin is aligned with the clock of the neighbour's
flops on that channel.

Both resets are active low and may be asserted at any time without regard to either clock. Both clocks must run
while either reset is asserted, for the length that Eider-HA interface, section Resets, requires. The two resets may
be released in either order. The SoC must reset each neighbour with the block's reset of its domain:

.. list-table:: Resets of the neighbours
   :header-rows: 1

   * - Block reset
     - Must also reset
     - Because
   * - ``core_rst_n``
     - the interconnect stop's side of this block's channels
     - the block forgets every transaction, and a late snoop response, ``wb_`` line or ``COMP_ACK`` would land in a
       new transaction
   * - ``mc_rst_n``
     - the memory controller
     - the block reuses every tag after the reset, and a late answer would land in a new read

A core-domain reset alone may leave the memory controller working on reads and writes of the block. The block takes
those answers and sends the owed lines itself before it accepts new requests, so the memory controller needs no
reset then.


Scan
====

The block has full scan with 34 chains, each of one clock domain and at most 1,000 flops. ``scan_en`` at 1 selects
shift, in which both clocks run from their own pins at the shift period of Eider-HA plan, section Timing budgets. ``scan_en`` also opens every clock gate. The reset
synchronizers are not on the chains, so the test controller must hold both resets inactive during shift.

.. list-table:: Scan chains by pin
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Clock
   * - 0 to 19
     - five per slice, slice s on bits 5s to 5s+4
     - ``core_clk``
   * - 20 to 32
     - top
     - ``core_clk``
   * - 33
     - top
     - ``mc_clk``

``scan_out`` has no function outside shift mode.


Power
=====

The block has one supply, VDD and VSS, and no power domains. The top carries its power on straps on M7, M8 and M9
over the whole die, and its M7 straps join the slices' grids. The SoC feeds the block through points on the M9
straps, and the block's IR-drop analysis models the SoC as ideal sources at those points, 21.6 um apart across the die
and 43.2 um apart along the straps (90 a rail on the 389.88 x 194.94 um die). The M9 straps of each rail are 10.8 um
apart, so the points lie on every second strap. The 3% static drop allowed per rail is the block's own,
from the M9 points to the cells, shared as 2.5% in the top and 0.5% in each slice. The drop of the SoC's grid above
M9 is outside it.

The IR-drop analysis counts each SRAM macro's current as its Liberty power under the workload plus the
specification's estimate for that macro (4 mW per ``fakeram7_64x256``, 2.5 mW per ``fakeregfile_128x64`` and 1.5 mW
per ``fakeregfile_64x64``). The analysis therefore draws more macro current than the estimates alone, 6 to 7.5 mW a
macro in place of 1.5 to 4 mW, so the drop figures bound the specification's case from above.

The block routes signals on M1 to M7 and uses M8 and M9 for power only, over its whole area, so the SoC must route
no signal over it.


Hand-off
========

The Makefile builds the views that the SoC needs: GDS, LEF, Liberty for each sign-off corner, the netlist, SPEF and
the SDC of the functional and shift modes. Figures that rest on the typical-only timing of the SRAM macros are
estimates, and the sign-off reports say where they enter.
