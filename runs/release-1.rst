===================================
Release 1: A0 and B0 from one clone
===================================

The repository at commit aacca8b was cloned into an empty folder under /var/cache, and
``make signoff SIGNOFF_THREADS=8 SIGNOFF_RECORD=--record`` ran there with an empty home folder, from 16:34 to
18:49 (135 minutes). Without the specification's lock beside the clone, the lock check reads N/A. The run built A0's
slice and top to GDS with their ECO rounds, signed each off whole, ran the project's checks and the cell report, then
laid B0 out in A0's frame, signed off both B0 levels whole, ran the project's checks on B0 and the comparison of the
revisions, and made the hand-off views of both revisions::

  SIGNOFF PASS ha_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS eider_ha: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  all checks passed
  SIGNOFF PASS ha_slice_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
  SIGNOFF PASS eider_ha_b0: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  all checks passed
  REVISION COMPARISON ha_slice PASSED: 0 differences, 0 faults
  REVISION COMPARISON eider_ha PASSED: 0 differences, 0 faults
  B0 SIGN-OFF PASSED: every level and check
  PIN CHECK PASS ha_slice: 987 pins in the LEF, 987 in the DEF, 1029 shapes, 0 mismatches
  PIN CHECK PASS eider_ha: 1342 pins in the LEF, 1342 in the DEF, 1412 shapes, 0 mismatches
  VIEW TIMING FAIL: eider_ha slow, 42 arcs, 6 beyond 10.0 ps          (A0)
  VIEW TIMING PASS: eider_ha fast, 42 arcs, 0 beyond 10.0 ps          (A0)
  VIEW TIMING PASS: eider_ha slow, 42 arcs, 0 beyond 10.0 ps          (B0)
  VIEW TIMING PASS: eider_ha fast, 42 arcs, 0 beyond 10.0 ps          (B0)
  SIGN-OFF FAILED: views-A0

The record check reads N/A in a run that writes runs/signoff.csv. The one failed step, the check of A0's top Liberty
view against flat timing, was a fault of the check, which read the view's tables by hand; run views-4 gives the cause
and the check that replaced it, which passes on these views for both revisions.

Figures
=======

.. list-table:: Sign-off figures of run release-1
   :header-rows: 1

   * - Configuration
     - Setup (ps)
     - Hold (ps)
     - IR drop VDD / VSS
     - Power (mW)
     - Placed cells
     - Cells after synthesis
   * - ha_slice
     - +91.4
     - +10.6
     - 0.36% / 0.35%
     - 32.1
     - 23,444
     - 19,715
   * - eider_ha
     - +74.5
     - +4.8
     - 1.74% / 1.48%
     - 192.0
     - 43,817
     - 27,553
   * - ha_slice_b0
     - +82.9
     - +7.7
     - 0.30% / 0.29%
     - 31.9
     - 23,816
     - 19,877
   * - eider_ha_b0
     - +75.4
     - +11.2
     - 1.74% / 1.49%
     - 190.5
     - 40,525
     - 27,561

The slice's figures equal those of run clean-5: its inputs did not change, and its flow repeats exactly at 8
threads. The top's changed with its clock tree (clock-trim-1). Against clean-5, A0's top gained 18.1 ps of setup
slack and lost 5.7 ps of hold slack; it has 761 fewer placed cells, 885 fewer hold cells (2,666) and 241 fewer clock
tree cells (1,061), and its mean insertion delay is 420.5 ps at the slow corner against 446.7 ps. The worst hold
path is now an input port (``mcrd_data[118]`` into the read-data receiver, +4.8 ps at the fast corner).

Project checks, both revisions:

.. list-table::
   :header-rows: 1

   * - Check
     - A0
     - B0
   * - Scan shift
     - 5 slice chains, 34 top chains, 0 mismatches
     - the same
   * - Reset from unknown
     - pass at both levels
     - pass at both levels
   * - Flat timing, func (slow setup, fast hold)
     - +70.6 ps, +5.7 ps
     - +68.7 ps, +9.6 ps
   * - Flat timing, shift
     - +524.4 ps, +5.7 ps
     - +534.7 ps, +9.6 ps
   * - Clock tree
     - 0 of 38 figures outside budget in each mode and corner
     - the same
   * - SLVT share
     - 0%
     - 0%
   * - Top floorplan
     - pass, channels 6.34 um
     - pass, channels 6.34 um
   * - IR sum (VDD / VSS, limit 3%)
     - 2.10% / 1.83%
     - 2.04% / 1.78%

B0's cancel goals passed at both levels (128 candidates, 128 sent, 128 effective, 0 beyond the bounds), and its
frozen check found 0 changes of ports, pins, pin order and outline against A0's final databases.

Release bars
============

``make release SIGNOFF_THREADS=8`` started in the same clone at 18:53, after ``make signoff``, and ran
``signoff run --release`` at each configuration on that build, one at a time::

  SIGNOFF PASS ha_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS eider_ha: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS ha_slice_b0: 30 passed; not applicable: lock, antenna, rebuilt, levels
  SIGNOFF PASS eider_ha_b0: 30 passed; not applicable: lock, antenna, rebuilt, faults
  RELEASE PASSED: every configuration

The record check now passes, against the runs/signoff.csv that ``make signoff`` wrote. The release bars ran from
18:53 to 20:52 (two hours); without the specification's lock beside the clone, the lock check reads N/A here too.
