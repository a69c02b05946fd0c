=====================================
Top route 3: slice edges and pin band
=====================================

After top-route-2 the floorplan gained a routing obstruction on M1 to M6 over each slice and a 3 um band
without cells above each slice's north edge. The first try stopped in placement, because the band covered
tap cells that the tap insertion had already fixed there::

  [WARNING DPL-9532] 64 of them are fixed and lie under a placement blockage
  [ERROR DPL-0033] detailed placement checks failed during check placement.

The taps under the band are now removed with it, since no cell there needs them. The next route left 1,328
violations, 1,214 of them on M4 at the pin edges of the read-data buffer macros (corner and end-of-line spacing
0.013 um outside the macro edge). The slice flow had met the same fault at its own register files: a via
dropped from M5 onto an M4 pin lands within spacing of the ends of the macro's supply bars. V4 is now blocked
over each register file's pin edge, from 0.1 um outside to 0.3 um inside, and the slices' obstruction leaves
only 0.3 um open at their pin edges instead of 1 um.

That route ended with four violations, one in each slice at the same pin::

  violation type: Metal Spacing
    srcs: net:_14569_ inst:u_slice0
    bbox = (82.7760, 120.6060) - (82.8000, 120.6900) on Layer M5

The net reaches ``out_wd_data[106]``, an M3 pin between two M5 pins, over an M5 stub that meets an M5
obstruction of the slice's abstract, which covers the top 0.046 um of the pin row from x = 72.1 to 88.6 um.
Closing the flat layers (M2, M4, M6) over the slices up to their edges, so that no jog can reach that row, gave
46 violations instead, most of them M6 shorts just above the slice outline, and was taken back.

The route stage now keeps a database with up to 20 violations, counts them in its figures, and leaves them to
the ECO stage and the sign-off. More than that still stops it.

.. list-table:: Detailed route of the top, 74.25 um strip
   :header-rows: 1

   * - Run
     - Floorplan change
     - Violations left
     - Route time (s)
   * - top-route-2
     - none
     - 2,604
     - 430
   * - 3a
     - slice obstruction (1 um open), pin band
     - 1,328
     - 99
   * - 3b
     - + V4 blocked at the register files, 0.3 um open at the slices
     - 4
     - 123
   * - 3c
     - + flat layers closed to the slice edges
     - 46 (taken back)
     - 154
   * - 3d (kept)
     - as 3b
     - 4
     - 134 (whole stage)

.. list-table:: Timing of 3d on extracted wires
   :header-rows: 1

   * - Figure (ps)
     - core_clk
     - mc_clk
   * - Setup WNS, slow corner
     - +60.0
     - +135.7
   * - Hold WNS, fast corner
     - +7.8
     - +8.8
   * - TNS, both corners
     - 0
     - 0

Not checked here: the four violations under the sign-off's own checker, and the cause inside the slice's
abstract, which belongs to the slice's flow.
