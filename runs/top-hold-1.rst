=====================================
Top hold 1: where the hold cells went
=====================================

The top's hold repair put in 10,497 cells on the layout built from 1ee58f4 (6,078 of them after the clock tree,
the rest on global routes), against 1,440 in each slice. Synthesis gives the top 27,558 cells, so hold cells were
a fifth of its placed cells. ``scripts/hold_cells.tcl`` follows each chain of hold cells to the endpoint that it
serves and to the driver ahead of it. After the clock tree of that flow (the repair's first round) they sorted as
follows::

  HOLD CELLS eider_ha
  scan hops                          3595
  port registers                     1281
  registers fed by slice outputs       39
  slice input pins                      0
  register-file pins                  506
  reset synchronizers                   0
  other registers                     657
  total                              6078

Diagnosis
=========

The timing of the same database with its hold cells taken out, at the fast corner, showed three causes.

- Scan hops. A chain hop is a QN-to-SI wire with no logic, so its hold slack is the clock-to-output of the flop
  (39 ps at FF) less the library hold time, the 8 ps uncertainty and the skew between the two flops. The chains
  were stitched by location before the tree existed, and most hops crossed from one leaf of the tree to another,
  often from one clock gate's subtree to another's. Of 4,436 endpoints under the 10 ps margin, 2,890 were hops,
  at a median slack of +6.1 ps and a worst of -55.8 ps, between response-mux queue entries behind different
  gates.
- The tree itself. Without a skew bound the tree builder spent skew on setup, and the register files hung on the
  tree's inner nets: a buffer at each register file's pin, fed from the net that fed the nearest leaf buffer,
  put that buffer's wire on the inner net and slowed the whole branch below it. Three gated groups of the
  write-data staging came 50 ps after the rest. The strip's core registers spread from 378 to 470 ps at SS.
- The repair's margin and cells. Hold was repaired to 10 ps beyond the constraints, which the sign-off then
  showed almost untouched (+9.4 ps at sign-off against +10.2 ps in the flow, run clean-3), and the platform's
  list of barred cells takes out the kit's delay cells with the other small cells, so a 25 ps miss at a wide
  input port's register took three buffers.

The input ports (``wb_data``, ``mcrd_data``, ``req_``) are a cause of their own: the port budgets count from the
mean register arrival with a minimum input delay of 0, and the sign-off derates the insertion delay by 5% early
and late on each side with no common path to give back, so each input register needs about 20 ps at FF. That
follows from the budgets and stays.

Fixes
=====

- The chains are ordered again once the tree stands (``scan_reorder_by_leaf``): the flops of one leaf follow each
  other, leaves in the order of their flops' mean position, synchronizer pairs kept. 954 hops between leaves
  remain of about 11,300.
- The tree has a 30 ps skew bound. Each register-file clock pin gets its own buffer beside a tree buffer within
  80 um, fed from that buffer's input, chosen so that the pin meets the registers' mean at SS without coming
  late, padded with delay buffers where early and then sized. The slices' drivers are sized the same way.
- The hold margin is 3 ps, and the repair may use the HB delay cells.

Figures
=======

Flow figures are the flow's own, on its extracted wires after the ECO stage. The clock figures are from the
clock tree check (``make check-clock-tree``) on the final top.

.. list-table::
   :header-rows: 1

   * - Figure
     - before (1ee58f4)
     - after (651f45f)
   * - Hold cells after the clock tree
     - 6,078
     - 1,347
   * - Hold cells, final
     - 10,497
     - 2,977
   * - Top cells placed, final (fillers out)
     - 54,058
     - 45,781
   * - Setup WNS core_clk / mc_clk, flow (ps)
     - +34.1 / +142.0 (98340b8, top-fix-1)
     - +39.8 / +179.8
   * - Hold WNS core_clk / mc_clk, flow (ps)
     - +10.2 / +10.5 (98340b8, top-fix-1)
     - +10.5 / +12.5
   * - Strip core registers at SS, earliest to latest (ps)
     - 362.9 to 445.9
     - 396.6 to 431.1

After the fixes the final hold cells sort as follows (``make report-cells``)::

  HOLD CELLS eider_ha
  scan hops                           466
  port registers                      560
  registers fed by slice outputs      160
  slice input pins                      1
  register-file pins                   17
  reset synchronizers                   0
  other registers                    1773
  total                              2977

What is left
============

- "Other registers" grew between the clock tree (559) and the final database (1,773): the global routes move
  register-to-register paths in the response mux and the write-data staging under the margin again. Not
  diagnosed further.
- The clock tree check still fails after routing: one register file's clock pin, fed from the tree's trunk,
  came about 180 ps early once routed although the placement's estimate put it within 18 ps, and slices 1 and 2
  sit 13 to 16 ps after the strip's registers against 10. Both are listed in ``signoff/pending``.
- The sign-off figures of this layout are in the record of the clean-checkout run that followed.
