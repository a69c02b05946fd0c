==================================
Test command from a clean checkout
==================================

Each run below cloned the repository into an empty folder and ran ``bash .ci/run`` with an empty ``HOME``, as
continuous integration does. Without the specification's lock beside the clone the lock check reads N/A; the rest
is as in CI. Times are on this machine, shared with other builds.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - What failed, and what followed
   * - ci-1
     - eb01960
     - 5 passed, 2 failed, about 15 minutes
     - The slice's mutants, judged on the workload run alone (17 of 30), and the top's bench, whose mc_reset run read
       LOST_WRITES while a written line was still in the block. The slice configuration then listed every run, and
       the bench waited for lines in flight before its final reads.
   * - ci-2
     - 82ba86a
     - 6 passed, 1 failed, about 28 minutes
     - The slice's mutants, 21 of 30 with every run (at least 26). The bench gained its entries run, which drives
       every tracker entry through forwarding and every tag through allocation.
   * - ci-3
     - 0b1622f
     - 7 passed, 0 failed, 23 minutes
     - Nothing. Mutants slice 26 of 30 and 19 of 20, top 28 of 30 and 17 of 20.
   * - ci-4
     - 85e2074
     - 7 passed, 0 failed, 24 minutes
     - Nothing. The coverage check joined the test command at the RTL freeze and passed at both levels.
   * - ci-5
     - be4227c
     - 7 passed, 0 failed, 20 minutes
     - Nothing. The equivalence stage had been renamed.
   * - ci-6
     - 533e03d
     - 7 passed, 0 failed, 24 minutes
     - Nothing. The top's grid, port buffering and the slice abstract had changed, with a whole sign-off running beside
       it.

Figures of the bench, the same in ci-3 and ci-4::

    figures: bench_mc_cycles_per_read=2 bench_core_cycles_per_request=1 bench_spec_read_core_cycles=7

Surviving mutants in ci-3, each caught by no run yet:

- slice: the reset of the response-data gate's enable and of ``out_wd_last`` (both show only while their valid is
  0), ``forward_valid`` of entry 42 left set after its launch (cleared at reallocation), ``mc_error`` set on an OK
  answer (a DATA choice takes precedence), ``job_done`` with its block term stuck (the job is picked again a cycle
  later);
- top: the core link's FLUSH state, a clock gate's inverted clock on one next pointer of slice 2, the beat
  comparators of ``wb_done`` in slice 1 and of ``wb_stale`` in slice 3, and bit 3 of a writeback credit count.
