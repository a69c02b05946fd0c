=================================
Top DRC 1: the M9 straps too wide
=================================

We ran the drc check alone on the layout with the register-file grids and the 4.8 um M9 straps
(build/eider_ha-ir2b, frozen RTL 8b59195, see top-ir-2), with ``signoff run signoff/eider_ha.toml -D
final=build/eider_ha-ir2b/final --only drc -j 3 --out build/signoff/top-drc-2``::

  OPEN  drc          3 of 4 items passed, 6949 s
          fail rule/M9.W.5: 34 of 'Max. width of M9 : 2000nm' at (182.14, 97.47) in eider_ha, (154.14, 97.47) in eider_ha, (110.94, 97.47) in eider_ha and 31 more; stock blocks have none
          note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
          note: the deck ran on 156 of the die's 780 windows; --seed draws others
          note: 91888 markers lie in 16 rules that stock blocks break too, and are not judged

The GDS matched the database (gds/wires and gds/cells passed). One rule beyond the stock ones fails, and
no other rule beyond them is broken in the 156 windows.

.. list-table:: Markers counted by sign-off (drc/violations.txt)
   :header-rows: 1

   * - Rule
     - Markers
     - Where
     - Judged
   * - M9.W.5
     - 34
     - one on each M9 strap in a checked window, 34 of the 36
     - fails
   * - M1.S.2 (blank name in the deck)
     - 9,718
     - inside the kit's scan flops SDFHx1, SDFHx2 and SDFHx3, 9,537 in the strip and 181 in the slices
     - stock
   * - V5.M6.AUX.2, V4.M5.AUX.2, V7.M8.AUX.2, V2.M3.AUX.2, V6.M7.AUX.2
     - 33,153, 11,291, 7,899, 4,959, 3,836
     - grid and router via arrays, most in the strip, some over the read-data buffer
     - stock
   * - LIG.S.4-5, GATE.S.1, LIG.LISD.S.7, V0.S.1, V1.S.4, LIG.SDT.S.8
     - 9,419, 1,562, 912, 261, 6, 3
     - standard cells
     - stock
   * - M4.S.5, M5.S.5, M4.S.3, M4.S.4
     - 6,389, 2,422, 36, 22
     - router wires
     - stock

Cause
=====

The deck takes two shrinks of 1 um on M9 as its maximum-width rule, so every M9 shape wider than 4 um leaves
a marker: the middle 0.8 um of the strap over its length (0.4 um either side of its centre, y = 2.531
to 192.409 um). The first three are the straps centred at x = 182.14, 154.14 and 110.94 um. The M9 straps of
flow/eider_ha/grid.tcl are 4.8 um wide since top-ir-2 and were 1.6 um before, when the rule was not broken.
The two straps at x = 2.94 and 9.34 um break it as well, but the west column of windows was not drawn.

The blank rule name is the deck's M1 spacing check for short edges (25 nm), whose description reads M1.S.2.
Sign-off reads the blank name as M1.S.2, a stock rule. Every one of its markers lies between M1 shapes of the
kit's own scan flop layouts, so nothing of ours draws them.

The other rules that top-signoff-1 listed from its 38 window reports (GCUT.AUX.1 72, M4.W.5 58, M5.W.5,
V1.M2.EN.2, M2.A.1, M7.W.5, M3.S.2 and M3.S.6) were read from the raw reports before that check had ended.
The final report of this run counts none of them. Their markers lie at the edges of the drawn windows, on
shapes cut off from their neighbours there. One case, in the window from x = 149.954 to 159.951 um:

- A BUFx2 at x = 160.326 um, whose GCUT is drawn while the gate that it cuts, from 160.559 um, is not
  (GCUT.AUX.1).
- A VIA34 at x = 149.337 um, whose 40 nm M4 pad is drawn without the wire that it sits on (M4.W.5).

The M4.S.2 markers lie at the west edge of the read-data buffer macros, where the macro's LEF puts its signal
pins 24 nm from its own supply bars; the final report counts none of them either.

.. list-table:: Rules beyond the stock ones, before and now
   :header-rows: 1

   * - Rule
     - top-signoff-1, 40 window reports
     - same reports, in their window
     - top-drc-2, 156 window reports
     - top-drc-2, sign-off
   * - M9.W.5
     - 0
     - 0
     - 235
     - 34
   * - GCUT.AUX.1
     - 72
     - 0
     - 193
     - 0
   * - M4.W.5
     - 68
     - 0
     - 164
     - 0
   * - M4.S.2
     - 20
     - 18, register-file pins
     - 380
     - 0
   * - M2.A.1, M5.W.5, V1.M2.EN.2
     - 30
     - 0
     - 65
     - 0
   * - M7.W.5, M6.W.5, M3.A.1, M3.S.2, M3.S.6, M2.W.1, ACTIVE.AUX.1
     - 4
     - 0
     - 27
     - 0
   * - blank name (M1.S.2, stock)
     - 4,273
     - 3,392
     - 12,323
     - 9,718

The report counts hold each marker once in every window that found it. The "in their window" column keeps
the markers that touch their own window, counted from the raw reports, since the drc of that run never ended.

Fix
===

Applied in commit 31779f9: in flow/eider_ha/grid.tcl, M9 straps of 2.0 um, twice as many:

``add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.2 -pitch 10.8 -offset 4.0``

VSS straps are then centred at x = 4.54 + 10.8 k um and VDD straps at 7.74 + 10.8 k um, so every feed point of
the sign-off configuration lies on the middle of a strap and the source model stays as it is. Each rail keeps
4.0 um of M9 in every 21.6 um, against 4.8 um now. The 1.2 um gap is more than the 1.0 um that the
technology LEF asks between wide M9 shapes. A strap of up to 4.0 um would pass the deck as it is coded, but
not the 2 um that its rule states.

Not checked
===========

- 624 of the 780 windows: the west column, the south channel, most of the slices' area and half of the strip.
  The slice's GDS, the same file, passed its own drc check in the slice sign-off.
- The new grid is judged by the next whole run. Its drop, estimated with sign-off's solve scripts on the
  current top regridded (top-ir-3), is 1.51% (VDD) and 1.45% (VSS).
