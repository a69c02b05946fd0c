===========================================================================
Bench-8: checks for two mutant survivors, and the layouts signed off again
===========================================================================

Run mend-1 left four mutant survivors that had not been traced: A0 top 102 and 110, B0 slice 94 and A0 slice 24
(traced in run clean-6). This record gives their causes, the two bench checks added for 102 and 94, and the runs
of 22 December that laid the unchanged RTL out again and signed it off with the old bench (run base-7) and with
the new one (run bench-8). The build folder was new on this machine, so every layout was made again from commit
367388b.

Survivors
=========

.. list-table:: Survivors of run mend-1 that had not been traced
   :header-rows: 1

   * - Survivor
     - Mutation
     - Effect
     - Now
   * - A0 top 102
     - ``mcreq_returned[1]`` stuck at 1 where no read is launched (``u_slice2.u_issue``)
     - with one MC request credit or none, the slice counts two, so a line's ``WRITE`` and then a ``READ`` go without
       a credit and overrun the slice's MC request queue at the top
     - caught by the backlog phase of run ``forward``
   * - B0 slice 94
     - ``answer_in_slot == 5`` inverted in the cancel flags (``u_slots.cancel_next``)
     - another tag's answer clears the flag of tag 5, so a ``CANCEL`` that waits for room is lost, and tag 5's own
       answer no longer gives it up
     - caught by cases ``cancel_owed_low_tags`` and ``cancel_owed_high_tags`` of run ``config``
   * - A0 top 110
     - the enable of ``last_head`` inverted (``u_slice2.u_bucket``)
     - none at the ports: ``last_head`` feeds only the head field written back to the bucket table, and nothing
       reads that field except the same bypass, since a completion takes its successor from ``next[]``
     - survives; no test can catch it, and the proof did not finish within the check's minute
   * - A0 slice 24
     - entry 53's round-robin compare inverted
     - the issue order changes, the wait stays bounded (record mend-1, run clean-6)
     - survives; no order check at the ports

The head field of the bucket table is therefore state that no output depends on. Eider-HA plan, section Bucket
pipeline, still describes the head as set by each operation, which is true, and the field costs no macro bits
because each bucket has a 16-bit field either way. Removing ``last_head`` and its bypass would change the
netlist, so it is left for a later RTL change.

New checks
==========

- The ``forward`` run ends with a backlog phase in two rounds. With ``mcreq_ready`` at 0, every slice gets twelve
  requests, clean reads first and then writebacks alternating with reads of lines that another requester holds
  modified. ``mcreq_ready`` stays low for 400 cycles and is then released (always in the first round, 60% of cycles
  in the second). The reference model and the memory-controller model check every response and every line written.
  The phase fails if any slice snooped all its reads while ``mcreq_ready`` was low, because its queue then never
  filled. On the unmutated RTL each slice snoops six or seven of its eight. Run ``request_backlog`` of ``make sim``
  repeats the phase alone.
- B0's ``config`` run plays two more cases. Slice 0 gives all 16 tags to reads, eight of which get ``DIRTY``
  snoops while ``mcreq_ready`` is low and the slice has spent its last MC request credit. The memory controller
  answers the slice's clean reads while the eight ``CANCEL`` requests wait. Each of them must be accepted within 512
  cycles after ``mcreq_ready`` rises and its ``READ`` answered ``CANCELLED``. One case puts the owed ``CANCEL``
  requests on tags 0 to 7, the other on tags 8 to 15, and both check each ``READ``'s tag. Eider-HA interface,
  section Speculative-read cancel, now states the rule that this relies on.

With mutant 102 the forward run failed with ``WRITE`` requests carrying data that no writeback gave, writes that
never reached the memory controller and a read that never completed. With mutant 94 the config run failed::

  cancel_owed_low_tags.hex: no CANCEL for the READ of line 1ab7f4f06 within 512 cycles of the DIRTY

The backlog phase's own fill check assumes five places in each slice's MC request queue and eight in the request
crossing (Eider-HA plan). The interface bounds neither, so a design with much deeper queues would fail that check
without being wrong. The forward run grew by about 0.1 s and B0's config run by about 0.35 s.

Runs
====

.. list-table:: Runs of 22 December on the working build
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Result
   * - ci-25
     - b700865
     - ``.ci/run`` in a clean clone, empty home folder
     - 7 passed, 0 failed, 14 minutes
   * - base-7
     - 367388b
     - ``make signoff SIGNOFF_THREADS=8 SIGNOFF_RECORD=--record``, 17:27 to 19:55, layouts included
     - SIGN-OFF PASSED at every level and check; ``runs/signoff.csv`` byte for byte that of run mend-1
   * - ci-26
     - 28a7df2
     - ``.ci/run`` in a clean clone, empty home folder, beside run bench-8
     - 7 passed, 0 failed, 14 minutes
   * - bench-8
     - 28a7df2
     - the six whole sign-offs with the new bench on base-7's layouts, one at a time, ``-j 8 --record``
     - SIGNOFF PASS at all six configurations

Run base-7 built A0, B0 and the grade to GDS from an empty build folder, signed off each level whole, and passed
every project check, both revision comparisons and the views of all three. Its recorded figures repeated run
mend-1's exactly, so the README's figures stand for this commit too.

Run bench-8 changed only the bench and its cases, so it ran the six sign-offs again on base-7's layouts and left
the project checks and views, which do not use the bench, as base-7 made them::

  SIGNOFF PASS ha_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS eider_ha: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS ha_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS eider_ha_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS ha_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS eider_ha_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

With the new bench at 28a7df2, ``make sim-4state`` passed 16 of 16 runs on A0 in the four-state simulator and
``make b0-sim-1ghz`` 16 of 16 on B0 at a 1000 ps core clock.

Its ``--record`` left ``runs/signoff.csv`` as run base-7 wrote it.

Mutant survivors in run bench-8:

- ha_slice: 13, 19, 21, 24, 108
- eider_ha: 1, 7, 21, 110
- ha_slice_b0: 13, 20, 22, 25
- eider_ha_b0: 1, 7, 21, 109
- ha_slice_1ghz: 13, 20, 22, 25
- eider_ha_1ghz: 1, 7, 21, 109

Not done
========

- ``make release`` was not run, and ``make signoff`` was not run from a clean clone of this state.
