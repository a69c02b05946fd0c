===========================================
make signoff from a clean checkout
===========================================

Each run cloned the repository into an empty folder under /var/cache and ran ``make signoff`` there, which builds
the slice to GDS and its views, signs it off whole, builds the top to GDS, signs it off whole and then runs the
project's own checks. Without the specification's lock beside the clone, the lock check reads N/A.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
   * - clean-1
     - 62616bf
     - ``make signoff``
     - The slice to GDS in 2 minutes and SIGNOFF PASS in 35 minutes (27 passed). Stopped during the top's whole run,
       once the top's new grid and the abstract without pin obstructions had passed their partial runs.
   * - clean-2
     - 7fba45a
     - ``make signoff SIGNOFF_RECORD=--record``
     - The slice again SIGNOFF PASS. Stopped 25 minutes into the top's whole run, when the drc check of another
       layout showed that the deck allows no M9 strap wider than 2 um (top-drc-1).
   * - clean-3
     - 31779f9
     - ``make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=6``
     - End to end in 124 minutes. The slice SIGNOFF PASS; the top SIGNOFF FAIL with 26 checks passed and two failed,
       routing and drc, at the same three slice pins; every project check passed.
   * - clean-4
     - c3f1604, then 651f45f
     - ``make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=8``
     - End to end in 63 minutes. SIGNOFF PASS at both levels (27 and 28 passed); every project check passed but the
       new clock tree check, on two register-file and two slice offsets. The clone moved to 651f45f before its top
       stage; the slice's inputs are the same in both commits.
   * - clean-5
     - 7f6ec99
     - ``make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=8``
     - End to end in 60 minutes: SIGNOFF PASS at both levels and every project check passed
       (``SIGN-OFF PASSED: every level and check``).
   * - release-1
     - aacca8b
     - ``make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=8``
     - Both revisions in 135 minutes: SIGNOFF PASS at all four configurations and every project check passed on
       both; the views' Liberty check failed on A0 by the check's own fault (record release-1).

Run clean-3
===========

The slice was built to GDS in 2.5 minutes and signed off whole in 25 minutes::

  SIGNOFF PASS ha_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The record check read N/A because the run wrote its figures to runs/signoff.csv. The top was built to GDS in
6 minutes, with no router violation left after the ECO but four M5 and M6 spacing markers at slice pins, and its
whole run gave::

  PASS  crossings    8 of 8 items passed, 177 s
  PASS  rtl          6 of 6 items passed, 268 s
  PASS  equiv        6 of 6 items passed, 305 s
  PASS  electrical   13 of 13 items passed, 923 s
  PASS  slack        42 of 42 items passed, 927 s
  PASS  bench        16 of 16 items passed, 1053 s
  PASS  lvs          7 of 7 items passed, 1106 s
  PASS  coverage     3 of 3 items passed, 1189 s
  PASS  power        4 of 4 items passed, 2108 s
  PASS  gatesim      24 of 24 items passed, 2526 s
  FAIL  routing      5 of 6 items passed, 2600 s
          fail rules/Metal_Spacing/M6: 3 in build/signoff/eider_ha/routing/violations.txt: _13305_ and inst:u_slice2
          at 275.456 120.636 um, _13941_ and inst:u_slice1 at 179.096 120.636 um, _14577_ and inst:u_slice0 at
          82.775 120.636 um
  PASS  ir           2 of 2 items passed, 2830 s
  PASS  mutants      2 of 2 items passed, 4062 s
  FAIL  drc          3 of 4 items passed, 5495 s
          fail rule/M6.S.1: 4 of 'Min. vertical spacing between M6 : 32nm' at (179.10, 120.63) in eider_ha,
          (179.10, 120.64) in eider_ha, (275.46, 120.64) in eider_ha and 1 more; stock blocks have none
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF FAIL eider_ha (not signed off): 26 passed; failed: routing, drc; not applicable: lock, frozen, antenna,
  rebuilt, faults, record

The other checks (size, structure, design, placement, grid, parasitics, corners, exceptions, constrained, clocks,
sdc, macros) passed as well. The run's figures: setup slack +97.7 ps, hold slack +9.4 ps, power 191.9 mW, static
drop 1.735% (VDD) and 1.483% (VSS), 54,160 timed endpoints, 27,558 cells after synthesis. The project's checks
then passed, among them flat timing (setup +79.7 ps, hold +10.2 ps over both modes and corners), scan shift
through all 34 chains and the IR sum (2.115% and 1.836% against 3%).

The routing and drc failures
============================

The three routing markers lie at ``out_wd_data[101]`` of slices 0 to 2, on the slices' north edge, and the four
M6.S.1 markers of drc are the same two M6 shapes seen from the GDS at slices 1 and 2 (the window at slice 0's pin
was not among those drawn). The top's router lands
the wire on the M5 pin with a V5 whose M6 pad reaches 0.05 um into the slice, and the slice had routed an M6 wire
of its own along its north edge there (local y = 115.200 to 115.232 um, the pad from 115.242). The router's own
report of the top listed the same three and a fourth, on M5 at slice 3, which sign-off does not count.

A first try in the top's ECO stage routed the marked nets again with M6 blocked around each marker. The router
then shorted its pad into the blockage, since a via is its only access to these pins, and that try was dropped.
The fix is in the slice (commit 98340b8): it keeps its own M6 wires 0.3 um clear of its north and south edges
while it routes, with blockages that are taken out again before the database is saved, so that the abstract does
not carry them. The slice then routes with no violation, and the top rebuilt on it has no router violation after
its route and its ECO (against four).

.. list-table:: Before and after the slice's M6 keep-out
   :header-rows: 1

   * - Figure
     - clean-3 (31779f9)
     - rebuilt (98340b8)
   * - Slice setup, hold (flow, final)
     - +90.2 ps, +10.1 ps (sign-off)
     - +83.6 ps, +10.6 ps (flow)
   * - Top router violations after the ECO
     - 4
     - 0
   * - Top setup, core and mc (flow, after the ECO, slow)
     - +91.5 ps, +168.4 ps
     - +34.1 ps, +142.0 ps
   * - Top hold, core and mc (flow, after the ECO, fast)
     - +10.1 ps, +10.9 ps
     - +10.2 ps, +10.5 ps
   * - Sign-off routing of the top
     - FAIL, 3 markers
     - PASS, 6 of 6 (top-fix-1)

The rebuilt layouts were judged in parts, since a whole run of the top takes longer than was left::

  slice, signoff run signoff/ha_slice.toml -j 5 (slice-signoff-5, whole)
  SIGNOFF PASS ha_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

  top, --only routing,timing -j 3 --out build/signoff/top-fix-1 (stopped after these)
  PASS  electrical   13 of 13 items passed, 925 s
  PASS  slack        42 of 42 items passed, 935 s
  PASS  routing      6 of 6 items passed, 1468 s

  top, --only drc -j 8 --out build/signoff/top-fix-drc
  PASS  drc          3 of 3 items passed, 3083 s
          note: the deck ran on 156 of the die's 780 windows; --seed draws others

  top, --only logic,lvs -j 8 --out build/signoff/top-fix-logic
  PASS  equiv        6 of 6 items passed, 93 s
  PASS  rtl          6 of 6 items passed, 131 s
  PASS  crossings    8 of 8 items passed, 132 s
  PASS  lvs          7 of 7 items passed, 696 s

The slice's whole run compared its figures with runs/signoff.csv (record, 17 of 17): setup +91.4 ps, hold
+10.6 ps, 32.06 mW.

Not checked
===========

- A whole run of the top on 98340b8. Its checks other than routing, slack, electrical, parasitics, corners, drc,
  lvs, rtl, equiv, crossings, size and structure were last passed in clean-3, on the layout before the slice's M6 keep-out; the top's RTL, constraints and grid are
  the same in both.
- make signoff from a clean checkout of 98340b8.

Run clean-5
===========

The clone of 7f6ec99 built the slice to GDS in about a minute and signed it off whole::

  SIGNOFF PASS ha_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top was built to GDS in about 5 minutes (route 152 s, the two ECO rounds 21 s and 17 s), and its whole run
took 40 minutes::

  PASS  equiv        6 of 6 items passed, 203 s
  PASS  rtl          6 of 6 items passed, 360 s
  PASS  slack        42 of 42 items passed, 660 s
  PASS  routing      6 of 6 items passed, 971 s
  PASS  ir           2 of 2 items passed, 1042 s
  PASS  clocks       16 of 16 items passed, 1545 s
  PASS  mutants      2 of 2 items passed, 2091 s
  PASS  drc          3 of 3 items passed, 2366 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS eider_ha: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check reads N/A in a clone, which has no specification lock beside it; CI's lock check compares it. Then
every project check passed::

  SCAN SHIFT PASS: 34 chains
  FLAT TIMING PASS: eider_ha func slow, setup WNS 47.3 ps TNS 0.0 ps, hold WNS 33.3 ps TNS 0.0 ps, 64677 endpoints
  FLAT TIMING PASS: eider_ha func fast, setup WNS 302.5 ps TNS 0.0 ps, hold WNS 10.6 ps TNS 0.0 ps, 64677 endpoints
  CLOCK TREE PASS: eider_ha func slow, 0 of 38 figures outside budget
  CLOCK TREE PASS: eider_ha func fast, 0 of 38 figures outside budget
  SLVT PASS: eider_ha has 0 SLVT cells of 44578, 0.0% (limit 25%)
  TOP FLOORPLAN CHECK PASSED: slice A0 0.492, B0 0.531, channels 6.34, 6.34, 6.34 um, die 389.88 x 194.94 um
  IR SUM PASSED
  SIGN-OFF PASSED: every level and check

.. list-table:: Sign-off figures of run clean-5
   :header-rows: 1

   * - Figure
     - ha_slice
     - eider_ha
   * - Setup WNS, SS (ps)
     - +91.4
     - +56.4
   * - Hold WNS, FF (ps)
     - +10.6
     - +10.5
   * - Static IR drop, VDD / VSS
     - 0.36% / 0.35%
     - 1.75% / 1.48%
   * - Power (mW)
     - 32.1
     - 191.8
   * - Placed cells (the sign-off's figure)
     - 23,444
     - 44,578
   * - Cells after synthesis
     - 19,715
     - 27,553
   * - Clock latency / skew (ps)
     - 249 / 19
     - 445 / 20

