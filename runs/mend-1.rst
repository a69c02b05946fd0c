=====================================================================
Mend-1: the mended RTL laid out and signed off at A0, B0 and the grade
=====================================================================

Release 1.2 (commit 9ef9e95) had three defects at the block's ports and misstated margins in the reset-pin
bound's comments. The RTL and constraints were mended in commits e76c35f (answered tags kept through a
memory-controller reset, round-robin issue and completion picks), c9f0853 and 21ec93c (five credits on the
request, writeback-beat, snoop and MC request channels) and 52d0257 (the bound's comments). The bench's checks of
each defect are in commit 1c08534 and the runs ``mc_reset_data``, ``starvation`` and ``ingress_rate``. Run mend-1
laid A0, B0 and the grade out again on the working build of one checkout, in three layouts, and signed every level
off whole, one at a time. The build folder of this run was on a machine that has since been replaced; the figures
below are those copied from its logs and reports while it ran.

Layouts
=======

.. list-table:: Layouts of run mend-1 (flow's final slack, core_clk, slice / top, ps)
   :header-rows: 1

   * - Layout
     - Commit
     - What changed
     - Setup at SS
     - Hold at FF
     - Result
   * - layout-1
     - 7a96fc6
     - the mended RTL in release 1.2's outline and slice core
     - A0 +67.8 / +41.4, B0 +32.5 / +50.1, grade +35.8 / +21.5
     - A0 +10.9 / +8.9, B0 +10.5 / +5.8, grade +10.4 / +6.5
     - the top floorplan check fails: B0's slice starts at 54.75% against the specification's 54%, since the
       mends add cells
   * - layout-2
     - c7446a4
     - slice core side margins of 14 sites (0.756 um) instead of 20, the core 0.648 um wider in the same outline
     - A0 +65.1 / +42.7, B0 +50.8 / +75.2, grade +30.7 / +45.2
     - A0 +7.2 / +4.5, B0 +11.1 / +8.8, grade +12.1 / +7.2
     - every project check passes on A0 and the grade; B0's clock tree check fails, its RAMs 10.2 ps after the
       slice's registers at SS against 10 ps
   * - layout-3
     - c67e298
     - B0's routed slice with the RAMs' clock leaf buffers swapped from RVT to LVT (stage ``5_swap``); B0's and
       the grade's tops again on it
     - B0 +50.8 / +85.1, grade +30.7 / +33.5
     - B0 +11.1 / +7.6, grade +12.1 / +8.3
     - every project check passes on B0 and the grade

Each layout routed with 0 router violations. B0's start utilization after layout-2 is 54.09% and A0's 54.75%.

Sign-off
========

With the bench of commit 5da2532, each configuration was signed off whole with ``signoff run --record``, one at a
time, from 05:53 to 07:58 on 22 December, with ``-j 8``:

::

  SIGNOFF PASS ha_slice: 28 passed
  SIGNOFF PASS eider_ha: 29 passed
  SIGNOFF PASS ha_slice_b0: 30 passed
  SIGNOFF PASS eider_ha_b0: 30 passed
  SIGNOFF PASS ha_slice_1ghz: 30 passed
  SIGNOFF PASS eider_ha_1ghz: 30 passed

``runs/signoff.csv`` is written by these runs. The lock check ran and passed in each; ``signoff lock`` passed at the
checkout (LOCK PASS, 13 files).

.. list-table:: Sign-off figures, run mend-1 (setup in func at SS, hold in func at FF)
   :header-rows: 1

   * - Figure
     - A0
     - B0
     - Grade (1000 ps)
   * - Setup, slice / top / flat (ps)
     - +71.2 / +60.5 / +55.4
     - +60.2 / +89.7 / +50.8
     - +43.9 / +40.5 / +30.7
   * - Hold, slice / top / flat (ps)
     - +9.1 / +5.1 / +5.8
     - +9.6 / +6.7 / +7.2
     - +9.8 / +8.3 / +8.3
   * - Strip clock skew / insertion at SS (ps)
     - 28.0 / 399.8
     - 32.2 / 411.7
     - 33.6 / 335.2
   * - IR sum, VDD / VSS
     - 2.05 / 1.66%
     - 2.03 / 1.71%
     - 2.18 / 1.85%
   * - Placed cells, in all
     - 138,413
     - 136,922
     - 134,470
   * - Power, slice / top (mW)
     - 32.3 / 193.5
     - 31.9 / 191.2
     - 35.4 / 209.8
   * - SLVT, slice / top
     - 0% / 0%
     - 0% / 0%
     - 1.5% / 1.9%
   * - Cancel candidates sent / effective
     - -
     - 128 / 128
     - 128 / 128

Project checks (``make checks`` on A0, B0 and the grade with its own constraints) passed: scan shift through the 34
chains, reset from unknown at both levels, flat timing in both modes at both corners, the clock tree with 0 of 38
figures outside budget, SLVT, the top floorplan and the IR sum. The revision comparisons, B0 against A0 and the
grade against B0, found 0 differences. The hand-off views of A0, B0 and the grade passed their three checks; the
hand-off SDCs are conservative at outputs by up to 40.4 ps (A0), 35.2 ps (B0) and 48.9 ps (grade).

During the grade's checks, a make call given the grade's build folder without the grade's settings rebuilt the
grade's top with A0's settings. The grade's synthesis folders were removed and ``make grade-layout`` was run again;
it gave layout-3's figures exactly, and the grade's checks and views were run again and passed. The copy of the
synthesized netlists into the grade's build follows file dates, which allowed this; that is listed as a weakness.

Mutants
=======

The mutant check passed at every level, over the bars: A0 slice 13, 19, 21, 24 and 108 survive, A0 top 1, 7, 21,
102 and 110; B0 slice 13, 20, 22, 25 and 94, B0 top 1, 7, 21 and 109; the grade 26 of 30 and 19 of 20 control
mutants at the slice, 27 of 30 and 19 of 20 at the top, with B0's survivors at the top. A0's slice survivor 24
inverts one index of the issue picker's round-robin mask, which leaves the pick fair but in another order; no bench
check sees it. A0's top survivors 102 (a slice's MC request credit count) and 110 (the bucket pipeline's
``last_head``) and B0's slice survivor 94 (a compare in the cancel flags) were not traced. Release 1.2's grade
survivor 93 was not drawn in this run.

Simulation
==========

- ``make sim``: 15 of 15 runs passed on A0; ``make b0-sim``: 15 of 15 on B0.
- ``make sim-4state``: 15 of 15 on A0; ``make b0-sim-1ghz``: 15 of 15 on B0 at 1000 ps.
- Run ci-24, ``.ci/run`` in a clean clone of 5da2532 with an empty home folder beside the sign-offs: 7 passed,
  0 failed, 18 minutes.

Not done
========

- ``make release`` was not run on this state; ``make signoff`` from a clean clone is run clean-6, below.
- The grade is signed off at 1000 ps only.

Run clean-6: the same state from a clean clone
==============================================

Commit f49c15b, which holds this record's earlier sections, was cloned into an empty folder under /var/cache on a
machine with no earlier build, with the specification's lock made visible beside the clone, and ``make signoff
SIGNOFF_THREADS=8 SIGNOFF_RECORD=--record`` ran there with an empty home folder from 09:15 to 11:44 on 22 December
(149 minutes). It built A0, B0 and the grade to GDS, signed off each level whole, ran every project check, the
revision comparisons and the hand-off views, and ended with ``SIGN-OFF PASSED: every level and check of both
revisions and the 1 GHz grade``::

  SIGNOFF PASS ha_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS eider_ha: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS ha_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS eider_ha_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS ha_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS eider_ha_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``runs/signoff.csv`` that it wrote is byte for byte the one that run mend-1 wrote, so every figure that the
sign-off records (slack, power, cells, areas, bench figures) repeated. A0's slice reported the same mutant
survivors, 13, 19, 21, 24 and 108. Survivor 24 inverts the compare of entry 53 alone (``6'h35 > last_pick`` in the
netlist that the check mutates): entry 53 is then passed over while the last pick lies below it, and picked next
once a higher entry has been picked, so its wait stays bounded (longest start wait 722 core cycles in the four-slice
load, against the bound of 4000) and only the order changes. The bench checks the bound, not the order of starts;
an order check at the ports would need each entry's readiness, which waits on tags and credits that the ports show
only in part, and was not written. ``make release`` was not run.
