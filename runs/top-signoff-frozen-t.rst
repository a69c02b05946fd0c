=======================================
Top timing sign-off on the frozen RTL
=======================================

The top was laid out from the frozen RTL (8b59195) against the slice's current views, through route and the ECO
stage (run top-eco-2), in a build folder of its own. The sign-off command's timing group was run on that layout
with ``signoff run signoff/eider_ha.toml -D final=build/eider_ha-frozen/final --only timing -j 3``::

    PASS  electrical   13 of 13 items passed, 908 s
    PASS  parasitics   3 of 3 items passed, 914 s
    PASS  corners      11 of 11 items passed, 918 s
    FAIL  slack        42 of 43 items passed, 918 s
            fail pending/*: nothing fails under the pending row eider_ha:slack: remove the row

Every slack item passed. The one failing item was the pending row for the hold miss of the first whole run, which
this layout no longer has, so the row was removed.

.. list-table:: Top sign-off timing, func mode
   :header-rows: 1

   * - Figure
     - First whole run (older layout and views)
     - Frozen-RTL layout
   * - Setup WNS, SS (ps)
     - +36.7 (timing and layout run)
     - +34.8
   * - Hold WNS, SS (ps)
     - -45.6
     - +35.0
   * - Hold WNS, FF (ps)
     - -27.3
     - +10.1
   * - Setup WNS, FF (ps)
     - not read
     - +299.4

Paths that touch the register files are estimates, since their timing views are typical only, and the slices are
timed by their own Liberty views, not flat.

Not checked here: the clocks, sdc, constrained and exceptions checks of this run had not reported when this record
was written; rtl, routing, ir, drc and levels were not run on this layout.
