==========================
Slice bench after the edit
==========================

The last whole sign-off of the slice failed bench, coverage, mutants, gatesim, power and ir at the
same place: the workload run of the top-level testbench ended with a request that never completed,
at a time when the testbench and the top's RTL were being edited::

    FAIL  bench        0 of 1 items passed, 650 s
            fail run/test=workload,seed=1: BENCH FAIL, after: ERROR at 3635.847 ns: RD_SHARED line
            000000000 src 0 txn 0 (id -1) accepted at core cycle 0 never completed

The bench check alone was run again once the edits were in
(``signoff run signoff/ha_slice.toml --only bench``) and passed, with the throughput figures at
their goals::

    PASS  bench        4 of 4 items passed, 102 s
            note: tested through a level above, as eider_ha_tb.dut.u_slice0, ... u_slice3
    figures: bench_mc_cycles_per_read=2 bench_core_cycles_per_request=1

.. list-table:: Bench check
   :header-rows: 1

   * - Run
     - Workload run
     - mc_cycles_per_read
     - core_cycles_per_request
   * - whole sign-off during the edit
     - request never completed
     - not measured
     - not measured
   * - bench alone after the edit
     - pass
     - 2
     - 1

The failure came from the edit and not from the slice, so the slice's flow was not changed for it.
Coverage, mutants and gatesim were left to the next whole run.
