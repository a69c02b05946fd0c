====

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
- a new run, ``cancel``, plays the four ``cancel_*.hex`` cases, sweeps the ``DIRTY`` around the ``READ``'s
  acceptance and around its answer in every slice, and ends with random traffic that has dirty snoops.

Case files gain action ``C`` (``mc_rst_n`` alone for the ``mc_clk`` cycles in bits 7 to 0, then the next step in
the first core cycle after the release), action ``D`` (selector 0 waits for a ``CANCEL`` of the line's ``READ``
for 16 times bits 7 to 0 core cycles, 1 and 2 expect the answer ``CANCELLED`` or data, 3 reads the register in
bits 7 to 0) and, under action ``7``, selector 5 (the line's ``READ`` offered on ``mcreq_``) and 6 (its answer
begun).

The patch was made by editing ``tb/`` and ``tests/`` in an A0 checkout and taking
``git diff -- tb tests``, with the new case files marked by ``git add -N`` first. To change it, apply it to a clean
checkout, edit, take the diff again and restore A0's files.

B0's testbench runs are A0's list in ``TB_RUNS`` with ``test=cancel:seed=13`` added. On A0's RTL every run fails
at the ``ID`` read, and ``cancel`` fails as well because A0 sends no ``CANCEL``.
