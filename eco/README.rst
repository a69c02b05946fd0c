===========
ECO patches
===========

Revision B0 is built as an ECO of the frozen A0 design. The sources in ``rtl/``, ``tb/`` and ``tests/`` stay those
of A0, so that make still rebuilds A0's databases. B0's changes are kept here as patches against them, and make
applies them to a copy in ``build/b0/src``.

.. list-table:: Patches
   :header-rows: 1

   * - Patch
     - Against
     - Made by
   * - ``b0-rtl.patch``
     - ``rtl/``
     - ``make b0-patch`` from an edited copy of ``rtl/``
   * - ``b0-tb.patch``
     - ``tb/`` and ``tests/``
     - ``make b0-tb-patch`` from an edited copy of ``tb/`` and ``tests/``, applied after the RTL patch

``b0-rtl.patch`` is a generated file. To change it, we run ``make b0-src``, edit ``build/b0/src/rtl``, and run
``make b0-patch``, which writes the unified diff of ``rtl/`` against that copy with ``a/`` and ``b/`` prefixes, so
that ``patch -p1`` applies it from the repository root. ``B0_EDIT`` names another edited copy. The next
``make b0-src`` replaces the copy with the committed patches applied, and it fails on any hunk that needs fuzz.

.. list-table:: Make targets for B0
   :header-rows: 1

   * - Target
     - Result
   * - ``b0-src``
     - ``build/b0/src``: ``rtl/``, ``tb/`` and ``tests/`` with the patches applied, remade when the content of
       any of them or of a patch changes
   * - ``b0-lint``
     - lint of B0's slice and top with all warnings on, logs in ``build/b0/lint``
   * - ``b0-sim``
     - the runs of the testbench (``TB_RUNS``) on the copy, logs in ``build/b0/tb/logs``
   * - ``b0-patch``
     - ``eco/b0-rtl.patch`` from the edited copy

None of them runs in ``make ci``.


B0 RTL
======

The patch adds speculative-read cancel as Eider-HA plan, section Revision B0, sets it out. It changes five files.

.. list-table:: Files changed by ``b0-rtl.patch``
   :header-rows: 1

   * - File
     - Change
   * - ``slice/ha_slice_slots.sv``
     - a cancel flag per tag, the lowest-flag select and the candidate register
   * - ``slice/ha_slice_issue.sv``
     - ``CANCEL`` in the MC request arbitration, its credit and the egress select
   * - ``slice/ha_slice.sv``
     - wiring between the two
   * - ``top/ha_answer_steer.sv``
     - ``mc_error`` only for status ``ERROR``, into which the receiver folds the reserved status 3
   * - ``ha_pkg.sv``
     - ``ID_VALUE`` reads ``32'h4841_00B0``

Cancel flags
------------

The slots unit keeps one flag for each of the slice's 16 tags, beside the busy, answered and owner-dirty bits of
A0. A flag is set by ``DIRTY`` for the owner of a busy tag whose answer has not been taken, unless the answer record
of that tag arrives in the same cycle or the MC side is down. It is cleared when the ``CANCEL`` leaves the slice,
when the answer record of the tag is taken (the ``CANCEL`` is dropped), when the tag is allocated, and while the MC
side is down. A core-domain reset clears it with the slice.

The tag release rule of A0 is unchanged. A tag whose owner saw ``DIRTY`` frees at its answer record, and that record
also clears the flag, so no tag is freed while a ``CANCEL`` is still owed. A ``CANCEL`` that has left the slice stays
ahead of any later ``READ`` of its tag, because the slice's request queue in the top, the arbiter and the request
crossing all keep the slice's order. The MC-side reset frees every unanswered tag and clears every flag, and the top drops a
``CANCEL`` that left the slice just before.

There is no queue of ``CANCEL`` requests and no address is kept for them. The flags are the queue: a candidate
register (``cancel_pending``, ``cancel_slot``) is loaded every cycle with the lowest tag whose flag is set after the
edge, so it never names a ``CANCEL`` that has just left or been dropped. The ``CANCEL`` carries address 0 and the
tag, and the top passes it like a ``READ``.

Arbitration
-----------

The slice's MC requests share one credit count and one egress register, in this order:

#. ``WRITE`` of a line (``write_go``), and a line write waiting for a credit (``write_waiting``), as in A0.
#. ``CANCEL`` of ``cancel_slot``, with a credit held, no ``WRITE`` going or waiting, the MC side up, and no answer
   record for ``cancel_slot`` in the same cycle.
#. ``READ`` launches. ``can_read`` gains ``!cancel_pending``, one more input from a flop.

The answer-record compare gates only the ``CANCEL``, so a ``READ`` loses one cycle in the rare case that the
candidate is dropped at the last moment. A ``CANCEL`` takes the place of a ``READ`` launch in both credit selects.

Two choices are ours. The flag update that feeds the candidate leaves out the allocation term, because allocation
only takes a free tag, whose flag is already clear, and this keeps the read launch off the candidate's input. The
flag itself still clears at allocation. The check that the candidate's flag is still set is left out too, because
the candidate is loaded from the same value as the flags, so the flag of ``cancel_slot`` is always set while
``cancel_pending`` is.

Checks
------

``make b0-lint`` is clean for ``ha_slice`` and ``eider_ha``. The same lint on A0's sources gives the same waived
package warnings and nothing else, and an unused signal added to the B0 copy makes it fail.

``make b0-sim`` with the RTL patch alone runs A0's testbench on B0's RTL, and all 12 runs fail, as they must until
``b0-tb.patch`` exists:

- every run reads ``ID`` at its end and expects A0's value, so ``workload`` and ``latency`` fail on that alone;
- the other ten runs have ``DIRTY`` snoops while a ``READ`` is outstanding, and A0's memory-controller model and
  reference model reject each ``CANCEL``;
- A0's memory-controller model answers some error lines ``CANCELLED``, which B0 no longer counts in ``MC_ERRORS``.
  The testbench prints only its first 40 mismatches, so the logs do not show how many of them come from this.

With A0's testbench changed by hand in a scratch copy, all 12 runs pass on B0's RTL. The changes were B0's ``ID``
value, a memory-controller model that drops a cancelled ``READ`` whose answer has not begun and answers
``CANCELLED`` at once, error answers of ``ERROR`` or status 3 only, and ``CANCELLED`` left out of the expected
``MC_ERRORS``. The runs sent 1,641 ``CANCEL`` requests, and 1,455 of them were answered ``CANCELLED``. A wrong tag on
the ``CANCEL`` (``cancel_slot + 1``) made ``snoop_orders``, ``random`` and ``mc_reset`` fail with ``ERROR``
responses to clean reads. These changes are not committed, and they check none of the rules of Eider-HA interface,
section Speculative-read cancel, on when a ``CANCEL`` may come.

A trial synthesis of the slice, with the settings of ``slice-synth`` on three threads, gives these figures. They are
estimates before layout and scan.

.. list-table:: Slice after synthesis
   :header-rows: 1

   * - Revision
     - Cells
     - Registers
     - Area (um2)
     - Estimated slack (ps)
   * - A0
     - 19,719
     - 4,403
     - 6,227.4
     - 1
   * - B0
     - 19,881
     - 4,424
     - 6,254.8
     - 5

B0 adds 162 cells (0.8%), 21 registers and 27.4 um2, which is 11% of the 241 um2 that the slice outline keeps for
B0. The latest path of both ends in the entry state (``u_entries.mc_wait`` in B0, ``u_entries.mc_error`` in A0),
and no reported path starts or ends at a cancel register.

Testbench patch
---------------

``b0-tb.patch`` changes the testbench and its cases for B0's speculative-read cancel. It applies with
``patch -p1`` from the repository root and touches only ``tb/`` and ``tests/``:

- the memory-controller model takes ``CANCEL``, drops a ``READ`` whose answer has not begun and answers it
  ``CANCELLED`` (``cancel_pct`` sets how many it honours), and answers error lines with ``ERROR`` or the reserved
  status only;
- the reference model checks every ``CANCEL`` when it is first offered on ``mcreq_`` against the ``DIRTY``
  responses seen for the line of the ``READ`` that its tag names, counts ``CANCELLED`` as the end of a ``READ``
  and not in ``MC_ERRORS``, and expects the B0 value in ``ID``;
- the ``workload`` run gains the cancel phase and prints ``cancel_candidates``, ``cancels_sent`` and
  ``cancels_effective``;
- a new test, ``cancel``, played at the end of the ``config`` run, plays the six ``cancel_*.hex`` cases, sweeps
  the ``DIRTY`` around the ``READ``'s acceptance and around its answer in every slice, and ends with random
  traffic that has dirty snoops.
- ``cancel_owed_low_tags.hex`` and ``cancel_owed_high_tags.hex`` give slice 0 all 16 tags, eight of them to reads
  whose snoops return ``DIRTY`` while ``mcreq_ready`` is low and the slice has spent its last request credit. The
  MC answers the slice's clean reads while the eight ``CANCEL`` requests wait, and each of them must still be
  accepted once ``mcreq_ready`` rises and its ``READ`` answered ``CANCELLED``. The two cases put the owed
  ``CANCEL`` requests on tags 0 to 7 and 8 to 15, and check the tags.
- the ``core_reset`` run plays three more cases, ``core_reset_read_offered.hex``, ``core_reset_write_offered.hex``
  and ``core_reset_cancel_offered.hex``, in which a ``READ``, a ``WRITE`` or a ``CANCEL`` is offered on ``mcreq_``
  with ``mcreq_ready`` low over a core-domain reset and a read to the same slice follows in the first cycle after
  the release. The reference model fails when ``req_ready`` rises while a request offered during a core-domain
  reset still waits on ``mcreq_``, and checks a ``CANCEL`` of a ``READ`` from before that reset against the
  ``DIRTY`` responses seen up to the reset, which forgets the transactions.

Case files gain action ``C`` (``mc_rst_n`` alone for the ``mc_clk`` cycles in bits 7 to 0, then the next step in
the first core cycle after the release), action ``D`` (selector 0 waits for a ``CANCEL`` of the line's ``READ``
for 16 times bits 7 to 0 core cycles, 1 and 2 expect the answer ``CANCELLED`` or data, 3 reads the register in
bits 7 to 0, 4 expects the line's ``READ`` to carry the tag of its slice in bits 7 to 0), under action ``1``
selector 4 (a line of the slice in bits 7 to 0 whose bucket no other such line of the case uses) and, under
action ``7``, selector 5 (the line's ``READ`` offered on ``mcreq_``), 6 (its answer begun), 7 (a ``WRITE`` of the
line offered) and 8 (a ``CANCEL`` of the line's ``READ`` offered).

``make b0-tb-patch`` makes the patch from an edited copy (by default ``build/b0/src``, which ``make b0-src``
replaces): edit ``tb/`` and ``tests/`` there, then run it before the next ``b0-src``.

B0's testbench runs are A0's twelve. The sign-off takes twelve runs at most, so B0's ``config`` run resets the
block after its checks and plays the cancel cases (``+test=cancel`` selects them alone). On A0's RTL every run
fails at the ``ID`` read, and the cancel cases fail as well because A0 sends no ``CANCEL``.