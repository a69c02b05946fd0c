===================================================
B5 reset drain: a request offered over a core reset
===================================================

Finding B5 of the second B0 review worked this case from the documents. Slice 0 offers ``READ`` tag 0 on ``mcreq_``
with ``mcreq_ready`` held at 0, and ``core_rst_n`` is asserted alone. The plan said that the memory-controller side
goes idle when its count of accepted reads is zero and no line is owed, which is already true while the ``READ`` is
only offered. A read accepted after the release would then take tag 0 again, and both ``READ`` requests would be
accepted. The interface worded the drain differently again.

The RTL does not have this gap in either revision. ``drained`` in ``eider_ha`` is
``reads_idle && !request_busy && !write_busy``, and ``request_busy`` is ``mcreq_valid``, so the memory-controller
side leaves DRAIN only once the output register has been taken. A ``READ`` taken then is counted and its answer
awaited, and a ``WRITE`` taken then owes its line before the side goes idle. The fix is therefore in the documents:
Eider-HA plan and Eider-HA interface, sections Core-domain reset alone, now give the same rule, and the integration
notes ask for ``mcreq_ready`` during the drain. No RTL changed, and ``eco/b0-rtl.patch`` is unchanged.

Cases
=====

Three cases join the ``core_reset`` run of B0's testbench, each with ``mcreq_ready`` low over a core-domain reset of
10 cycles and a read to the same slice in the first cycle after the release:

- ``core_reset_read_offered.hex``: a read in slice 0 whose ``READ`` (tag 0) is offered, then the new read, which
  takes tag 0 again. Both reads must be answered with data.
- ``core_reset_write_offered.hex``: a writeback in slice 1 whose ``WRITE`` is offered, then the new read, and a read
  of the written line after the drain.
- ``core_reset_cancel_offered.hex``: a read in slice 2 whose snoop returns ``DIRTY`` while its ``READ`` is held at
  the memory controller. Its ``CANCEL`` is offered, the answer arrives while the ``CANCEL`` waits, and the reset
  follows.

The memory-controller model already fails a ``READ`` whose tag is outstanding. The reference model now also fails
when ``req_ready`` rises while a request offered during a core-domain reset still waits on ``mcreq_``. Case-file
selectors 7 and 8 of action ``7`` wait for a ``WRITE`` and a ``CANCEL`` of a line offered on ``mcreq_``.

Runs
====

All runs are Verilator builds of the testbench on a copy of the sources, ``core_reset`` with seed 8. The B0 runs
are ``make b0-sim`` on ``eco/b0-rtl.patch`` and the testbench patch of commit 3bc3776, about 18 minutes with the
build on a loaded machine. All twelve runs passed::

  test=workload:seed=1      pass  mc_cycles_per_read 2.000 core_cycles_per_request 1.000
                                  cancel_candidates 128 cancels_sent 128 cancels_effective 128
  test=latency:seed=2       pass  spec_read_core_cycles 7
  test=core_reset:seed=8    pass
  verilator: 0 failed

The first build of the new cases failed ``core_reset`` in its random part, after the three cases had passed::

  ERROR at 2491.062 ns: CANCEL of tag 37 names the READ of line 1750b9ce4 (accepted at core cycle 2223),
  and no DIRTY for that read came in time

The reference model forgets every transaction at a core-domain reset, DIRTY records included, and so rejected a
``CANCEL`` that the memory-controller side had read from the crossing just before it saw the reset, which the plan
allows. The model now notes at the reset, for each tag, whether its ``READ`` had a ``DIRTY`` by then, and checks
such a ``CANCEL`` against that. The same traffic (the same counts of owed lines and unanswered reads at each reset)
then passed. This was a fault of the bench, not of the RTL.

On A0's RTL with B0's testbench, the ``READ`` and ``WRITE`` cases pass, so A0 does not show the finding. The run
fails only where A0 must, because A0 sends no ``CANCEL`` and has A0's ``ID``::

  case core_reset_read_offered.hex done
  case core_reset_write_offered.hex done
  ERROR at 3082.569 ns: no CANCEL for the READ of line 12a5dbc6d offered on mcreq_ within 2000 cycles
  ERROR at 7627.670 ns: CFG_RD of register 0 returned 1212219552 (484100a0), expected 1212219568 to 1212219568

To see the cases fail, ``!request_busy`` was taken out of ``drained`` in a scratch copy of B0's RTL. ``core_reset``
then failed with 10 mismatches, among them the double tag of the finding and a ``WRITE`` paired with the wrong
line::

  ERROR at 415.058 ns: req_ready rose after a core-domain reset while a request offered during it still waits on mcreq_
  ERROR at 474.812 ns: READ of line 18262d195 reuses tag 0, which the MC has not answered
  ERROR at 474.812 ns: memory controller: READ tag 0 already outstanding
  ERROR at 666.062 ns: WRITE of line 18cb45554 carries data that no writeback or dirty snoop of the line gave
  ERROR at 746.136 ns: stale data to RD_SHARED line 18cb45554 src 3 txn 11
  ERROR at 855.014 ns: req_ready rose after a core-domain reset while a request offered during it still waits on mcreq_

The first line comes from ``core_reset_write_lines.hex``, which had run past this gap before the new check. The
``CANCEL`` case fails only on the ``req_ready`` check, because the ``CANCEL`` that it holds is taken ahead of the
new ``READ`` and is ignored.

.. list-table:: ``core_reset`` (seed 8)
   :header-rows: 1

   * - RTL
     - Testbench
     - Result
   * - B0
     - B0 with the three cases, before the reference model's fix
     - fail, one ``CANCEL`` from before the reset rejected by the bench
   * - B0
     - B0 with the three cases (3bc3776)
     - pass, and the other eleven runs pass
   * - A0
     - B0 with the three cases, before the reference model's fix
     - ``READ`` and ``WRITE`` cases pass; fail on the ``CANCEL`` case and the ``ID``
   * - B0 without ``!request_busy`` in ``drained``
     - B0 with the three cases (3bc3776)
     - fail, 10 mismatches, tag 0 outstanding twice

Not run: the four-state simulator, mutants and sign-off on the new testbench, and the cases with other seeds. B7
changed only the documents, and no run covers a ``CANCELLED`` answer without a ``CANCEL`` in B0.
