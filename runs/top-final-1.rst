=========================================
Top final 1: taps beside the band of pins
=========================================

The first final database of the top (route 3d, no ECO change) went through ``make top-final top-picture`` in
18 s of layout and a minute of GDS merge, and then through ``signoff run --only timing,layout``. Placement
failed on the taps::

  FAIL  placement    3 of 4 items passed, 138 s
          fail taps: 101.36 um (at most 30), from hold26101 at (287.874, 121.77) to a tap; 75 cells are too far

The band without cells above the slices' pins covered each slice's width only, and its taps were removed with
it. The rows beside the band, over the 6.34 um channels between the slices, kept their cells but had lost the
taps that served them, so hold buffers placed there were up to 101 um from a tap.

The band now runs across the whole core, twelve rows high so that it ends on a row boundary, and every tap in
those rows goes. No row outside the band loses a tap. On the rebuilt database placement passed all four items.
The same rebuild took the ECO to no margin: the first ECO run repaired hold to the flow's 10 ps margin, put in
3,637 hold buffers for 10 ends and left six router violations. It now repairs only what misses.

.. list-table:: Sign-off placement and the flow's figures
   :header-rows: 1

   * - Figure
     - top-final-1
     - top-final-2
   * - Sign-off placement
     - FAIL, taps 101.36 um, 75 cells
     - PASS, 4 of 4
   * - Router violations after the ECO
     - 4
     - 4
   * - ECO changes
     - none (nothing missed)
     - 7 slews mended, 14 cells, 7 nets rerouted
   * - Setup WNS slow, core_clk / mc_clk (ps)
     - +65.3 / +133.6
     - +29.3 / +159.9
   * - Hold WNS fast, core_clk / mc_clk (ps)
     - +6.9 / +11.2
     - +8.2 / +12.4

The first sign-off run was stopped after placement and grid (grid passed 7 of 7), since the layout had to be
rebuilt; its other checks did not run.
