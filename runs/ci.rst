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
   * - ci-7
     - c18a8ca
     - 7 passed, 0 failed, 17 minutes
     - Nothing. The testbench had gained the writeback room check and the one-by-one release of held lines.
   * - ci-8
     - 7aa1ca3
     - 7 passed, 0 failed, 21 minutes
     - Nothing. The top's M9 straps, the slice's M6 keep-out and the picture script had changed, with two sign-off
       runs beside it.
   * - ci-9
     - b55fcae
     - 7 passed, 0 failed, 15 minutes
     - Nothing. The top's clock structure and hold repair had changed, with a whole sign-off of the top running beside
       it.
   * - ci-10
     - 738c6b2
     - 7 passed, 0 failed, 13 minutes
     - Nothing. B0's patches, make files and sign-off configurations, the views and the revision comparison had been
       added, with B0's whole sign-off running beside it.
   * - ci-11
     - cb2ca8f
     - 7 passed, 0 failed, 13 minutes
     - Nothing. B0's sign-off records and pending rows had been added.
   * - ci-12
     - aacca8b
     - 7 passed, 0 failed, 13 minutes
     - Nothing. The top's clock tree and slice trim had changed, B0's bench had gained the reset-drain cases, and
       the clean-checkout release run was building beside it.
   * - ci-13
     - 419d49a
     - 7 passed, 0 failed, 13 minutes
     - Nothing. runs/signoff.csv had been renewed by run release-1, whose release bars ran beside it.
   * - ci-14
     - f61a4fb
     - 7 passed, 0 failed, 14 minutes
     - Nothing. The view and floorplan checks had changed, and B0's release bars ran beside it.
   * - ci-15
     - 50c35fb
     - 7 passed, 0 failed, 13 minutes
     - Nothing. The slice outline of release 1.1, the M6 offset, the floorplan checks that measure B0 (the CI
       check now synthesizes B0's slice for its cells) and the hand-off SDCs had changed, with a clean-checkout
       sign-off run beside it.
   * - ci-16
     - 4c001aa
     - 7 passed, 0 failed, 15 minutes
     - Nothing. The slice's hold margin, the top's clock root and the records had changed, with the clean-checkout
       sign-off of release 1.1 running beside it.
   * - ci-17
     - 41def29
     - 7 passed, 0 failed, 13 minutes
     - Nothing. Records and documents had changed, with release 1.1's release bars running beside it.
   * - ci-18
     - 84482a5
     - 7 passed, 0 failed, 13 minutes
     - Nothing. The top's ECO rounds had gained the clock gate trim, which the test command does not reach, with
       B0's release bars running beside it.
   * - ci-19
     - 4457cae
     - 7 passed, 0 failed, 13 minutes
     - Nothing. Records of release 1.1's release bars had changed.
   * - ci-20
     - 955cac6
     - 7 passed, 0 failed, 12 minutes
     - Nothing. The pending list had been emptied and make slice-edge-slots added, with release 1.1.1's release
       bars running beside it.
   * - ci-21
     - c49d7f9
     - no result
     - Cut off when its machine was shut down, after its first steps had passed.
   * - ci-22
     - 9ef9e95
     - 7 passed, 0 failed, 13 minutes
     - Nothing. The 1 GHz grade's configurations, constraints and flow had been added, which the test command does not
       build, with run release-1-2 running beside it.
   * - ci-23
     - 63c3287
     - 7 passed, 0 failed, 13 minutes
     - Nothing. Release 1.2's records and the GDS comparison script had been added, with release 1.2's release bars
       running beside it.
   * - ci-24
     - 5da2532
     - 7 passed, 0 failed, 18 minutes
     - Nothing. The RTL mends, the three new bench checks and the wider slice core had been added, with run mend-1's
       sign-offs running beside it on eight other threads. The slice's mutants check left survivors 13, 19, 21, 24
       and 108 (record mend-1).
   * - ci-25
     - b700865
     - 7 passed, 0 failed, 14 minutes
     - Nothing. The realignment bound had been restated in the documents. The mutant survivors were those of run
       mend-1 at both levels (record bench-8).
   * - ci-26
     - 28a7df2
     - 7 passed, 0 failed, 14 minutes
     - Nothing. The bench's checks for survivors 102 and 94 had been added, with run bench-8's sign-offs running
       beside it. The top's survivors were 1, 7, 21 and 110.

Figures of the bench, the same in ci-3 and ci-4::

    figures: bench_mc_cycles_per_read=2 bench_core_cycles_per_request=1 bench_spec_read_core_cycles=7

Surviving mutants
-----------------

After ci-6 we ran the mutants check alone at both levels, before and after two testbench changes. The reference
model now fails a run in which ``wb_ready`` falls before six beats have been taken since a quiet spell of 16 cycles,
because every slice then holds its four beat credits and the input skid buffer its two places. The full_slice run
releases bursts of four writeback lines after quiet spells of 20 to 27 cycles. The entries run fills each slice with
64 writebacks a second time, passes a ``STALE`` line through the next slice, and then lets the held lines come one at
a time with six or more idle cycles between their beats.

.. list-table::
   :header-rows: 1

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - slice
     - 26 of 30
     - 26 of 30
     - 19 of 20
     - 19 of 20
   * - top
     - 28 of 30
     - 28 of 30
     - 17 of 20
     - 20 of 20

The three survivors on the top's control logic are now caught. With bit 3 of slice 0's writeback credit count
inverted, that slice has three credits after every other idle cycle, and the random run saw ``wb_ready`` fall after
five beats. ``wb_done`` of entry 3 in slice 1, set in any cycle without its beat, let the line be written with a
stale high half. ``wb_stale`` of entry 43 in slice 3, set by another line's ``STALE`` status, dropped that entry's
``WRITE``. The entries run caught both.

The seven survivors left change nothing that the specification defines at the block's ports:

- Slice, the reset term of the response-data gate's enable and the reset of ``out_wd_last``. Each changes a slice
  output only where the slice's port table leaves it undefined, ``out_rsp_data`` while no line beat is sent and
  ``out_wd_last`` in the first cycle of a reset, while ``out_wd_valid`` is 0. The top takes ``out_rsp_data`` only
  with a line beat, loaded at the same edge in both versions, and ``out_wd_last`` only with ``out_wd_valid``.
- Slice, ``forward_valid`` of one entry left set after its forwarded response launches. The flag is read by the
  response wants, which the sent response masks, by the issue of a waiting head, by a ``DIRTY`` snoop response and
  by a launch of the same entry. None of these follows the launch of a forwarded response within the protocol, and
  allocation clears the flag.
- Slice, ``mc_error`` set by an ``OK`` answer as well. The job then still goes out as a slot transfer, except in the
  one cycle in which the slice first sees ``in_mc_down``, when a read picked the cycle before launches its slot
  transfer instead of answering ``ERROR`` later. The top sends the beats from the buffer, so the requester gets its
  DRAM line. Eider-HA interface, section Memory-controller reset alone, allows either outcome for a read answered
  ``OK`` before the reset.
- Slice, ``job_done`` without its block term. The job held in the cycle after a line launch is dropped and picked
  again, so it launches a cycle later or after another waiting job. Only the order and spacing of responses of
  different transactions change, and the interface leaves both free.
- Top, the core link's FLUSH state no longer taking freed lines. The MC side's freed-line count and its state both
  cross through two-flop synchronizers, and the state changes at least one ``mc_clk`` edge after the last line
  leaves. With ``core_clk`` no slower than ``mc_clk``, the core side therefore takes every freed line while it is
  still running, and FLUSH never starts with a line to take. A copy of the RTL outside the repository, which reports
  such a cycle, saw none in 120 MC resets placed a fraction of an ``mc_clk`` cycle after the last beat of a line, 80
  at the nominal periods and 40 with both clocks at 1111 ps.
- Top, the inverted clock on next pointer 51 of slice 2. The pointer then loads at the falling edge inside the cycle
  that enables it, from a register that changes only at rising edges, so it holds the same value at every rising
  edge. A completion of entry 51 in that cycle takes the append's bypass, not the pointer.

The check neither proved nor set aside any of the seven, so all of them count as survivors. Both levels pass the
check's bars, 26 of 30 and 14 of 20.

On B0, run release-1's mutants check caught 26 of 30 and 19 of 20 at the slice and 27 of 30 and 20 of 20 at the
top. The top's three survivors are faults of the list above: ``answer_ok`` inverted in the logic of ``mc_error`` in
slice 1 (the slice's ``mc_error`` set by an ``OK`` answer), the core link's ``state == FLUSH`` with bit 0 stuck at 0
(FLUSH no longer taking freed lines), and the inverted clock of next pointer 51 in slice 2.
