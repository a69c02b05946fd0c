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

The fixes went in over several builds of the top, each judged by the hold-cell report and by the clock tree check
on the routed top (``make check-clock-tree``).

- The chains are ordered again once the tree stands (``scan_reorder_by_leaf``): the flops of one leaf follow each
  other, leaves in the order of their flops' mean position, synchronizer pairs kept.
- The tree has a 30 ps skew bound and clusters of at most 16 sinks within 30 um. At 24 sinks within 50 um the
  routed strip spread over 35.1 ps against the budget's 35, at 20 within 40 um over 32 ps, at 16 within 30 um over
  19 to 22 ps, for 45 to 60 ps more insertion delay (446.7 ps against the budget's 450 at SS, 243 ps against 250 at
  FF).
- The register files are sinks of the tree. Held off it and hung on afterwards, first by a buffer at the macro fed
  from a leaf's input net (the cause of the three late staging groups) and then by buffers beside the tree, they
  came up to 190 ps off the registers once routed, because the placement's estimate missed their long wires.
- Each slice's pin is driven by a BUFx12 under it, fed from a trim cell beside the clock pin. Driven from beside the
  clock pin, the outer slices saw a 64 ps edge against 25 ps at the inner ones, and their own trees ran 10 to 20 ps
  slower than their views tell. The slice's abstract now gives its insertion at an ideal edge and its growth per ps
  of slew (0.32 ps/ps), and the top balances the slices on the pin's arrival and slew. The trim cell is sized on the
  placement, again on global routes, and in two ECO rounds on extracted wires; only the clock and route stages and
  the first ECO round may add or take out a delay buffer.
- The hold margin is 3 ps, and the repair may use the HB delay cells.

Figures
=======

Flow figures are the flow's own, on its extracted wires after the ECO stage. The clock figures are from the
clock tree check on the final top, at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - before (1ee58f4)
     - after (86cd1e8)
   * - Hold cells, final
     - 10,497
     - 3,551
   * - Top cells placed, final (taps in, fillers out)
     - 54,058
     - 50,279
   * - Setup WNS core_clk / mc_clk, flow (ps)
     - +34.1 / +142.0 (98340b8, top-fix-1)
     - +52.4 / +174.0
   * - Hold WNS core_clk / mc_clk, flow (ps)
     - +10.2 / +10.5 (98340b8, top-fix-1)
     - +11.6 / +16.5
   * - Strip core registers, earliest to latest (ps)
     - 362.9 to 445.9 (83.0)
     - 436.8 to 456.1 (19.3)
   * - Slices from the strip's registers (ps)
     - -5.3 to +12.4
     - -3.0 to +7.4
   * - Clock tree check
     - 7 of 38 figures outside budget at SS
     - all 38 within budget, both modes and corners

After the fixes the final hold cells sort as follows (``make report-cells``)::

  HOLD CELLS eider_ha
  scan hops                           904
  port registers                     1270
  registers fed by slice outputs       68
  slice input pins                      5
  register-file pins                   10
  reset synchronizers                   0
  other registers                    1294
  total                              3551

What is left
============

- The port registers (1,270) follow from the budgets and stay. The 904 scan hops are the hops between leaves,
  more of them with the smaller clusters. "Other registers" (1,294) are short register-to-register paths of the
  response mux and the writeback input, whose hold the global routes move under the margin again; not diagnosed
  further.
- The placement's repair buffers (9,698 ``rebuffer`` cells, most of them on the 256-bit buses along the strip) are
  the largest added class and were not examined here.
- The sign-off figures of this layout are in the record of the clean-checkout run that followed.
