=====================================================================
Release 1.2: A0, B0 and the 1 GHz grade of B0 from one clone
=====================================================================

Release 1.2 adds a speed grade of revision B0, B0's synthesized netlists placed and routed again for a 1000 ps
``core_clk`` in B0's frame, with sign-off configurations ``ha_slice_1ghz`` and ``eider_ha_1ghz``, and keeps A0 and B0
at 900 MHz as in release 1.1.1. Release 1.2 is commit 9ef9e95. The grade's flow, constraints and the five working
layouts that led to it are in record grade-place-1, its bench at 1000 ps in record grade-bench-1, and the trace of
B0's reconvergence credit in record crpr-scan-out-1.

Run
===

The repository at commit 9ef9e95 was cloned into an empty folder under /var/cache on a machine with no earlier
build, with the specification's lock made visible beside the clone for this run, and ``make signoff
SIGNOFF_THREADS=8 SIGNOFF_RECORD=--record`` ran there with an empty home folder, from 11:20 to 15:52 (272 minutes) on 21 December.
It built A0's slice and top to GDS, signed each off whole and ran the project's checks and the cell report; laid B0
out in A0's frame, signed off both B0 levels whole and ran the project's checks on B0 and the comparison of the
revisions; laid the grade out in B0's frame, signed off both grade levels whole, ran every project check on the
grade with its own constraints and compared it with B0; and made the hand-off views of all three. Its closing lines::

  SIGNOFF PASS ha_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS eider_ha: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  all checks passed
  SIGNOFF PASS ha_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS eider_ha_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
  all checks passed
  REVISION COMPARISON ha_slice PASSED: 0 differences, 0 faults
  REVISION COMPARISON eider_ha PASSED: 0 differences, 0 faults
  B0 SIGN-OFF PASSED: every level and check
  cut count pass: worst cut at x = 243.00 um, 1644 wires on 1815 usable tracks (91%)
  SIGNOFF PASS ha_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS eider_ha_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
  all checks passed
  REVISION COMPARISON ha_slice PASSED: 0 differences, 0 faults
  REVISION COMPARISON eider_ha PASSED: 0 differences, 0 faults
  GRADE SIGN-OFF PASSED: every level and check
  views of A0: all three checks passed
  views of B0: all three checks passed
  views of B0_1GHZ: all three checks passed
  SIGN-OFF PASSED: every level and check of both revisions and the 1 GHz grade

With the lock visible, the lock check ran and passed at every configuration. The record check reads N/A, since the
run writes ``runs/signoff.csv``; that file is committed from this run. It differs from release 1.1.1's only by the
rows of the two grade configurations.

The release bars (``make release``) ran in the same clone on that build, in parts while ``make signoff`` was still
building (see `Release bars`_).

A0 and B0 against release 1.1.1
================================

The build folders of run release-1-1-1 were not kept on this machine. To compare, release 1.1.1 (commit 4457cae) was
cloned into a second empty folder on the same machine and its layouts alone were built, with the same eight
threads: ``make slice-final slice-abstract top-final``, then ``make b0-layout`` (12:23 to 12:46). Every file
compared is byte for byte the same as in this run, but for the tops' GDS:

.. list-table:: Release 1.1.1 (commit 4457cae) against release 1.2 (commit 9ef9e95), built on one machine
   :header-rows: 1

   * - Files
     - A0
     - B0
   * - slice: placed DEF, final DEF, GDS, netlist, abstract LEF, slow and fast Liberty views
     - the same
     - the same (GDS, final and placed DEF, LEF, slow view compared)
   * - top: placed DEF, DEF after the tree, final DEF, netlist
     - the same
     - the same
   * - top: GDS
     - same size (163,592,848 bytes); 231 of 16,781,789 records differ, each in the date fields of a library or
       structure record only
     - same size (164,293,732 bytes); 230 of 16,865,931 records differ, each in date fields only

``scripts/gds_compare.py`` reads both streams record by record and passes when only the date fields of BGNLIB and
BGNSTR records differ. Given A0's and B0's tops, which differ in content, it failed (record counts differ). The
sign-off figures of A0 and B0 are those of release 1.1.1 to the last digit that the sign-off prints (below), and the
project's checks gave the same figures: flat timing +42.8 / +10.9 ps (A0) and +44.0 / +8.9 ps (B0) at SS setup and
FF hold, strip insertion 449.0 and 444.0 ps, strip skew 28.9 and 30.3 ps, IR sums 1.985 / 1.732% (A0, VDD / VSS)
and 2.057 / 1.644% (B0), and 0 differences between the revisions.

The grade
=========

The grade was laid out from B0's synthesized netlists in B0's frame by the flow of record grade-place-1. Its
layouts repeat the working run grade-5 in every figure that the flow writes: the slice's and the top's cells by
threshold voltage at every stage, the flow's final slack (slice +28.7 / +5.6 ps; top +32.0 / +9.6 ps on
``core_clk``, +181.0 / +7.0 ps on ``mc_clk``), the slice's clock insertion (167.0 ps at SS, 102.1 ps at FF) and the
strip's cut count, 1,644 of 1,815 usable tracks (91%) at placement and 1,666 (92%) on the final layout, both at
x = 241 to 243 um (``make grade-cut-count``). The files of grade-5 were on another machine and were not compared
byte for byte.

Sign-off
--------

Both levels passed whole, with 30 checks each, the frozen check against B0's final layouts among them. Slack is the
sign-off's, setup at SS and hold at FF, both modes.

.. list-table:: The grade at sign-off
   :header-rows: 1

   * - Figure
     - ``ha_slice_1ghz``
     - ``eider_ha_1ghz``
   * - Setup, func / shift (ps)
     - +33.4 / +4533.4
     - +35.9 / +412.5
   * - Hold (ps)
     - +7.9
     - +6.5
   * - Mean clock arrival of the registers, SS / FF (ps)
     - 181.7 / 109.4
     - 293.3 / 175.2 (``core_clk``); 201.3 at SS (``mc_clk``)
   * - Placed cells
     - 23,665
     - 38,189
   * - Static IR drop, VDD / VSS
     - 0.330 / 0.331%
     - 1.959 / 1.481%
   * - Power (mW)
     - 35.16
     - 208.09
   * - Bench at ``+period_ns=1.0``: MC cycles a read, core cycles a request, speculative read
     - 2.000, 1.000, 7 core cycles
     - 2.000, 1.000, 7 core cycles
   * - Coverage, lines / branches
     - 100.0 / 100.0%
     - 99.62 / 99.20%
   * - Mutants caught, all / control
     - 86.7 / 90.0%
     - 93.3 / 100.0%
   * - DRC, router violations
     - 0, 0
     - 0, 0

The slice's worst setup path is the bucket hash behind the request input, as in B0, here behind three hold buffers;
its worst hold path is a write-back data input::

  Startpoint: in_req_addr[30] (input port clocked by core_clk)
      0.6990 v input external delay (500 ps after the reference register)
      0.7310 v hold4609/Y (BUFx2_ASAP7_75t_R)
      0.7987 v hold5076/Y (BUFx4_ASAP7_75t_R)        (third of three hold buffers)
      1.0203 v _23847_/SN (FAx1_ASAP7_75t_R)         (bucket hash)
      1.0782 v u_ingress.g_entry[0].fields[1]$_DFF_P_/D
      0.0334   slack (MET)

  Startpoint: in_wb_data[97] (input port clocked by core_clk), FF
      0.1347 v u_data.wb_data[97]$_DFF_P_/D, behind rebuffer2100 (BUFx3_ASAP7_75t_R)
      0.0079   slack (MET)

The top's worst setup path is ``req_addr[5]`` through the slice-select fold, now in SLVT cells, into the request
skid's count, the path class that B0 missed by 64.8 ps at 1000 ps (record grade-place-1); its worst hold path is an
MC read-data input::

  Startpoint: req_addr[5] (input port clocked by core_clk)
      0.8160 v input external delay (500 ps after the reference register)
      0.9142 v _35491_/SN (FAx1_ASAP7_75t_SL)        (fold of the slice number)
      1.0100 ^ remap10727/Y (XOR2x2_ASAP7_75t_SL)
      1.1617 ^ u_request_input.u_skid.count[0]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
      0.0359   slack (MET)

  Startpoint: mcrd_data[184] (input port clocked by mc_clk), FF
      0.1415 v u_read_data_receiver.buffer_data[184]$_DFF_P_/D, behind input7582 (HB1xp67_ASAP7_75t_R)
      0.0065   slack (MET)

The slice's mutant check caught 26 of 30 and 18 of 20 control mutants, over the bars. Its survivors are B0's
(survivors 13, 18, 20 and 29 of all mutants and 94 of the control mutants, which B0's slice in this run also left)
and one more, control mutant 93: the issue of an entry no longer sets ``mc_wait`` and ``mc_error``
(``ha_slice_entries.sv``, line 226, the condition stuck at 0). B0's slice sign-off in this run, at 1111 ps, did not list it among its survivors.
The bench is locked, so no test was added; why the run at 1000 ps misses it was not traced. It is listed as a
weakness in the README.

Project checks
--------------

Every project check passed on the grade with its own constraints:

- scan shift through all 34 chains (5 of the slice, 34 of the top with the slices), 0 mismatches;
- reset from unknown at both levels, every listed output known from the second reset edge;
- flat timing at 1000 ps: setup +31.2 ps at SS and hold +7.2 ps at FF in func; setup +401.4 ps and hold +7.2 ps
  in shift; 64,770 endpoints;
- clock tree, 0 of 38 figures outside budget in both modes at both corners: strip insertion 295.1 ps at SS
  (175.7 ps at FF), strip skew 22.8 ps, slices +2.8 to +6.5 ps from the strip at SS and -5.5 to -1.6 ps at FF;
  ``mc_clk`` insertion 201.2 ps, skew 14.1 ps;
- SLVT: 310 of 23,665 cells in the slice (1.3%), 568 of 38,189 in the top (1.5%), limit 25%;
- top floorplan: slice start 54.07% (the grade's layout), channels 6.34 um, die 385.02 x 192.51 um, M6 straps
  1.81 um clear of the pin edge;
- IR sum with the macro estimates scaled to 1 GHz: VDD 2.289% (slice 0.330% + top 1.959%), VSS 1.811% (0.331% +
  1.481%), limit 3%;
- comparison against B0's layouts: 0 differences in the die and core areas, the 987 and 1,342 pins, the 4 and 12
  macros, the 4,771 and 13,877 supply wires and the 14,372 and 42,547 supply vias of slice and top.

The hand-off views of the grade passed their three checks: the LEF pins (987 and 1,342 pins, 0 mismatches), the top's
Liberty against flat timing (42 arcs within 10 ps at SS and FF) and the hand-off SDCs (within 0.007 ps of the
project's constraints at every port without the reconvergence credit; with it, outputs lower by up to 25.0 ps in the
slice and 32.3 ps in the top at SS, 13.6 and 13.2 ps at FF).

Against B0
==========

B0's figures are run release-1-1-1's, which this run repeated.

.. list-table:: B0 (run release-1-1-1) and the grade (run release-1-2)
   :header-rows: 1

   * - Figure
     - B0 at 1111 ps
     - Grade at 1000 ps
   * - Slice setup / hold at sign-off (ps)
     - +71.1 / +8.0
     - +33.4 / +7.9
   * - Top setup / hold at sign-off (ps)
     - +49.8 / +8.4
     - +35.9 / +6.5
   * - Flat timing, func: SS setup / FF hold (ps)
     - +44.0 / +8.9
     - +31.2 / +7.2
   * - Strip registers, SS: mean insertion / skew (ps)
     - 444.0 / 30.3
     - 295.1 / 22.8
   * - Strip registers, FF: mean insertion / skew (ps)
     - 236.8 / 28.0
     - 175.7 / 15.9
   * - Slices from the strip, SS (ps)
     - +0.0 to +1.2
     - +2.8 to +6.5
   * - Slice's mean clock arrival, SS (ps)
     - 236.5
     - 181.7
   * - SLVT cells, slice / top
     - 0 / 0
     - 310 (1.3%) / 568 (1.5%)
   * - IR drop VDD / VSS: top, summed
     - 1.76 / 1.35%, 2.06 / 1.64%
     - 1.96 / 1.48%, 2.29 / 1.81%
   * - Power, slice / top (mW)
     - 32.0 / 190.8
     - 35.2 / 208.1
   * - Placed cells, top / slice
     - 39,307 / 23,959
     - 38,189 / 23,665
   * - Hand-off SDC at the top's outputs, lower by at most (SS / FF, ps)
     - 54.7 / 33.4
     - 32.3 / 13.2
   * - Slice start utilization
     - 54.07%
     - 54.07%
   * - Strip's worst cut, placement / final
     - 95% (release 1.1, record outline-1)
     - 91% / 92%

Power
=====

``make grade-power`` on this run's sign-off reports splits each level's power (the bench's workload at TT, as the
sign-off reads it) into what the cells and the macros' Liberty views give and the specification's macro estimates,
with the leakage by threshold voltage::

  POWER ha_slice_b0: cells and macro views 19.99 mW, internal 18.04, switching 1.43, leakage 0.52; leakage RVT 3.3 uW, LVT 1.1, SLVT 0.0, macros and other 515.6
  POWER ha_slice_1ghz: cells and macro views 21.66 mW, internal 19.69, switching 1.44, leakage 0.53; leakage RVT 2.9 uW, LVT 3.3, SLVT 5.4, macros and other 515.6
  POWER eider_ha_b0: cells and macro views 46.81 mW, internal 42.30, switching 3.47, leakage 1.04; leakage RVT 6.2 uW, LVT 3.2, SLVT 0.0, macros and other 1031.2
  POWER eider_ha_1ghz: cells and macro views 49.44 mW, internal 44.79, switching 3.59, leakage 1.05; leakage RVT 5.6 uW, LVT 6.8, SLVT 9.6, macros and other 1031.2

The sign-off totals, with the macro estimates, are 35.16 mW for the grade's slice against 31.99 for B0's, and
208.09 mW for the top against 190.77; the totals take the macro estimates scaled to 1 GHz. The cells' part grows by
8% in the slice and 6% in the top, mostly internal power of the faster clock. The SLVT cells leak 5.4 uW in a slice
and 9.6 uW in the top at TT, and the LVT trees add about 2 and 4 uW of LVT leakage; against the macros' leakage in
the views (516 uW a slice, 1,031 uW in the top) this is under 2% of each level's leakage. Power is not bounded by the
specification.

Release bars
============

``make release`` runs ``signoff run --release`` at each configuration on what ``make signoff`` built. It ran in the
same clone, with the specification's lock still beside it, in three calls that name the configurations
(``RELEASE_NAMES``), so that each could start as soon as ``make signoff`` had signed off those configurations; the
target waits while another whole sign-off runs, so no two ran at once:

- A0, ``make release RELEASE_NAMES="ha_slice eider_ha" SIGNOFF_THREADS=8``, from 13:41 to 14:37, during B0's checks
  and the grade's layout::

    SIGNOFF PASS ha_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS eider_ha: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    RELEASE PASSED: every configuration

- The grade, ``make release RELEASE_NAMES="ha_slice_1ghz eider_ha_1ghz" SIGNOFF_THREADS=8``, from 15:45, once
  ``make signoff`` had run the grade's checks, to 16:52, with run ci-23 beside it::

    SIGNOFF PASS ha_slice_1ghz: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS eider_ha_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
    RELEASE PASSED: every configuration

- B0, ``make release RELEASE_NAMES="ha_slice_b0 eider_ha_b0" SIGNOFF_THREADS=14``, queued behind the grade's and
  from 16:53 to 17:41, with nothing else running::

    SIGNOFF PASS ha_slice_b0: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS eider_ha_b0: 31 passed; not applicable: antenna, rebuilt, faults
    RELEASE PASSED: every configuration

The lock and record checks passed at all six configurations, the record against the ``runs/signoff.csv``
that ``make signoff`` wrote. ``signoff lock`` passed in the clone at 9ef9e95 with the lock beside it (LOCK PASS, 19
files, no pending row).


Not checked here
================

- The grade is signed off at 1000 ps only; it was not timed at 1111 ps.
- Release 1.1.1's own files were not kept, so A0 and B0 were compared with a rebuild of its commit on this machine.
- The slice's control mutant 93, which survives at 1000 ps, was not traced.

