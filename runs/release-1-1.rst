=============================================
Release 1.1: the new outline from one clone
=============================================

The repository at commit fc79531 was cloned into an empty folder under /var/cache, and
``make signoff SIGNOFF_THREADS=8 SIGNOFF_RECORD=--record`` ran there with an empty home folder, from 00:44 to 03:04
(140 minutes). The run built A0's slice and top to GDS in the outline of release 1.1 with their ECO rounds, signed
each off whole, ran the project's checks and the cell report, then laid B0 out in A0's new frame, signed off both B0
levels whole, ran the project's checks on B0 and the comparison of the revisions, and made the hand-off views of both
revisions::

  SIGNOFF PASS ha_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS eider_ha: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  all checks passed
  SIGNOFF PASS ha_slice_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
  SIGNOFF PASS eider_ha_b0: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  FAIL core_clk strip registers skew: +35.3 ps, budget 35 ps                 (B0, func and shift, slow)
  checks failed: check-clock-tree
  REVISION COMPARISON ha_slice PASSED: 0 differences, 0 faults
  REVISION COMPARISON eider_ha PASSED: 0 differences, 0 faults
  B0 SIGN-OFF FAILED: b0-checks
  views of A0: all three checks passed
  views of B0: all three checks passed
  SIGN-OFF FAILED: b0

Every sign-off passed, and every project check passed on A0. On B0 every project check passed but one figure of the
clock tree check: the strip's registers spread 35.3 ps at the slow corner (424.4 to 459.7 ps), against 35 ps. The
spread is set by the gated registers, whose tree the tree builder bounds at 30 ps before the hold buffers, the trim
rounds and extraction. Release 1.0's B0 read 26.9 ps. ``make signoff`` therefore ended failed on this one figure, and
release 1.1 is not closed by the project's checks. Without the specification's lock beside the clone, the lock check
reads N/A in these runs; ``signoff lock``, run in the same clone against the specification's locked files, gave
``LOCK PASS`` (17 files unchanged, no pending row off the locked list).

Figures
=======

.. list-table:: Sign-off figures of run release-1-1
   :header-rows: 1

   * - Configuration
     - Setup (ps)
     - Hold (ps)
     - IR drop VDD / VSS
     - Power (mW)
     - Placed cells
     - Cells after synthesis
   * - ha_slice
     - +50.3
     - +7.0
     - 0.33% / 0.38%
     - 32.2
     - 23,848
     - 19,715
   * - eider_ha
     - +47.2
     - +10.8
     - 1.66% / 1.36%
     - 192.3
     - 38,820
     - 27,616
   * - ha_slice_b0
     - +71.1
     - +8.0
     - 0.30% / 0.30%
     - 32.0
     - 23,959
     - 19,877
   * - eider_ha_b0
     - +47.9
     - +8.4
     - 1.76% / 1.35%
     - 190.8
     - 39,307
     - 27,572

Against release 1.0
===================

.. list-table:: Release 1.0 (run release-1) and release 1.1 (run release-1-1)
   :header-rows: 1

   * - Figure
     - A0, 1.0
     - A0, 1.1
     - B0, 1.0
     - B0, 1.1
   * - Slice setup / hold at sign-off (ps)
     - +91.4 / +10.6
     - +50.3 / +7.0
     - +82.9 / +7.7
     - +71.1 / +8.0
   * - Top setup / hold at sign-off (ps)
     - +74.5 / +4.8
     - +47.2 / +10.8
     - +75.4 / +11.2
     - +47.9 / +8.4
   * - Flat timing, func: SS setup / FF hold (ps)
     - +70.6 / +5.7
     - +42.8 / +10.9
     - +68.7 / +9.6
     - +44.8 / +8.9
   * - Top global route at placement, overflowing edges
     - 1
     - 4
     - 6
     - 2
   * - Router violations after detailed routing, slice / top
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - DRC at sign-off, both levels
     - pass
     - pass
     - pass
     - pass
   * - Top placed cells: repair buffers / hold cells / clock tree
     - 11,221 / 2,666 / 1,061
     - 5,906 / 2,594 / 1,173
     - not counted
     - not counted
   * - Slice placed cells: repair buffers / hold cells / clock tree
     - 1,778 / 1,440 / 216
     - 1,677 / 1,877 / 222
     - not counted
     - not counted
   * - Strip registers, SS: mean insertion / skew (ps)
     - 420.5 / 31.2
     - 449.0 / 28.9
     - 419.3 / 26.9
     - 443.6 / 35.3 (over 35)
   * - Slices from the strip, SS (ps)
     - +2.6 to +4.5
     - +0.6 to +5.2
     - -3.5 to +4.3
     - +0.5 to +1.6
   * - IR drop VDD / VSS: slice, top, summed
     - 0.36 / 0.35%, 1.74 / 1.48%, 2.10 / 1.83%
     - 0.33 / 0.38%, 1.66 / 1.36%, 1.99 / 1.73%
     - 0.30 / 0.29%, 1.74 / 1.49%, 2.04 / 1.78%
     - 0.30 / 0.30%, 1.76 / 1.35%, 2.06 / 1.64%
   * - Power, slice / top (mW)
     - 32.1 / 192.0
     - 32.2 / 192.3
     - 31.9 / 190.5
     - 32.0 / 190.8
   * - Die / slice area (um2)
     - 76,003 / 10,376
     - 74,120 / 9,875
     - the same as A0
     - the same as A0
   * - Slice start utilization
     - 49.20%
     - 53.56%
     - 49.67%
     - 54.07%

Setup slack fell by 12 to 41 ps at both levels. In the slice, the denser core (61.3% of the core less macros at
sign-off, 55.6% in release 1.0) and the larger hold margin (1,877 hold cells against 1,440) leave the worst path a scan
enable input into the write-data staging at +50.3 ps (A0). At the top, the worst path is still a ``req_addr`` input
through the slice fold into the request skid buffer (+47.2 ps), now counted from a reference register 28 ps later,
since the register tree's root waits one delay buffer for the slices, whose insertion grew from 230.7 to 254.9 ps
at the slow corner. The top's repair buffers fell by half (11,221 to 5,906) with a strip
3.1 um taller; the cause was not analysed further. Hold improved at the top and in flat timing on A0.

Project checks of A0: scan shift through 5 and 34 chains with no mismatch, reset from unknown at both levels, the
clock tree (0 of 38 figures outside budget in each mode and corner), SLVT 0% at both levels, the top floorplan (A0
53.56%, B0 54.07% from B0's cells in A0's core, M6 straps 1.81 um clear of the pin edge) and the IR sum all passed.
On B0 the same checks passed (the top floorplan check measured B0 at 54.07% on B0's layout) except the clock tree
figure above. B0's cancel goals passed at both levels (128 candidates, 128 sent, 128 effective), and its frozen check
found 0 changes of ports, pins, pin order and outline against A0's new final databases.

The hand-off views of both revisions passed their three checks. The hand-off SDCs matched the project's port slacks
within 0.012 ps without the clock reconvergence credit, and with it were lower at outputs by up to 25.8 ps (slice)
and 42.4 ps (top) on A0, and 19.5 ps and 36.3 ps on B0; the top's Liberty agreed with flat timing within 10 ps on all
42 arcs at both corners on both revisions.

Release bars
============

``make release SIGNOFF_THREADS=8`` started in the same clone at 03:05, after ``make signoff``, and ran
``signoff run --release`` at each configuration on that build, one at a time. For this run the specification's lock
was made visible beside the clone, so the lock check ran in every configuration::

  SIGNOFF PASS ha_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS eider_ha: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ha_slice_b0: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS eider_ha_b0: 31 passed; not applicable: antenna, rebuilt, faults
  RELEASE PASSED: every configuration

The lock and record checks passed at every configuration, the record against the runs/signoff.csv that
``make signoff`` wrote. The release bars ran from 03:05 to 04:57. They do not run the project's own checks, so B0's
strip skew above stays open.
