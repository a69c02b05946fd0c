==============================
B0 bench 1: cancel on B0's RTL
==============================

``make b0-sim`` applied ``eco/b0-rtl.patch`` and ``eco/b0-tb.patch`` to a copy of A0's sources and ran A0's twelve
bench runs and the new ``cancel`` run in Verilator (commit 3746827 with the testbench patch of 84ce234, about 7
minutes with the build). Every run passed::

  test=workload:seed=1   pass  mc_cycles_per_read 2.000 core_cycles_per_request 1.000
                               cancel_candidates 128 cancels_sent 128 cancels_effective 128
  test=latency:seed=2    pass  spec_read_core_cycles 7
  test=cancel:seed=13    pass
  verilator: 0 failed

The testbench patch was written from the documents by an author who had not read B0's RTL. Before B0's RTL was
there, it ran against A0's RTL, where every run failed at the ``ID`` read and ``cancel`` failed because A0 sends no
``CANCEL``. In a scratch copy whose bench drove made-up ``CANCEL`` requests, the checks failed on a ``CANCEL`` for a
clean read and on one with a nonzero address. Three of the ``CANCEL`` checks have not yet been seen to fail: a second
``CANCEL`` for one ``READ``, one after the tag's next ``READ``, and one 16 or more cycles after the answer.

B0's slice synthesized to 19,881 cells against 19,719 for A0 with the same settings (162 cells, 21 registers,
27.4 um2), a trial outside the flow. Not yet run on B0: the four-state simulator, mutants, coverage, equivalence,
layout and sign-off.
