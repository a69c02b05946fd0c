======================
Eider-HA design review
======================

The architecture was reviewed before any design work by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across the boundary and the corners, the clock and power plans, and the
design's own hazards. Findings R1 to R15 came from that review and were fixed in the architecture. The protocol
refinements of Eider-HA interface and Eider-HA plan, section Departures from the architecture, were reviewed the same
way, and gave findings P1 to P5. The protocol models found M1 and M2. Revision B0's cancel was reviewed the same way
before its RTL was written, from the requirements, the plan and the interface as they stood at A0's RTL freeze, and
gave findings B1 to B4. The outline of release 1.1 gave findings O1 to O5, and the 1 GHz grade of release 1.2 gave
G1 to G5.

The last column names what covers each finding: a run of the testbench (``make sim``) with its case files from
``tests/cases``, a run of ``make model``, a check of ``make checks``, or a sign-off figure with the run in Table of
runs that gave it. Where no test catches the failing case in full, the cell starts with "partly" and says what is
missing. Where the run that covers a finding has not been made yet, the cell starts with "open".

Review of the architecture
==========================

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 25 30

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Entry A is alone in a bucket. Request R reads the bucket, sees tail A and appends a cycle later, while A
       completes, finds ``next[A]`` empty and clears the bucket. R never issues and a later request overtakes it.
     - serious
     - Completions run through the bucket pipeline with the same registered compare and bypass. The chain end is
       decided from the bypassed tail, and ``next[]`` is bypassed from an append to a completion of the old tail.
     - ``pipeline`` and ``pipeline_no_bypass`` (counterexample 6) of ``make model``. ``chains`` with
       ``comp_ack_order.hex`` and ``bucket_back_to_back.hex``, and with completions released at every offset from -8
       to +8 cycles around the next request of the bucket. The model reads ``next[]`` from flops, and ``chains`` still
       passes without the RTL's ``next[]`` bypass, which ``out_of_order``, ``config``, ``mc_reset`` and ``random``
       catch (Eider-HA plan, section Pipeline model).
   * - R2
     - Reads in tags 5 and 9 are outstanding and the memory controller answers 9 first. A Gray pointer only counts,
       so the core side releases tag 5 with stale data.
     - serious
     - The memory controller answers every tag exactly once, and a record of tag and status crosses through its own
       Gray-pointer FIFO and marks that tag's answer arrived.
     - ``out_of_order``: answers after 2 to 150 ``mc_clk`` cycles in any order, with overtaking answers asserted to
       occur. Every response is checked against its line's data, and a ``READ`` that reuses an unanswered tag fails.
   * - R3
     - A head blocked on the request arbiter or on tags stalls its slice, and the top's single input register stalls
       all four. 200 reads spread evenly take about 1.85 core cycles each.
     - serious
     - Heads wait in the tracker with a ready-to-issue flop, and a picker per slice issues them when credits and a
       tag are free.
     - ``workload``: ``core_cycles_per_request`` over a burst of 200 reads, held to its goal of 1.0 by the bench check
       of sign-off. ``make sim`` only prints the figure.
   * - R4
     - The top sees a slice's ready two cycles late. With one free entry and three requests in consecutive cycles,
       two arrive at a full slice and are lost. The same happens after a reset if the slice leaves it later.
     - serious
     - Credits on every top-slice channel, a 5-entry ingress FIFO, and no credit returned before the slice is out
       of reset.
     - ``full_slice``: 100 reads back to back into slice 0 with their snoops held, of which 64 to 72 must be taken
       and the rest held off by ``req_ready``, then slice 1 kept full while its entries free one at a time.
       ``core_reset`` offers a read in the first cycle after each release. A lost request fails as never completed.
   * - R5
     - A line is forwarded from a freed entry. Under ``rsp_`` backpressure a new request takes the entry, its dirty
       line lands in the same word, and the waiting read returns it as its own. A forwarded line may also be older
       than a copy another core has since written.
     - serious
     - A line is forwarded only to the immediate successor for the same line, which still snoops and uses the line
       only on ``CLEAN``. The predecessor stays allocated until the successor has taken or dropped the line.
     - ``entries``: every entry of slices 0 and 1 as forwarding source and successor, with a new writeback line
       offered to an entry freed too early. ``snoop_orders`` (forwarded reads whose snoop returns ``DIRTY``) and
       ``chains`` (reads of one line, each writable copy modified) for a line written elsewhere since. ``forward``: a
       read behind a writeback under long ``rsp_`` stalls, and two reads behind a dirty read.
   * - R6
     - After a core-domain reset alone, the memory controller returns tag 12 of an old read into a new read holding
       tag 12, and a write line is cut between its beats. After a memory-controller reset alone, the crossing's
       pointers disagree and five old requests go out again.
     - serious
     - Each reset also holds the other side of the crossings. The memory-controller side drains after a core reset
       and ``req_ready`` stays low until it has. A memory-controller reset flushes both sides through a handshake and
       answers lost reads with ``ERROR``.
     - partly: ``messages_a0`` (both resets). ``core_reset`` with ``core_reset_write_lines.hex`` and three core-domain
       resets with ``READ`` requests unanswered and ``WRITE`` lines owed, each followed by a read in the first cycle
       after the release. ``mc_reset``: three resets under traffic with ``READ`` requests unanswered. No core-domain
       reset is aimed between the two beats of a line on ``mcwd_`` (``core_reset`` holds ``mcwd_ready`` low before
       each), and no request is aimed at the first cycle after ``mc_rst_n`` rises.
   * - R7
     - B0's cancel cannot end with A0's pins. A dropped read never frees its tag, a tag freed at cancel receives
       late data, and a cancel still queued can hit a new read of the same tag.
     - serious
     - A0 carries the answer status. Every tag is answered once, and a tag frees only at its answer, once any
       ``CANCEL`` for it has left the slice or been dropped (see B2).
     - ``messages_b0`` runs cancel with both resets (see B1 and B2). In A0 the testbench's memory controller
       answers error lines with ``ERROR``, ``CANCELLED`` or the reserved status, which the block must take as the
       answer (``out_of_order``, ``snoop_orders``, ``config``, ``random``). B0's ``config`` run sends ``CANCEL``
       before, during and after the data (run b0-bench-1); see B1 to B3.
   * - R8
     - A 40 um strip cannot carry the buses past the upright crossing buffers. About 700 usable tracks meet about
       1,030 wires at the read-data buffer.
     - serious
     - The strip height comes from a cut count at 60% track use, and the die grows to suit.
     - ``make top-cut-count`` (top-cut-count-2: 97% to 98% of the usable tracks with a 74.25 um strip) and the top's
       global route without overflow (clean-3, top-fix-1).
   * - R9
     - Folding the slice number after the input register and crossing to slice 3 takes about 620 ps against half a
       period.
     - serious
     - The fold is computed between the ``req_`` pins and the input register and registered with the request.
     - The top's sign-off slack at the slow corner (clean-3: +97.7 ps; top-fix-1: 42 of 42 slack items) and
       ``check-flat-timing`` (clean-3: +79.7 ps).
   * - R10
     - Configuration reads ordered with data responses would stall the block, which cannot tell which of its
       transactions belong to a requester.
     - minor
     - Configuration responses are matched by transaction ID and not ordered against data.
     - partly: ``config``, 700 requests of which one in four is a configuration request or a reserved opcode, with
       each answer checked by requester, transaction and value. No check fails when configuration answers wait for
       earlier data responses.
   * - R11
     - A single-port line buffer read twice per dirty line takes ``wb_`` at two thirds of its rate.
     - minor
     - One read feeds both the response and the write-data staging.
     - partly: ``snoop_orders``, ``chains`` and ``random`` check that the response and the ``WRITE`` of each dirty
       read carry the line taken on ``wb_``. No run measures the ``wb_`` intake under dirty snoops, and ``workload``
       has none.
   * - R12
     - Gated flops miss the synchronous reset when their enable is low during reset.
     - minor
     - Clock-gate enables are forced on during their domain's reset.
     - partly: ``check-reset-slice`` and ``check-reset-top`` in four states from unknown, with every valid, ready and
       credit output known from the second reset edge (clean-3). No gated flop of the RTL has a reset, so the case
       cannot arise there. No four-state reset after traffic or scan shift is run.
   * - R13
     - Three chains cannot hold the top's core flops at 1,000 a chain.
     - minor
     - The counts are set from each domain's flops at the first synthesis, which gave the top's core domain 13
       chains.
     - ``check-scan-slice`` and ``check-scan-top``: all 34 chains traced and shifted, the longest of 894 flops
       (top-checks-1, clean-3). Stitching stops on a chain of more than 1,000 flops.
   * - R14
     - A slice closed at 0 ps hold fails flat timing, where hold inside it reads 4 to 6 ps worse.
     - minor
     - The slice is closed with 6 ps more hold margin, and its views are written without a driving cell.
     - ``check-flat-timing``, both modes at the slow and fast corners (clean-3: hold +10.2 ps).
   * - R15
     - An even IR split leaves the top too little, since its drop depends on the source model.
     - minor
     - 2.5% for the top and 0.5% for the slice, with the source model written in the integration notes.
     - The sign-off IR drop of each level against its share (slice-signoff-5: 0.36% and 0.35%; clean-3: top 1.73% and
       1.48%) and ``check-ir-sum`` (clean-3: 2.1% and 1.8% against 3%).

Review of the protocol refinements
==================================

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 25 30

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - A read accepted before a writeback takes the line by a dirty snoop. The writeback is served next and writes
       the cache's old data over the newer line in DRAM.
     - serious
     - The cache answers the grant with ``STALE`` and nothing is written.
     - ``messages_no_stale`` (counterexample 1). ``snoop_orders`` with ``stale_writeback.hex`` and 16 writebacks
       accepted behind a read of their line, where ``STALE`` must occur. A ``WRITE`` whose data no writeback or dirty
       snoop gave fails.
   * - P2
     - The chain moves on when the response leaves, and the next request's snoop reaches the previous requester
       before its data does.
     - serious
     - The requester returns ``COMP_ACK`` on the snoop response channel, and the chain waits for it.
     - ``messages_no_comp_ack`` (counterexample 2). ``chains`` with ``comp_ack_order.hex``: the first reader's
       ``COMP_ACK`` is held for 120 cycles, and a snoop of the next read before it fails.
   * - P3
     - DRAM writes have no answer and no order against later reads of the same line.
     - serious
     - Writes carry no tag and get no answer, complete when passed on, and the memory controller orders same-line
       accesses by acceptance.
     - ``messages_no_mc_order`` (counterexample 3). ``forward`` with ``read_after_write.hex``, which requires a
       ``READ`` waiting behind its line's ``WRITE`` and checks the line it returns.
   * - P4
     - A core-only reset drops a ``WRITE`` whose line is already on ``mcwd_``, or the reverse, and the memory
       controller pairs later lines with the wrong writes.
     - serious
     - A ``WRITE`` is sent only when its line is buffered, and the memory-controller side sends the lines it owes
       before the crossings realign.
     - ``messages_write_before_line`` (counterexample 4). ``core_reset`` with ``core_reset_write_lines.hex``: a
       core-domain reset with four ``WRITE`` lines owed, then reads of those lines.
   * - P5
     - The speculative read needs 8 core cycles, because the budget left out the tracker read at issue.
     - serious
     - The fields are carried through the pipeline, and an uncontended new head goes straight to the egress flops.
     - ``latency``: 40 uncontended reads, each failing when its crossing write comes after the seventh core edge
       (``spec_read_core_cycles``).

Findings of the protocol models
===============================

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 25 30

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - A dirty read leaves its chain while its ``WRITE`` waits for a write-data credit. A later read of the line
       becomes head at once, is not forwarded, and its ``READ`` reaches DRAM before the dirty line.
     - serious
     - A dirty read leaves its chain only after its ``WRITE`` and line have been passed on.
     - ``messages_dirty_read_leaves_early`` (counterexample 5). ``forward`` with ``dirty_write_before_read.hex``: the
       dirty read's ``WRITE`` waits for write-data room, and a later read of the line behind another line of its
       bucket must return the dirty line.
   * - M2
     - After an operation on the neighbouring bucket of one word, a completion uses a read of the bucket table taken
       in the edge of its write, reads a wrong tail and strands its successor.
     - serious
     - S0 waits a cycle when its bucket shares a word with a different bucket in S1, so no read during a write of
       the word is used.
     - partly: ``pipeline_bucket_compare`` (counterexample 7) checks the model's word bypass, not the RTL's stall.
       ``chains`` with ``word_neighbour_completion.hex`` brings a completion right behind an operation on its word
       neighbour, but the macro model returns the old word on a read in the edge of a write, so a missing stall does
       not show at the pins.

Review of revision B0
=====================

The parts of B0 that held need no change: the order of one slice's requests on ``mcreq_``, the top's arbiter passing a
``CANCEL``, the drain after a core-domain reset, the 7-cycle path of the speculative read, the room on the scan
chains and the IR sum. B0's testbench is a patch in ``eco/``; its cancel cases run at the end of B0's ``config``
run (run b0-bench-1). The model's two case files, ``cancel_held_at_answer.hex`` and ``cancel_held_at_mc_reset.hex``,
are written but played by no run: the bench plays its own cases for the same collisions. The model runs named were
run by ``make model``, and Eider-HA plan, section Protocol models, gives their figures.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1
     - Slice 0 has ``READ`` tag 3 out and no request credit, and its snoop returns ``DIRTY``, so ``CANCEL(3)`` waits.
       ``mc_rst_n`` drops the top's queues and no answer for tag 3 ever comes. If the ``CANCEL`` waits out the reset,
       a ``CLEAN`` read after the release takes tag 3 and the stale ``CANCEL`` removes its ``READ``. If the tag waits
       for the ``CANCEL`` instead, it never frees, and after 16 resets the slice issues no reads.
     - serious
     - A memory-controller reset frees every unanswered tag and clears every cancel flag, so no ``CANCEL`` not yet
       passed on survives it, and allocating a tag clears its flag. A flag is only ever set on an unanswered tag.
     - ``model`` (B0 with both resets, pass in 177 s; counterexample 8 with the fix switched off, 3,575,272 states).
       B0's ``config`` run, whose case ``cancel_mc_reset.hex`` holds a ``CANCEL`` over an MC-only reset with a read
       in the first cycle after and a clean read that must get data (run b0-bench-1)
   * - B2
     - The rule that a tag frees once its ``CANCEL`` has left on ``mcreq_`` needs the slice to see ``mcreq_``
       transfers, but it only gets a credit back when the top's arbiter forwards or drops a request. The model
       cleared the flag at acceptance by the memory controller and so checked a rule that cannot be built.
     - serious
     - The tag frees at its answer record once its ``CANCEL`` has left the slice or been dropped, relying on the
       slice's order through the top's queue, arbiter and crossing. The model clears the flag where the slice sends
       the ``CANCEL`` and runs B0 with both resets.
     - ``model`` (B0 with both resets, pass, 15,362,780 states in 177 s)
   * - B3
     - ``DIRTY`` and the answer record for one tag reach the slice in one cycle. The flag is set while the answer
       frees the tag, the ``CANCEL`` waits two cycles for a credit, a new ``READ`` takes the tag and goes first, and
       the stale ``CANCEL`` removes it. A ``CLEAN`` read gets ``ERROR``, and neither the model, which accepted
       ``ERROR`` anywhere, nor a testbench written from the interface could see it.
     - serious
     - The answer wins every collision in the slots unit and drops a ``CANCEL`` still owed. The interface states when
       a ``CANCEL`` may come, its tag and address 0, and adds ``CANCELLED`` to the outcome table. The model checks
       that a read answers ``ERROR`` only after a memory-controller reset and that no ``CANCEL`` follows a taken
       answer.
     - ``model`` (counterexample 9 with the fix switched off, 4,067 states); B0's ``config`` run, whose cancel cases
       sweep the ``DIRTY`` from -2 to +2 cycles around the ``READ``'s acceptance and its answer with credits held
       (run b0-bench-1); the fault ``b0_cancel_wrong_slot`` of B0's slice configuration, a slots unit that flags the
       neighbouring tag, which the bench's ``CANCEL`` check catches in every run (run b0-fault-1)
   * - B4
     - ``mc_error`` is raised for every status but ``OK``, so each ``CANCELLED`` answer counts in ``MC_ERRORS``, and
       the ID register still reads A0.
     - minor
     - ``MC_ERRORS`` counts only ``ERROR`` and the reserved status 3, and ``ID`` reads ``32'h4841_00B0``. The top is
       built as an ECO too, with its own patch, frozen table and sign-off, timed on B0's slice views.
     - B0's ``config`` run, which reads ``ID`` as ``32'h4841_00B0``, and every B0 run, whose final register reads
       expect ``MC_ERRORS`` without the ``CANCELLED`` answers (runs b0-bench-1, b0-signoff-1)

A second review of the settled B0 documents, with the same inputs, confirmed the fixes of B1 to B4 on the cases it
worked and found the faults below. B5 and B7 are closed, and B6 is closed by release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B5
     - Slice 0 offers ``READ`` (tag 0) while ``mcreq_ready`` is held at 0, and ``core_rst_n`` is asserted. The
       memory-controller side counts only accepted reads, sees none and no line owed, and goes idle with the ``READ``
       still offered. After release a read takes tag 0 again, and both ``READ`` requests are accepted, so tag 0 is
       outstanding twice and the new read can get the old line. An offered ``WRITE`` has the same gap. The plan and
       the interface also word the drain differently. This touches A0 as well.
     - serious
     - Closed. The memory-controller side goes idle only with its ``mcreq_`` output register empty, no ``READ``
       unanswered and no line owed, and the plan and the interface now say so alike. The fault was in the
       documents: A0's RTL already holds the register in ``drained``, so neither revision's RTL changed and A0
       needs no erratum.
     - ``core_reset`` with ``core_reset_read_offered.hex``, ``core_reset_write_offered.hex`` and
       ``core_reset_cancel_offered.hex``, and the reference model's check that ``req_ready`` stays low while a
       request offered during the reset waits on ``mcreq_`` (run b5-reset-drain). On A0's RTL the ``READ`` and
       ``WRITE`` cases pass. With the register term taken out of ``drained`` in a scratch copy, ``core_reset``
       fails on that check, with tag 0 outstanding twice and with a ``WRITE`` paired with the wrong line
   * - B6
     - B0 keeps A0's outline, and the plan's own estimate of B0's logic (about 22 um2 a slice) leaves the slice near
       49.6% against the specification's 54% for B0, which assumed 8% more logic. Logic may not be added to reach a
       size.
     - serious
     - Closed in release 1.1. B0 adds 0.96% of standard-cell area, and the slice outline is derived again from B0's
       measured cells (390 rows, 90.00 x 109.722 um), where B0 starts at 54.07% and A0 at 53.56%. No logic is added.
     - The floorplan checks, which measure B0 within 0.25 point of 54% on B0's layout and from B0's cells in A0's
       core (run release-1-1). They failed on the outline of release 1.0 at 49.67% (record outline-1)
   * - B7
     - The slice's handling of a ``CANCELLED`` answer for which no ``CANCEL`` was sent (outside the protocol) differs
       between the plan's slice-boundary table and the interface's outcome table.
     - minor
     - Closed. B0's slice takes ``CANCELLED`` like ``ERROR``, as A0's does, and B0's top leaves it out of
       ``MC_ERRORS``. Both tables now say so, and the RTL is unchanged.
     - Documents only. No B0 run sends ``CANCELLED`` without a ``CANCEL``, since B0's memory-controller model
       answers error lines with ``ERROR`` or the reserved status

Review of release 1.1
=====================

Release 1.1 derives the slice outline from B0's measured size. A review of the plan's change, given the
requirements, the plan as released and the proposed outline goals, worked it through by reading and checked its
arithmetic against a built A0 slice (cells 3,009.06 um2, macros 3,627.18 um2, core 9,743.61 um2). Clock balance,
IR feed points, channels, scan and B0's frame were found to hold.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - O1
     - B0 is A0 plus 0.9% in a shared outline, so B0's 54% and A0's "about four points lower" cannot both hold: at
       411 rows A0 is 49.2% and B0 49.7%, at 390 rows A0 is 53.6% and B0 54.0%. The README and the top floorplan
       check still held A0 to 46% to 52%.
     - serious
     - B0's 54% is kept and A0's start is reported as measured (53.56%). A0's figure followed from the 8%
       estimate, which the size as built corrects, and no logic is added. The plan (sections Slice outline and
       Departures from the architecture) and the README say so, and A0's floorplan is frozen again at 1.1.
     - The floorplan checks of release 1.1, which hold B0 within 0.25 point of 54% and print A0 (run release-1-1)
   * - O2
     - The floorplan checks projected B0 as A0 x 1.08, so at 390 rows the CI check would read 57.8% and fail, and
       the top check would fail A0 against 46% to 52%.
     - serious
     - B0's start is measured, on B0's layout directly, and in CI and on A0's layout from B0's synthesized cells
       with scan flops in A0's core (``make b0-start-cells``). The recording run renews the record file.
     - The CI floorplan check and the top floorplan check on both revisions, each seen failing on the outline of
       release 1.0 at 49.67% (record outline-1); runs/signoff.csv renewed by run release-1-1
   * - O3
     - A slice goal of 9,970 um2 would admit 394 rows, where B0 starts at 53.1%, and a tolerance of a point would
       pass it.
     - serious
     - The specification's goals are a slice die of at most 9,900 um2 (391 rows) and a top die of at most
       74,200 um2, and the project's checks hold B0 within 0.25 point of 54% on both sides.
     - The sign-off's goal on ``die_area_um2`` at both levels (9,875 and 74,120 um2, run release-1-1); the floorplan
       checks
   * - O4
     - The top's M6 strap pairs stood at a fixed offset, and at the new slice height one pair falls on the slices'
       north pin edge, over the 0.3 um landing strip and inside the 3.24 um band kept free for the pins' wires.
     - serious
     - The offset is derived from the frame, so that every pair keeps 1.8 um clear of the strip and the band, and
       the top floorplan check holds it (1.81 um in release 1.1).
     - The top floorplan check, seen failing on the fixed offset of release 1.0 in the new frame (record
       outline-1); the top's detailed route and the sign-off's routing and drc (run release-1-1)
   * - O5
     - Release 1.1 replaces the released frame: the die, the north pins, the slices, the south pins and one M9 strap
       move or go, and the revision comparison only sets B0 against A0 of the same build.
     - serious
     - 1.1 replaces the hand-off views of both revisions, and the integration notes list every difference from 1.0
       (die, pins by group, slice origins, straps, feed points) from the layout listing of both releases' final
       layouts.
     - ``make compare-releases`` on the final layouts of releases 1.0 and 1.1 (record release-diff-1)

Release 1.1.1 (commit 4457cae, run release-1-1-1) repeated the checks named above from one clean checkout, with every
project check passing on both revisions, and ``make compare-releases`` found no difference from release 1.1 in the
categories of O5.


Review of release 1.2
=====================

Release 1.2 adds a speed grade, B0's RTL laid out again for a 1000 ps core clock in B0's frame and signed off as
``ha_slice_1ghz`` and ``eider_ha_1ghz``. A review of the plan for the grade, given the requirements, the whole plan,
the README of release 1.1.1 and B0's sign-off configurations, worked it through by reading. The crossings' depths at
1000 ps against 1250 ps, the shares of the budgets, the scaled macro power and the IR estimate (B0's summed 2.06%
becoming about 2.3%) held. The crossings' ``set_max_delay`` into the synchronizers is derived from the core period and
must be derived again for 1000 ps.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The first plan of the grade cut the stop's port budgets in proportion to the period, to 450 and 405 ps. The
       budget is the stop's clock-to-output and wire, which stay the same at a shorter period, and no other figure
       was given for the faster part. Every mesh port would have handed 45 to 50 ps of the stop's time to the block.
       The top's ``req_addr`` path, +47.2 ps on A0 at 1111 ps, comes to about -64 ps with the specification's
       500 ps, where the plan showed -14 ps.
     - serious
     - The grade keeps the specification's external delays in picoseconds, and its limits carry them unchanged.
     - run release-1-2: the sign-off's sdc check at ``eider_ha_1ghz`` (21 of 21) against the limits, which carry the
       specification's budgets; the grade's top meets them at +35.9 ps, its worst path being this ``req_addr`` fold
   * - G2
     - The strip cannot grow in B0's frozen frame, yet the architecture's remedy for an overflowing strip is a
       taller one. Its worst cut already carries 1,716 wires on 1,815 usable tracks (95%, record outline-1), and
       moving one placement region by 5 to 10 um once raised a cut by 3 to 18 points.
     - serious
     - The grade keeps B0's placement regions of the strip, counts the cuts after placement and stops there if the
       worst exceeds 100%. Any remedy keeps the frame (repair buffers off the busiest cut, register positions,
       layer use), as Eider-HA plan, section Strip height, says.
     - the cut count in the grade's flow (91% at placement, 92% on the final layout, run release-1-2 and record
       grade-place-1), and no global route overflow
   * - G3
     - The plan put the loss against release 1.1.1 at 50 to 61 ps and took its examples from A0. A core port path or
       a path between core registers loses 111 ps, and a slice port path 56 ps, while the grade is B0, whose slice
       reads +71.1 ps. The slice's functional constraints also time ``scan_en`` as a port, where the top holds it at
       0 by case analysis.
     - serious
     - The losses are corrected, and B0's paths are listed by class at the grade's first placement. The grade's
       slice constraints hold ``scan_en`` at 0 as the top's do, with the reason written.
     - record grade-place-1 with B0's paths by class at 1000 ps, and the sign-off's sdc check at ``ha_slice_1ghz``
       (20 of 20, run release-1-2)
   * - G4
     - The plan reported the grade's start as measured. The grade is B0's RTL, and a synthesis at a 10% shorter
       period would likely add more than the 14 um2 a slice (0.25 point) that the window around 54% allows.
     - serious
     - The grade starts from B0's synthesized netlist with its scan flops, at B0's 54.07%. A synthesis of its own is
       allowed only if the slice still starts within 0.25 point of 54%. Speed comes after placement, threshold swaps
       first, since they keep the footprint in this kit.
     - the top floorplan check on the grade's layout (start 54.07%, run release-1-2) and the sign-off's frozen
       check against B0's layouts at both levels
   * - G5
     - SLVT offered to synthesis would not stay on setup-critical paths. Synthesis has no placement and no control of
       the share, and would spend SLVT wherever its estimate gains. Every SLVT cell also shortens hold paths at FF,
       where hold repair already takes 1,877 cells a slice and 2,594 in the top (A0, run release-1-1-1).
     - medium
     - SLVT enters only as setup repair after placement and after the clock tree, on endpoints with negative slack,
       and its share is read at every stage. Hold repair uses RVT cells.
     - the SLVT share check on the grade (slice 1.3%, top 1.5%, run release-1-2), and the share at each stage in
       record grade-place-1

Release 1.2 (commit 9ef9e95, run release-1-2) ran every check named for G1 to G5 from one clean checkout, with SIGNOFF
PASS at both grade configurations and every project check passing on the grade.
