=====================================
Clock trim at both corners (B0 miss)
=====================================

Run b0-signoff-1 left one figure of the clock tree check open on B0: slice 1's registers 10.3 ps before the strip's
at the fast corner, against 10 ps. The top balanced the slices at the slow corner alone. Across the runs below, a
slice moves 7 to 11 ps earlier against the strip from the slow to the fast corner, because its own tree is mostly
cells while the strip's tree has long wires. A slice balanced to 0 ps at the slow corner therefore sits near -10 ps at
the fast one.

Changes, each run from the placement on (``make top-final`` for A0 and B0's layout make with B0's variables, then
``make check-clock-tree check-flat-timing``), B0's RTL as at 538af1c:

- trim-1 (56f2539, 7 threads): the slice's abstract writes its insertion at the fast corner too, and the trim cell
  is chosen from RVT and LVT buffers of size 2 to 12 for the least of the larger offset of the two corners.
- trim-2 (4 threads): the tree is built from BUFx8 and BUFx12, without BUFx4.
- trim-3 (3d44e48, A0 only, 8 threads): on extracted wires, where no buffer can be added or removed, the delay
  buffer ahead of the trim cell is sized with it as a pair when one cell leaves the slice beyond 5 ps.

.. list-table:: Clock tree check figures, slow / fast corner (ps)
   :header-rows: 1

   * - Run
     - Slices from strip, range
     - Strip register skew (35)
     - Strip mean insertion (450 / 250)
     - Check
   * - b0-signoff-1, B0
     - -7.2 to -4.5 / -10.3 to -6.4 (slices 0 to 2 read)
     - 33.3 / 24.8
     - 430.7 / 234.9
     - FAIL (1 figure)
   * - trim-1, A0
     - -3.2 to +4.6 (both corners)
     - 21.1 / 19.8
     - 448.0 / 243.9
     - PASS
   * - trim-1, B0
     - -4.3 to +4.5 (both corners)
     - 35.2 / 24.3
     - 428.8 / 234.4
     - FAIL (strip skew)
   * - trim-2, A0
     - -3.0 to +9.9 (both corners)
     - 31.5 / 25.8
     - 419.1 / 230.9
     - PASS
   * - trim-2, B0
     - -6.9 to +7.6 (both corners)
     - 27.1 / 22.9
     - 420.1 / 229.7
     - PASS
   * - trim-3, A0
     - -3.3 to +4.5 (both corners)
     - 31.2 / 25.1
     - 420.5 / 231.8
     - PASS

In trim-1 the strip's skew on B0 rose to 35.2 ps. Its latest registers (481 ps at the slow corner, late arrival) were
the write-data staging entries behind their clock gates, each fed through a BUFx4 that drove five leaf buffers with a
60 ps edge and took 69 ps; the earliest were the request skid entries at 443 ps. Without BUFx4 in the tree that
spread fell to 27.1 ps, and the insertion delay to 420 ps. A0's strip spread rose from 21.1 to 31.5 ps in the same
change, still within the budget.

In trim-2 A0's slices 1 and 2 stayed 8 to 10 ps late at the slow corner after the second ECO round, which may only
resize cells; one cell's next size moved a slice about 5 ps. Sizing the delay buffer ahead with it (trim-3) brought
the ECO's own figures to +3.3 / -3.4 and +3.9 / -3.4 ps, and the check agreed within 1 ps.

Flat timing passed in every run; in trim-3 setup +70.6 ps and hold +5.7 ps (fast corner, functional mode), against
+47.3 and +10.6 ps in run clean-5. The lower hold figure comes with the new tree; it is the flat analysis's, and the
sign-off of the levels is in the release run.

Not checked here: the sign-off command on these layouts, and B0 with the pair sizing, which the release run makes.
