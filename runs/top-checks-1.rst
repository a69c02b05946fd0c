===========================================
Project checks on the first routed top
===========================================

The checks that need the routed top ran once it existed, on the top's final netlist, DEF and SPEF
with the routed slice.

.. list-table:: Checks at the top
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift (``check-scan-top``)
     - pass: 34 chains, the twenty through the slices of 880 or 881 flops, the thirteen core chains
       of 868 or 869 and the ``mc_clk`` chain of 894, 256 to 282 bits compared on each, no
       mismatch
   * - SLVT share (``check-slvt``)
     - pass: 0 of 51,507 cells at the top, 0 of 23,415 in the slice
   * - Floorplan of the top (``check-top-floorplan``)
     - pass: slice A0 49.2%, B0 53.1%, channels 6.34 um, die 389.88 x 194.94 um, 1,267 north pins
       in group order, 55,316 routed nets on M7 and below
   * - Flat timing (``check-flat-timing``)
     - fail: setup -39.5 ps and hold -14.5 ps on the top's ports, see the flat timing record
   * - IR drop over the levels (``check-ir-sum``)
     - not run: the top has no sign-off report yet

The scan shift ran in the simulator with the kit's cell models in four states, so a chain whose
enable or clock did not reach a flop would have shown unknown bits, as the bad input of the first
run did.
