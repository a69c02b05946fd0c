=====================================================================
Release 1.1.1: both revisions with every project check from one clone
=====================================================================

Release 1.1 (commit fc79531, run release-1-1) signed off A0 and B0 at all four configurations, but one figure of the
project's clock tree check missed on B0: the strip's registers spread 35.3 ps at the slow corner against the plan's
35 ps. Commit c1e608e added a clock gate trim to the top's ECO rounds: on extracted wires, where the strip's spread
exceeds 33 ps, the clock gate of the earliest gated subtree is tried in each size and threshold voltage and the one
that gives the least spread is kept (Eider-HA plan, section Clock tree). Release 1.1.1 is commit 4457cae, the main
line with that step and the records of release 1.1.

Run
===

The repository at commit 4457cae was cloned into an empty folder under /var/cache, with the specification's lock made
visible beside the clone for this run, and ``make signoff SIGNOFF_THREADS=8 SIGNOFF_RECORD=--record`` ran there with
an empty home folder, from 05:25 to 07:28 on 21 December (123 minutes). It built A0's slice and top to GDS with
their ECO rounds, signed each off whole, ran the project's checks and the cell report, laid B0 out in A0's frame,
signed off both B0 levels whole, ran the project's checks on B0 and the comparison of the revisions, and made the
hand-off views of both revisions::

  SIGNOFF PASS ha_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS eider_ha: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  all checks passed
  SIGNOFF PASS ha_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS eider_ha_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
  all checks passed
  REVISION COMPARISON ha_slice PASSED: 0 differences, 0 faults
  REVISION COMPARISON eider_ha PASSED: 0 differences, 0 faults
  B0 SIGN-OFF PASSED: every level and check
  views of A0: all three checks passed
  views of B0: all three checks passed
  SIGN-OFF PASSED: every level and check of both revisions

With the lock visible, the sign-off's lock check ran and passed at every configuration (one more check passed than
in run release-1-1). The record check reads N/A, since the run writes runs/signoff.csv; that file is committed from
this run.

The clock gate trim
===================

In B0's first ECO round the top read the strip's spread on extracted wires and tried the gate of the write-back
skid's entry 1, the subtree that starts earliest. Lines of the round's log::

  clock gate u_writeback_steer.u_skid.g_entry\[1\].u_gate.u_icg as ICGx8DC_ASAP7_75t_L: strip spread 35.3 ps
  clock gate u_writeback_steer.u_skid.g_entry\[1\].u_gate.u_icg as ICGx8DC_ASAP7_75t_R: strip spread 30.5 ps
  clock gate u_writeback_steer.u_skid.g_entry\[1\].u_gate.u_icg as ICGx5_ASAP7_75t_L: strip spread 32.6 ps
  clock gate u_writeback_steer.u_skid.g_entry\[1\].u_gate.u_icg as ICGx2_ASAP7_75t_R: strip spread 115.1 ps
  clock gate u_writeback_steer.u_skid.g_entry\[1\].u_gate.u_icg kept as ICGx8DC_ASAP7_75t_R: strip spread 30.5 ps

So the gate kept its size and moved from LVT to RVT, which starts its subtree later. A0's strip read 28.9 ps, below
the 33 ps at which the trim acts, and A0 is unchanged.

Against release 1.1
===================

A0 repeated release 1.1 exactly. The databases of every stage of A0's top, from floorplan to the ECO rounds, are
byte for byte the same as run release-1-1's, and so are the final DEFs of both levels and the slice's GDS and views.
The top's GDS has the same size and differs only in the date fields of its library and structure records (231
records). B0's slice DEF is the same. B0's top DEF has the same 700,487 components, none moved; 17 changed cell:
the clock gate above and 16 fillers beside it, which take the gate's threshold voltage. The wiring of 371 of 43,140
nets differs. ``make compare-releases`` of release 1.1's and 1.1.1's final layouts, A0 against A0 and B0 against B0,
from the working checkout at 17aca2f::

  make compare-releases RELEASE_FROM=<release 1.1 build> BUILD=<release 1.1.1 build> RELEASE_FROM_NAME=1.1 \
      RELEASE_NAME=1.1.1 RELEASE_FROM_POWER=fc79531:signoff/eider_ha.toml

  RELEASE COMPARISON 1.1 against 1.1.1: 0 differences (ha_slice die and core 0, ha_slice pins by group 0,
    ha_slice macro origins 0, ha_slice supply straps by layer 0, eider_ha die and core 0, eider_ha pins by group 0,
    eider_ha macro origins 0, eider_ha supply straps by layer 0, eider_ha power feed points 0)

Both revisions gave that line.

.. list-table:: Release 1.1 (run release-1-1) and release 1.1.1 (run release-1-1-1)
   :header-rows: 1

   * - Figure
     - A0, 1.1
     - A0, 1.1.1
     - B0, 1.1
     - B0, 1.1.1
   * - Slice setup / hold at sign-off (ps)
     - +50.3 / +7.0
     - +50.3 / +7.0
     - +71.1 / +8.0
     - +71.1 / +8.0
   * - Top setup / hold at sign-off (ps)
     - +47.2 / +10.8
     - +47.2 / +10.8
     - +47.9 / +8.4
     - +49.8 / +8.4
   * - Flat timing, func: SS setup / FF hold (ps)
     - +42.8 / +10.9
     - +42.8 / +10.9
     - +44.8 / +8.9
     - +44.0 / +8.9
   * - Strip registers, SS: mean insertion / skew (ps)
     - 449.0 / 28.9
     - 449.0 / 28.9
     - 443.6 / 35.3 (over 35)
     - 444.0 / 30.3
   * - Strip registers, FF: mean insertion / skew (ps)
     - 241.1 / 26.3
     - 241.1 / 26.3
     - 236.7 / 28.9
     - 236.8 / 28.0
   * - Slices from the strip, SS (ps)
     - +0.6 to +5.2
     - +0.6 to +5.2
     - +0.5 to +1.6
     - +0.0 to +1.2
   * - IR drop VDD / VSS: top, summed
     - 1.66 / 1.36%, 1.99 / 1.73%
     - 1.66 / 1.36%, 1.99 / 1.73%
     - 1.76 / 1.35%, 2.06 / 1.64%
     - 1.76 / 1.35%, 2.06 / 1.64%
   * - Power, slice / top (mW)
     - 32.2 / 192.3
     - 32.2 / 192.3
     - 32.0 / 190.8
     - 32.0 / 190.8
   * - Placed cells, top / slice
     - 38,820 / 23,848
     - 38,820 / 23,848
     - 39,307 / 23,959
     - 39,307 / 23,959
   * - Hand-off SDC at the top's outputs, lower by at most (SS / FF, ps)
     - 42.4 / 22.7
     - 42.4 / 22.7
     - 36.3 / 31.2
     - 54.7 / 33.4
   * - Slice start utilization
     - 53.56%
     - 53.56%
     - 54.07%
     - 54.07%

Every other project check of B0 passed as in release 1.1: scan shift through all chains, reset from unknown at both
levels, SLVT 0% at both levels, the top floorplan (B0 at 54.07% on B0's layout, A0 at 53.56%, M6 straps 1.81 um clear
of the pin edge), the IR sum (VDD 2.057%, VSS 1.644%), 0 of 38 clock tree figures outside budget in both modes at
both corners. The top's sign-off setup on B0 rose by 1.9 ps and flat setup fell by 0.8 ps; the paths were not read.
The hand-off SDC of B0's top lies lower at its outputs than in release 1.1 (by up to 54.7 ps against 36.3), where the
project's SDC takes the clock reconvergence credit. The port that sets the figure is the scan output
``scan_out[25]``; the next are ``scan_out[28]`` to ``scan_out[30]`` at 43.2 ps (the check's comparison file of the slow
corner, func mode). It is driven through two buffers by a scan flop of response queue 2
(``u_response_mux.g_queue[2].u_queue.g_entry[0].value[260]``), not by the trimmed gate's subtree. The project's SDC
gives that port a setup slack of 203.5 ps with the credit and 148.7 ps without it, the hand-off SDC 148.7 ps: the
credit at that port grew from 20.6 ps in release 1.1 to 54.7 ps, and the hand-off SDC, which has none, stays on the
safe side. Why the credit grew there was not traced.
Without the credit the port slacks still match within 0.008 ps at both corners, which is what the check holds.

Repeatability
=============

Run release-1-1 noted that the top's clock stage did not repeat in the working checkout (B0 there read 31.5 ps against
35.3). Two clean clones at fc79531 and 4457cae, both at eight threads, gave byte-equal databases at every stage of A0,
and of B0 up to its routed top (placement, clock tree and route compared), where the trim's ECO rounds begin. The working checkout's difference therefore
comes from its build folder's history; which stage of it differed was not traced.

Release bars
============

``make release SIGNOFF_THREADS=8`` started in the same clone at 07:36, after ``make signoff``, and ran
``signoff run --release`` at each configuration on that build, one at a time, with the specification's lock still
beside the clone::

  SIGNOFF PASS ha_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS eider_ha: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ha_slice_b0: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS eider_ha_b0: 31 passed; not applicable: antenna, rebuilt, faults
  RELEASE PASSED: every configuration

The lock and record checks passed at every configuration, the record against the runs/signoff.csv that
``make signoff`` wrote. The release bars ended at 09:17 (101 minutes). The lock was taken away from beside the clone
after the run; ``signoff lock`` also passes in the working checkout at main (LOCK PASS, 17 files, no pending row).
