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
section Ports. Both pins are on the south edge, and each feeds its own clock tree inside the block.

The port budgets of Eider-HA interface, section Ports, count from the mean clock arrival at the block's registers,
as the constraints and the hand-off SDC do (see `Hand-off SDC`_). The neighbours' flops on each channel must
therefore be clocked together with the block's registers, so each clock must reach its pin early by the block's
insertion delay, which is the hand-off SDC's mean arrival of that clock at each corner. An SoC that aligns the pins
with the neighbours' flops instead loses that delay, about 420 ps of ``core_clk`` at the slow corner on A0 and B0,
from every output budget and from the hold margin at every input.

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
     - the block reuses the tag of every unanswered ``READ`` after the reset, and a late answer would land in a new
       read

A core-domain reset alone may leave the memory controller working on reads and writes of the block, and may leave a
request offered on ``mcreq_``. The block keeps that request offered until it is accepted, takes the answers and sends
the owed lines itself before it accepts new requests, so the memory controller needs no reset then. Because
``req_ready`` stays at 0 until the offered request has been accepted, the memory controller must raise
``mcreq_ready`` during this drain as at any other time.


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
and 43.2 um apart along the straps (90 a rail, the same points on release 1.1's 385.02 x 192.51 um die as on
release 1.0's 389.88 x 194.94 um). The M9 straps of each rail are 10.8 um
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

``make views`` writes the views of both levels of one revision into ``build/views/<revision>/<level>``. It reads
the revision's built levels and never builds them: ``VIEWS_REVISION`` names the revision (A0 by default) and
``VIEWS_FROM`` the build folder that holds its ``ha_slice`` and ``eider_ha`` folders, so that B0 is handed off
with ``make views VIEWS_REVISION=B0 VIEWS_FROM=<B0's build folder>``; ``make signoff`` makes the views of both
revisions and of the 1 GHz grade (``build/views/B0_1GHZ``).

Release 1.1 replaces the views of release 1.0 for both revisions. Run release-1-1 made them from commit fc79531, and
all three checks passed for both revisions: the LEF pin check (987 pins and 1,027 shapes of the slice, 1,342 pins and
1,411 shapes of the top, no mismatch), the top's Liberty against flat timing (42 arcs within 10 ps at both corners)
and the hand-off SDCs against the project's constraints (within 0.012 ps at every port without the reconvergence
credit; with it, outputs lower by up to 25.8 ps in the slice and 42.4 ps in the top on A0, 19.5 ps and 36.3 ps on
B0). The tables below give the detail of release 1.0's views: run release-1 (built from aacca8b), run views-4 (the
Liberty check on those views) and run handoff-sdc-1, which made the SDCs and their check on release-1's build of both
revisions. The mean clock arrivals of release 1.1 are written in its own SDC files.

Release 1.1.1 replaces B0's views of release 1.1; A0's are the same. Run release-1-1-1 made them from commit
4457cae, and all three checks passed for both revisions, with the same pin and Liberty figures. B0's hand-off SDCs
match the project's port slacks within 0.009 ps without the reconvergence credit; with it, outputs are lower by up
to 19.5 ps in the slice and 54.7 ps in the top at the slow corner (at ``scan_out[25]``, against 36.3 ps in release
1.1). Why that one scan output moved was not read.

.. list-table:: Views of each level
   :header-rows: 1

   * - View
     - Files
     - How it is made
     - Checked against
   * - GDS
     - ``<level>.gds``
     - copied from the final stage: the slice's written with the cells' GDS, the top's merged from its DEF with the
       cells' and the slice's GDS
     - the final stage's file, byte for byte (the sign-off's DRC and LVS check that file)
   * - LEF
     - ``<level>.lef``
     - the abstract of the routed database at the slow corner, less every obstruction that lies within a pin
       shape of its layer (26 in the top, so that a router that lands on a pin sees no foreign shape there); the
       slice's from its abstract stage, the top's from its final database
     - the level's DEF: pin names, directions, uses, layers and shapes, every shape within the die (PASS for
       both revisions in release-1, 987 pins and 1,029 shapes of the slice, 1,342 pins and 1,412 shapes of the top)
   * - Liberty
     - ``<level>_{slow,typical,fast}.lib``
     - a timing model of the routed database on its extracted wires, one corner a session, from the functional
       constraints without their driving cell, which the SoC's own driver replaces
     - the top's, at the slow and fast corners: 14 ports against flat timing of the top with the four slices'
       netlists and SPEF (PASS for both revisions in views-4, see below)
   * - Netlist
     - ``<level>.v``
     - copied from the final stage, without taps and fillers
     - the final stage's file, byte for byte (the sign-off's equivalence and LVS check that file)
   * - SPEF
     - ``<level>.{slow,typical,fast}.spef``
     - extracted from the routed database, one file for each corner
     - the top's against the final stage's SPEF: 37 of 3.6 million lines differ slightly in value (run views-1)
   * - SDC
     - ``<level>.<mode>.<corner>.sdc``, for the modes ``func`` and ``shift`` and the three corners
     - the project's constraints of the mode, with the mean clock arrivals measured on the final layout at the
       corner written in as numbers (see below)
     - the project's constraints: the worst setup and hold slack of every port, timed on the final layout at the
       slow and fast corners (PASS for both revisions and both modes in handoff-sdc-1)

The platform's extraction rules hold a single corner, so the three SPEF files of a level carry the same parasitics.
The slice's three files are one extraction. The top is extracted once in each corner's session. In views-1 its typical and fast files
and the final stage's SPEF each differ from the slow file in 37 of 3.6 million lines, slightly in value.

The Liberty views carry the SRAM macros' typical-only timing at every corner, so arcs through a register file or
RAM are estimates. The timing model also leaves out path exceptions with ``-through`` or ``-to``, which the model
generator warns may make the model too tight. Only the functional mode has a Liberty view.

Hand-off SDC
------------

The project's constraints (``constraints/<level>.<mode>.sdc``) count every port budget from the mean clock arrival
at the level's registers. They take it from ``at_mean_arrival`` of the sign-off helper, which finds the register
nearest the mean on the layout being timed and returns it as a ``-reference_pin``. The SoC's timer has no such
procedure, so the views carry one SDC for each level, mode and corner in which measured numbers take its place. Each
is the project's file of that mode line for line, except that:

- the helper is not sourced;
- the mean arrival of each clock and its spread at that corner are set as numbers in ps;
- each port delay is a plain delay against its clock, the project's budget counted from the clock's late or early
  arrival.

The timer reads a reference pin as the clock at that register, derated as every clock path is. The latest data
therefore counts from the register's late arrival and the earliest data from its early arrival. The spread is half
the difference between the two at the register nearest the mean, so the hand-off SDC counts as follows.

.. list-table:: Port delays of the hand-off SDC
   :header-rows: 1

   * - Delay
     - Project's constraints
     - Hand-off SDC
   * - input ``-max``
     - budget after the reference register's late arrival
     - budget + mean + spread
   * - input ``-min``
     - 0 after its early arrival
     - mean - spread
   * - output ``-max``
     - budget before its early arrival
     - budget - (mean - spread)
   * - output ``-min``
     - 0 before its late arrival
     - -(mean + spread)

``make views`` measures the numbers on the final layout with the views' SPEF of the corner, after the project's
constraints of the mode have been read behind the built tree, one corner a session. The top is timed on the slice's
views. The mean is taken over every register that the clock reaches on its rising edge, each midway between its
early and late arrival. Macros (the slices, seen from the top) and clock gates are left out, as the helper leaves
them out. The shift mode gave the same numbers as the functional mode in handoff-sdc-1.

.. list-table:: Mean clock arrival and spread in run handoff-sdc-1 (ps)
   :header-rows: 1

   * - Revision, level and clock
     - slow
     - typical
     - fast
   * - A0 ``ha_slice``, ``core_clk``
     - 250.41, 21.38
     - 178.45, 14.77
     - 137.85, 11.15
   * - A0 ``eider_ha``, ``core_clk``
     - 420.50, 29.89
     - 300.57, 20.99
     - 231.82, 15.68
   * - A0 ``eider_ha``, ``mc_clk``
     - 292.62, 20.30
     - 209.83, 15.16
     - 161.87, 11.06
   * - B0 ``ha_slice``, ``core_clk``
     - 280.60, 23.12
     - 197.52, 16.13
     - 150.84, 11.49
   * - B0 ``eider_ha``, ``core_clk``
     - 419.33, 30.52
     - 298.50, 19.87
     - 229.34, 15.57
   * - B0 ``eider_ha``, ``mc_clk``
     - 312.64, 20.76
     - 224.06, 14.95
     - 172.97, 11.39

One part of the project's timing cannot be written as a number. At an output, the project's constraints capture on
the reference register's clock path, which shares the upper part of the tree with the launching register's path, and the
timer credits the clock reconvergence pessimism of the shared part. The hand-off SDC counts from the clock edge at
the pin and earns no such credit. Its output slacks are therefore lower than the sign-off's by that credit, up to
46 ps in the slice and 42 ps in the top at the slow corner. At inputs the timer gives no credit with either file, and
the slacks agree. The hand-off SDCs are thus exact at inputs and conservative at outputs.

``make views-check-sdc`` holds each hand-off SDC of the slow and fast corners to the project's constraints. It times
the level twice, once with each file, on the same layout and SPEF, and reads the worst setup and hold slack of every
port but the clock pins. Without the reconvergence credit, every slack must agree within 1 ps. With it, as the
sign-off times, no hand-off slack may exceed the project's by more than 1 ps. The numbers are written to 0.01 ps, and
the register nearest the mean lay at most 0.004 ps from it, so the two files should agree to about 0.01 ps. The
tolerance of 1 ps leaves room for that and is still 20 times smaller than the error in a mean that the check was
seen to catch. A port missing from either result, an unread line or a missing result fails the check, and so does
``make views``.

.. list-table:: Hand-off less project slack in run handoff-sdc-1 (ps), both modes alike
   :header-rows: 1

   * - Level
     - Ports
     - Revision and corner
     - Without the credit, largest difference
     - With the credit, outputs
   * - ``ha_slice``
     - 984
     - A0 slow
     - 0.003
     - -42.0 to -15.0
   * - ``ha_slice``
     - 984
     - A0 fast
     - 0.010
     - -14.9 to -7.4
   * - ``ha_slice``
     - 984
     - B0 slow
     - 0.005
     - -46.0 to -15.9
   * - ``ha_slice``
     - 984
     - B0 fast
     - 0.005
     - -10.8 to -7.6
   * - ``eider_ha``
     - 1,338
     - A0 slow
     - 0.005
     - -36.7 to 0.0
   * - ``eider_ha``
     - 1,338
     - A0 fast
     - 0.011
     - -23.9 to 0.0
   * - ``eider_ha``
     - 1,338
     - B0 slow
     - 0.005
     - -42.3 to 0.0
   * - ``eider_ha``
     - 1,338
     - B0 fast
     - 0.003
     - -21.2 to 0.0

The hand-off SDCs keep the project's Tcl (``foreach``, ``expr`` and ``get_ports -filter "direction == input"``),
which the timer of the flow reads. A timer that takes plain SDC alone needs these lines expanded.

Liberty against flat timing
---------------------------

The top's Liberty is compared with flat timing at a clock and data slew of 40 ps and a load of 5.76 fF. Each
compared port is given a budget of 0 against its clock, and the clock uncertainty is set to 0, so that a slack reads
as the arc's value. The tolerance is 10 ps. The compared ports are ``req_ready``, ``snp_req_valid``,
``snp_req_addr[20]``, ``rsp_valid``, ``rsp_data[100]``, ``mcreq_valid`` and ``mcwd_data[7]`` (clock-to-output) and
``req_valid``, ``req_addr[20]``, ``snp_rsp_valid``, ``wb_data[100]``, ``rsp_ready``, ``mcrd_data[7]`` and
``mcreq_ready`` (setup). Their port registers all sit in the top, so none of the compared paths passes a slice or
an SRAM macro, and no figure below is an estimate.

The model generator writes the clock-to-output arcs without the constraints' derate and the setup arcs with it. A
timer that reads the view applies its own cell derate to the delay arcs, the clock tree path inside the view
included, and none to the setup arcs (run views-3). The SoC must therefore time the view under a cell derate equal
to the level's (0.95 early, 1.05 late). The check reads the view the same way: it links the view alone under a
wrapper with the level's clocks and cell derates, and compares each arc so timed with flat timing.

.. list-table:: Liberty view less flat timing in run views-4 (ps)
   :header-rows: 1

   * - Arcs
     - A0 slow
     - A0 fast
     - B0 slow
     - B0 fast
   * - Clock-to-output, late, 14 arcs of 7 outputs
     - 0.0 to +0.5
     - 0.0 to +0.3
     - 0.0 to +0.5
     - 0.0 to +0.3
   * - Clock-to-output, early, 14 arcs of 7 outputs
     - -0.8 to -0.3
     - -0.3 to -0.1
     - -0.8 to -0.3
     - -0.3 to -0.1
   * - Setup, 14 arcs of 7 inputs
     - -0.2 to 0.0
     - -0.2 to 0.0
     - -1.9 to +0.2
     - -2.0 to +0.2

The slice's views come from the same model generator. The top's sign-off reads them, and flat timing across the
levels came within 4 ps of that sign-off's worst setup and hold slack in run release-1 (A0: +70.6 against +74.5 ps,
+5.7 against +4.8 ps), but they were not compared arc by arc. Hold arcs of the top's inputs are not compared.


The 1 GHz grade
===============

Release 1.2 adds a speed grade of revision B0 for an SoC whose ``core_clk`` runs at 1 GHz. It is B0's RTL and B0's
synthesized netlists, placed and routed again for a 1000 ps core clock in B0's frame, so that the SoC can take either
part in the same place. Its sign-off configurations are ``ha_slice_1ghz`` and ``eider_ha_1ghz``, and ``make
views-grade`` writes its hand-off views into ``build/views/B0_1GHZ``, made as the views of the other revisions are
(see `Hand-off`_). The figures in this section are from run release-1-2 (commit 9ef9e95) unless another run is named.

What stays as in B0
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - The grade
     - How it was checked
   * - Footprint
     - die 385.02 x 192.51 um, slice 90.00 x 109.722 um, the slices at B0's origins
     - the revision comparison of run release-1-2 against B0: 0 differences in die and core at both levels
   * - Pins
     - every pin of B0 with the same name, direction, layer, shape and position, in the same order
     - the same comparison: 0 differences in the 987 pins of the slice and the 1,342 of the top; the sign-off's
       frozen check against B0's final layouts at both levels
   * - Macros
     - the 24 SRAM macros and the four slices at B0's origins and orientations
     - the same comparison: 0 differences in macro origins
   * - Supply grid and feed points
     - B0's straps and vias on every layer, the same 90 feed points a rail on M9
     - the same comparison: 0 differences in the supply wires and vias of both levels; the grade's sign-off
       configuration feeds the same points
   * - Port budgets
     - the specification's external delays in ps, as for A0 and B0 (Eider-HA interface, section Ports)
     - the sign-off's sdc check at ``eider_ha_1ghz``
   * - ``mc_clk``, scan and resets
     - ``mc_clk`` at 1250 ps, 34 chains on the same pins shifting at 10 ns, the same reset behaviour
     - the project's scan shift and reset checks on the grade
   * - Function
     - B0's RTL unchanged; at ``core_clk`` 1000 ps one request per core cycle, one 64-byte read per two MC cycles, the
       speculative read at the MC crossing at the 7th core edge
     - the sign-off's bench and equivalence checks at both grade configurations

What differs
------------

.. list-table::
   :header-rows: 1

   * - Item
     - B0
     - The grade
   * - ``core_clk`` period
     - 1111 ps
     - 1000 ps; the grade is signed off at 1000 ps only
   * - Clock trees
     - RVT buffers; strip registers at 444.0 ps (SS) and 236.8 ps (FF), slices' registers at 236.5 ps (SS)
     - LVT buffers at both levels; strip registers at 295.1 ps (SS) and 175.7 ps (FF), slices' registers at
       181.7 ps (SS); ``mc_clk`` registers at 201.2 ps (SS) against 295.7 ps
   * - SLVT cells
     - 0% at both levels
     - slice 310 of 23,665 cells (1.3%), top 568 of 38,189 (1.5%); limit 25%
   * - Power at sign-off, slice / top (bench workload at TT, with the macro estimates)
     - 32.0 / 190.8 mW
     - 35.2 / 208.1 mW
   * - Liberty and hand-off SDC
     - B0's views
     - the grade's own views; B0's may not stand in for them (below)

Clock. The grade's clock trees are built from LVT buffers at both levels, where B0's are RVT. A shorter tree leaves
more of the period to the reset pins, whose bound is one core period counted without clock latency, and the two
reset synchronizers stand at the foot of the strip right above their pins (Eider-HA plan, section The 1 GHz grade).
The slices' tree is LVT as well, because slices with RVT trees under an LVT strip moved 23 ps against the strip
between the slow and the fast corner (record grade-place-1). The SoC sees the change in the clock arrival at the
block's registers, which the grade's Liberty views and hand-off SDCs carry.

Power. The grade draws more than B0 at the same workload and corner: its clock is faster and its SLVT cells and
LVT trees leak more. ``make grade-power`` splits each level's sign-off power into what the cells and the macro views
give and the leakage by threshold voltage . The cells and macro views of the grade's slice draw 21.66 mW against B0's 19.99 mW and
those of the top 49.44 against 46.81 mW, mostly internal power of the faster clock. The SLVT cells leak 5.4 uW in a
slice and 9.6 uW in the top at TT, under 2% of each level's leakage, which the macros' views dominate. The IR-drop analysis scales the specification's macro
estimates to 1 GHz (4.5, 2.8 and 1.7 mW a macro) and gives a summed static drop of 2.29% on VDD and 1.81% on VSS (top 1.96% and 1.48%, slice 0.33% and 0.33%), within the 3% per rail.

SLVT. Setup repair alone chose SLVT cells, on endpoints with negative slack, after placement, after the tree and in
the ECO rounds; hold repair took RVT cells only. The share is read after every stage. It was highest after the slice's tree (2.46%) and
at the top's placement (1.94%), and ended at 1.31% and 1.49% (record grade-place-1). Each SLVT cell has the same
footprint as its RVT twin, so the share changes no placement.

Liberty timing and constraints. Every arc of the grade's Liberty views differs from B0's, since every cell is placed
again and its trees are faster, so the SoC must time the grade with its own views and hand-off SDCs. The SDCs are
written from the grade's constraints (``constraints/*_1ghz.*.sdc``), which set the core period once and derive every
bound from it: a synchronizer input 900 ps, a FIFO word and a reset pin one core period, the slice ports half of it.
The port budgets at the block's pins stay the specification's. The grade's views passed the same three checks as B0's: the LEF pins (987 pins of the slice
and 1,342 of the top, 0 mismatches), the top's Liberty against flat timing (42 arcs within 10 ps at the slow and
fast corners) and the hand-off SDCs against the grade's constraints (within 0.007 ps at every port without the
reconvergence credit).

.. list-table:: Mean clock arrival and spread written into the grade's hand-off SDCs (ps), run release-1-2
   :header-rows: 1

   * - Level and clock
     - slow
     - fast
   * - ``ha_slice``, ``core_clk``
     - 181.69, 16.20
     - 108.92, 8.75
   * - ``eider_ha``, ``core_clk``
     - 295.06, 21.81
     - 175.71, 12.65
   * - ``eider_ha``, ``mc_clk``
     - 201.24, 16.14
     - 124.84, 9.28

Reconvergence credit. B0's ``scan_out[25]`` lost 54.7 ps against the project's constraints in release 1.1.1, where
release 1.1 showed 20.6 ps. Record crpr-scan-out-1 traced it: the project's constraints count every port budget
from the register whose clock arrival lies nearest the mean, and at an output that register ends the capture clock
path, so the credit is the late less the early arrival at the last pin that both clock paths share. Release 1.1.1's
clock gate trim moved the mean by 0.4 ps, and the choice moved to a register behind the same clock gate as the
register that drives ``scan_out[25]``, so the two paths part 357 ps into the tree instead of 153 ps. The credit is
the project's constraints' own: it does not exist for the SoC, whose clock meets the block at the pin, and the
hand-off SDC, which earns none, is lower than the sign-off by that much and stays on the safe side. The grade's outputs carry the same kind of credit, by the same mechanism, but less of it. In
the grade the ``mc_clk`` reference register at the slow corner is ``u_write_data_sender.mcwd_data[10]`` itself, so
at ``mcwd_data[10]`` launch and capture share the whole clock path and the credit is the whole late less early
arrival at that register, 32.3 ps; the other ``mcwd_data`` outputs follow at 32.1 ps, ``req_ready`` has 24.1 ps and
``scan_out[25]`` 16.7 ps. The hand-off SDC of the grade's top is therefore lower than the sign-off by up to 32.3 ps
at the slow corner and 13.2 ps at the fast one, and the slice's by up to 25.0 and 13.6 ps; at inputs the two agree.
An SoC that times the grade with its hand-off SDC sees these outputs up to that much later than the block's
sign-off did, on the safe side.


Changes between releases
========================

Every release is built from its commit by ``make signoff`` and stays buildable from it. Its hand-off views replace
those of the releases named in the last column.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Commit
     - Sign-off run
     - Slice outline and die (um)
     - Views replaced
   * - 1.0
     - aacca8b
     - release-1
     - 90.00 x 115.29 (411 rows), die 389.88 x 194.94
     - none, the first hand-off
   * - 1.1
     - fc79531
     - release-1-1
     - 90.00 x 109.722 (390 rows), die 385.02 x 192.51
     - both revisions of 1.0
   * - 1.1.1
     - 4457cae
     - release-1-1-1
     - as release 1.1
     - B0's of 1.1, A0's being the same
   * - 1.2
     - 9ef9e95
     - release-1-2
     - as release 1.1
     - none; the grade's views are new

After release 1.2
-----------------

Three defects of release 1.2, seen at the ports of both revisions and of the grade, are mended in the RTL of A0 and
B0, and A0, B0 and the grade are laid out again. No release has been made of this state.

- A read whose ``READ`` was answered ``OK`` shortly before a memory-controller reset could deliver another read's
  line, because the reset freed its tag while the data still waited to leave. An answered tag is now held through
  the reset until its owner's ``COMP_ACK`` or ``DIRTY``, and only unanswered tags are freed.
- Under sustained load a request whose bucket was free could wait without bound to start, and an entry to complete.
  Both picks are now round robin (Eider-HA interface, sections Same line and same bucket and Tracker entries and
  slots).
- A slice took four requests and four ``wb_`` beats in five cycles. The request, writeback-beat, snoop and
  memory-controller request channels between the top and a slice now carry five credits, so a slice takes one
  request and one ``wb_`` beat a core cycle (Eider-HA interface, section Request channel).

The die, the slice outline, the pins and the macros are unchanged. The slice's core is 0.648 um wider inside the same
outline, so that B0, which the mends grow by 38 um2 of cells, still starts at 54% (54.09%). B0's slice takes a
routed stage that puts its two RAMs' clock leaf buffers in LVT cells of the same footprint. The reset-pin bound's
comments in the constraints give its margin as it is, and the constraints themselves are unchanged.

The bound on the realignment after a memory-controller reset is stated in the periods of each clock, six ``mc_clk``
periods and twelve ``core_clk`` periods, which is under 20 ``core_clk`` cycles at 1111 ps and at 1000 ps (Eider-HA
interface, section Memory-controller reset alone). The block's behaviour is unchanged.

Eider-HA interface, section Speculative-read cancel, states when a ``CANCEL`` that waits for room is given up: at
its own ``READ``'s answer or a memory-controller reset, and at no other answer. The block's behaviour is unchanged.

Release 1.2
-----------

Release 1.2 keeps A0 and B0 at 900 MHz as in release 1.1.1 and adds a speed grade of B0 for a 1000 ps core clock in
B0's frame, with sign-off configurations ``ha_slice_1ghz`` and ``eider_ha_1ghz`` (`The 1 GHz grade`_). The grade
has constraints of its own, with the period set once in each file (``constraints/*_1ghz.*.sdc``), and its flow
starts from B0's synthesized netlists and B0's final layouts. What the flow adds for it is used by the grade alone,
and A0's and B0's flow settings, constraints and layouts are unchanged: setup repair may take SLVT cells on failing
endpoints while hold repair keeps to RVT, both levels' clock trees can be built in LVT, a placement hook holds the
reset synchronizers at the strip's foot, and the strip's cuts are counted after placement.

Run release-1-2 (``make signoff`` from a clean checkout of 9ef9e95, with the specification's lock beside the clone)
gave SIGNOFF PASS at all six configurations, every project check passed on A0, B0 and the grade, the grade showed
no difference from B0 in die, core, pins, macros or supply wires and vias, and the hand-off views of all three
passed their checks. ``make release`` on that build passed at all six configurations. A0's and B0's layouts are
byte for byte those of release 1.1.1 built from 4457cae on the same
machine, but for the date fields of the tops' GDS. Their views were made again from those layouts and their checks
gave release 1.1.1's figures; the view files themselves were not compared with 1.1.1's.

Release 1.0
-----------

Release 1.0 holds A0 and B0. A0's RTL is frozen at commit 8b59195, and B0 is A0's RTL with the patch in ``eco/``,
laid out as an ECO of A0's final databases in A0's frame. The slice outline was sized for B0 as A0's scan netlist
plus 8%, the specification's estimate of B0's logic, so that B0 would start at 54%.

Run release-1 (``make signoff`` from a clean checkout of aacca8b, 135 minutes) gave SIGNOFF PASS at all four
configurations, with every project check passing on both revisions and no difference between the revisions. It ended
failed on one step, the check of A0's top Liberty view against flat timing, which was a fault of the check. Run
views-4 replaced the check, and the replacement passes on those views for both revisions.

Release 1.1
-----------

Release 1.1 derives the slice outline from B0's measured size. B0 as built adds 0.96% of standard-cell area to A0,
because its ``CANCEL`` carries the tag alone, so in release 1.0's outline B0 started at 49.7% against the
specification's 54%. A size estimate is corrected rather than padded, so the outline is set again from B0's cells,
and no logic is added. B0 starts at 54.07% and A0 at 53.56% (Eider-HA plan, section Slice outline). The
specification's figure for A0, about four points below B0, follows from the 8% estimate and cannot hold together
with B0's 54% in an outline that both revisions share, so A0's start is reported as measured. A0 is laid out again in
the new frame and its floorplan is frozen again, and B0 is an ECO of A0's new final databases.

These changes came with the outline:

- The slice outline and the die, chosen at placement and global route (record outline-1). The slice's north edge
  keeps its phase to the top's M4 and M6 tracks, which took the top's route from 207 violations to none.
- The row of slices stands at the core's west edge, so that rows east of it span the slices' height. With no row
  beside the slices, the sign-off's placement check stopped on an index error.
- The top's M6 strap offset is derived from the frame, so that no pair lies over the slices' pin edge (Eider-HA
  design review, O4), and the top floorplan check holds it.
- The floorplan checks measure B0's start on B0's layout, and in CI and on A0's layout from B0's synthesized cells
  with scan flops in A0's core. It must lie within 0.25 point of 54% (O1 to O3).
- The slice's flow closes hold with a 10 ps margin, so that sign-off reads +7.0 ps where the plan keeps 6 ps for flat
  timing, and the top's clock stage no longer delays the slices with the register tree's root.
- The hand-off SDCs stand alone, with the mean clock arrivals written in as numbers (run handoff-sdc-1).

Run release-1-1 (``make signoff`` from a clean checkout of fc79531) gave SIGNOFF PASS at all four configurations,
and its release bars passed. On B0 the strip's registers spread 35.3 ps at the slow corner against the plan's 35 ps,
so its ``make signoff`` ended failed on that one figure of the project's clock tree check.

The ports and protocols are unchanged from release 1.0, but the frame moves: the slice and the die are smaller, so
the north pins, the slices, the south pins and the top's supply straps move with them. An SoC floorplan or grid that
was fitted to release 1.0 must be checked against every difference below.

The differences are taken from the final layouts of both releases at both levels. ``make compare-releases
RELEASE_FROM=<release 1.0's build folder>`` lists each final DEF in the layout tool (the top with its own build's
slice abstract) and sums up the two listings by category:

.. list-table:: Categories of the release comparison
   :header-rows: 1

   * - Category
     - Compared
   * - Die and core
     - the rectangles of each level, with the change of width and height
   * - North pins
     - for each of the stop's groups at the top (``req_``, ``snp_req_`` with ``snp_rsp_``, ``wb_``, ``rsp_``,
       ``mcreq_``, ``mcrd_``, ``mcwd_``) and each of the slice's own groups: the pin count, the first and last pin
       centre along the edge, the largest move along the edge, and any pin added or removed or changed in order,
       edge, layer or size
   * - South pins
     - the same for the clock, reset and scan pins
   * - Macro origins
     - origin, master and orientation of the slices ``u_slice0`` to ``u_slice3`` and every register file and RAM
   * - Supply straps
     - for each net, layer and kind: the straps and rails by centre line, the positions added and removed, and the
       straps kept with another length; the M3 fill pieces and the vias by count
   * - Power feed points
     - the points of each rail in the top's sign-off configuration of each release, those added and removed, and
       any point that lies on no M9 strap of its rail in its own release's layout

The feed points are compared as well as the straps, because the points may stay where they are while the strap under
one of them moves or goes.

The figures below come from run release-diff-1, which compared release 1.0's build of aacca8b with the first
build of release 1.1, and gave the same report on the build of run release-1-1 (commit fc79531), the release. A0 and B0 gave the same differences in every category, and in release 1.1 B0 still shows no
difference from A0.

Die and slice
~~~~~~~~~~~~~

.. list-table:: Die and core (um)
   :header-rows: 1

   * - Area
     - Release 1.0
     - Release 1.1
   * - top die
     - 389.88 x 194.94
     - 385.02 x 192.51
   * - top core
     - 388.80 x 193.86, from (0.54, 0.54)
     - 383.94 x 191.43, from (0.54, 0.54)
   * - slice die
     - 90.00 x 115.29
     - 90.00 x 109.72
   * - slice core
     - 87.80 x 110.97, from (1.08, 2.16)
     - 87.80 x 105.30, from (1.08, 2.16)

The four slices keep their pitch of 96.336 um and their row at y = 5.400 um, and each moves 4.320 um west
(``u_slice0`` from x = 5.184 to 0.864 um, ``u_slice3`` from 294.192 to 289.872 um). The register files of the
read-data buffer move 3.02 to 3.89 um west and 2.448 um south, and those of the write-data buffer 3.89 to 4.75 um west
and 2.400 um south. Inside the slice the bucket and tracker tables move 6.480 um south, and the two line-buffer RAMs
keep their places.

Pins
~~~~

Every pin of the top keeps its name, edge, layer, size and order along its edge. The north pins move west by up to
4.800 um, by less towards the west end of the edge, and none moves east:

.. list-table:: North pins of the top by group (x of the pin centres, um)
   :header-rows: 1

   * - Group
     - Pins
     - First x, 1.0 and 1.1
     - Last x, 1.0 and 1.1
     - Largest move
   * - ``req_``
     - 86
     - 2.604, 2.604
     - 28.620, 28.236
     - -0.384 (75 pins moved)
   * - ``snp_req_``, ``snp_rsp_``
     - 62
     - 28.716, 28.380
     - 47.436, 46.908
     - -0.528
   * - ``wb_``
     - 267
     - 47.580, 47.004
     - 128.508, 126.972
     - -1.536
   * - ``rsp_``
     - 284
     - 128.652, 127.068
     - 214.764, 212.124
     - -2.640
   * - ``mcreq_``
     - 44
     - 214.908, 212.220
     - 228.156, 225.276
     - -2.880
   * - ``mcrd_``
     - 265
     - 228.252, 225.420
     - 308.604, 304.812
     - -3.792
   * - ``mcwd_``
     - 259
     - 308.748, 304.908
     - 387.276, 382.476
     - -4.800

Every south pin moves exactly 4.320 um west with the slices: ``core_clk`` to x = 187.452 um, ``core_rst_n`` to
189.180, ``scan_en`` to 190.812, ``mc_clk`` to 284.796 and ``mc_rst_n`` to 286.044, and the 68 scan data pins
(13.404 to 375.852 um).

The slice's own north pins, which only the top connects, keep their order and move by up to 0.768 um along the
edge. 462 of them change layer between M3 and M5 (519 on M3 and 453 on M5 in release 1.0, 531 and 441 in release
1.1). The floorplan spreads the pins evenly, in order, over the free slots of both layers together (every second
track, less the tracks beside supply straps and over macros near the edge), and the slots of the two layers
alternate along the edge. ``make slice-edge-slots`` counts them on each release's floorplan: 918 on M3 and 786 on
M5 in release 1.0, 923 and 790 in release 1.1. With nine more slots the spread's step grows, so pins move by up to
a few slots towards the east, and a pin moved by one slot stands on the other layer. Its south pins keep their
places.

Supply straps and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Supply straps of the top, per rail
   :header-rows: 1

   * - Layer
     - Release 1.0 to 1.1
   * - M9
     - the east VDD strap (x = 385.74 um) is removed; the other 35 VDD and 36 VSS straps keep their x and now end
       at y = 191.979 um in place of 194.409
   * - M8
     - the north VDD strap (y = 193.34 um) is removed; the other straps keep their y, and all but five VSS straps
       end further west with the east edge
   * - M7
     - 38 straps of each rail keep their x; from x = 238 um east, over and between the register files and at the
       east edge, 16 VDD and 15 VSS straps are replaced by 14 and 15 that follow the macros and the edge
   * - M6
     - every pair moves, since the strap offset is taken from the frame to keep the pairs off the slices' pin edge:
       18 straps a rail in place of 19
   * - M5
     - 42 straps of each rail keep their x; from x = 237 um east the straps follow the register files (56 VDD and
       55 VSS replaced by 53 and 54)
   * - M1, M2
     - four VDD and five VSS rails fewer at the north edge

The power feed points of the top's sign-off configuration are the same 90 points a rail as in release 1.0 (VDD at
x = 7.74 + 21.6 k um, VSS at x = 4.54 + 21.6 k um, and y = 10.8 + 43.2 k um in both). Every point lies on an M9
strap of its own rail in the layouts of both releases. The removed east VDD strap carried no point.

Release 1.1.1
-------------

Release 1.1.1 is release 1.1 with one flow step more, which closes the one figure that release 1.1 missed on B0, the
strip's clock skew. The top's ECO rounds read the strip's clock spread on extracted wires, and above 33 ps they try
the clock gate of the earliest gated subtree in each size and threshold voltage and keep the one with the least
spread (commit c1e608e, Eider-HA plan, section Clock tree). On B0 it kept the write-back skid's entry 1 gate at its
size in RVT, and the spread fell from 35.3 to 30.3 ps. A0 reads 28.9 ps, below the point at which the trim acts, and
is unchanged.

Run release-1-1-1 (``make signoff`` from a clean checkout of 4457cae, 123 minutes at 8 threads, with the
specification's lock beside the clone) gave SIGNOFF PASS at every configuration:

.. list-table:: Sign-off of run release-1-1-1
   :header-rows: 1

   * - Configuration
     - Checks passed, ``make signoff``
     - Checks passed, ``make release``
   * - ``ha_slice``
     - 28
     - 29
   * - ``eider_ha``
     - 29
     - 30
   * - ``ha_slice_b0``
     - 30
     - 31
   * - ``eider_ha_b0``
     - 30
     - 31

Every check of ``make checks`` passed on both revisions: scan shift through all 34 chains, reset from unknown at both
levels, flat timing in both modes and corners, the clock tree with 0 of 38 figures outside budget, the SLVT share, the
top's floorplan and the IR sum. The comparison of the revisions found no difference, and the hand-off views of both
revisions passed their three checks. The release bars include the lock and record checks. Coverage was 100% of lines
and branches in B0's slice, and 99.6% of lines and 99.2% of branches in the top of each revision.

Release 1.1.1 changes no port, pin, macro, strap, feed point or outline of release 1.1. ``make compare-releases`` on
the final layouts of run release-1-1 and run release-1-1-1 found 0 differences in every category, for A0 against A0
and for B0 against B0 (record release-1-1-1). A0's final DEFs are the same file. In B0's top one clock gate, of the
write-back skid's entry 1, is the RVT cell of the same size in place of the LVT one, the 16 fillers beside it follow
its threshold voltage, and 371 nets are routed anew; B0's clock insertion and port timing move accordingly, and its
Liberty and SDC views are replaced.
