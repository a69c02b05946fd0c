==========================================
Top route 2: violations at the slice edges
==========================================

With the electrical repair taken off the global routes (top-route-1), ``make top-route`` reached detailed
routing with no overflow. The router went from 24,323 violations after its first pass to 2,604 after four
rounds and then gave up::

  [WARNING DRT-9910] 2604 violations are left after 4 rounds; this call does not close the route.
  [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move. Cure: fewer wires over
  blocks (most over u_read_data_buffer.g_macro\[0\].u_regfile.u_macro) ...

The stage stopped on them and kept the database as ``5_route.failed.odb``. Of the 2,604 violations, 1,900 are
end-of-line and spacing faults on M2 and M4 in the strip. They crowd in two places:

- the first rows of the strip above the slices, y = 121 to 125 um, with the peak over slice 1's response and
  writeback pins (x = 140 to 160 um). Each slice brings about 970 pins to its north edge, 0.08 um apart under the
  256-bit buses, and the strip's rows began 1 um above them;
- the pin edges of the read-data buffer macros (x = 220 to 310 um, y = 160 to 190 um).

Another 150 lay inside the slices' outlines, on M2 to M6. The slice's abstract shows its real shapes, so the
router had taken free tracks inside the slices, which the plan gives to the slices alone.

The floorplan now puts a routing obstruction on M1 to M6 over each slice, less 1 um at its north and south edges
where the pins are reached, and a 3 um band without cells above each slice, whose taps go with it. The route
also gets up to 25 minutes of new starts when its first rounds do not close. The result is in top-route-3.

.. list-table:: Routing of the top
   :header-rows: 1

   * - Figure
     - top-route-2
   * - Global route overflow (full route after repair)
     - 0
   * - Violations after the first pass / at the end
     - 24,323 / 2,604
   * - Of these: Lef58EolKeepOut, metal spacing, short
     - 792, 632, 570
   * - In the strip within 10 um of the slices
     - about 1,200
   * - Detailed route wall time
     - 430 s on 8 threads

Not checked: timing on extracted wires, which the stage reports only after a clean route.
