=============================
Top sign-off 1: the first run
=============================

The first whole sign-off of the top, ``signoff run signoff/eider_ha.toml -j 4 --out build/signoff/eider_ha``,
started at 01:51 UTC on top-final-2: the 74.25 um strip, the route with four router violations and the ECO of
seven slews. A timing and layout run on the same database (``--only timing,layout``, 01:34) came first. The
checks that ended before this record was written:

.. list-table:: Checks of the whole run
   :header-rows: 1

   * - Check
     - Result
     - Figure or first failing item
   * - lock, size, design, structure, crossings (8 items), placement, equiv, grid, lvs, power, electrical,
       parasitics, corners, bench, macros, coverage
     - PASS
     - power 191.9 mW; crossings 8 of 8 with the six entries from the constraints' bounds
   * - rtl
     - FAIL, 4 of 6
     - 373 of 12,178 registers and 8 slice inputs differ from the RTL
   * - slack
     - FAIL, 36 of 42
     - hold -45.6 ps at SS, scan_in[11] to u_slice2/scan_in[1], 10 ends
   * - ir
     - FAIL, 0 of 2
     - VDD 15.924%, VSS 16.284% at the write-data buffer (top-ir-1)
   * - routing (timing and layout run)
     - FAIL, 5 of 6
     - rules/Lef58EolKeepOut/M5, 40 markers on the slices' south pins

Two of the failures come from inputs that moved during the run's own layout. The RTL of the top changed at
01:27, 01:54 and 02:12 (request input and skid credits, the MC request path), after the synthesis at 01:24, so
the registers of the configuration unit and the skids' credits no longer match. The layout still equals its own
synthesis (equiv passed). The slice's views were rewritten at 01:45 with a new hold requirement at their scan
inputs, after the top's tree and hold repair had closed against the earlier views, which the 01:34 run had
passed at +7.9 ps.

The routing markers come from the slice's abstract, which carries M5 obstructions equal to five of its south
pins. A wire that lands on such a pin ends against its own pin's copy. The slice's flow was asked to write the
abstract without them.

.. list-table:: Timing of the top, sign-off (func mode)
   :header-rows: 1

   * - Figure
     - 01:34 run, earlier slice views
     - whole run, views of 01:45
   * - Setup WNS, SS (core_clk worst)
     - +36.7 ps
     - see the report
   * - Hold WNS, FF
     - +7.9 ps
     - -27.3 ps (scan_in[11] to u_slice2/scan_in[1])
   * - Port registers, clock slew
     - clocks PASS, 16 of 16
     - see the report

A layout against the current views and RTL (build/eider_ha-next, synthesized at 02:00) had, in the flow,
setup +23.0 ps (core_clk, SS), hold +1.9 ps and +3.5 ps (FF) and four router violations. Judged with
``--only timing -D final=build/eider_ha-next/final``, its slack passed 42 of 42 (setup +33.2 ps at SS, hold
+2.7 ps at FF), as did electrical, parasitics and corners. The drc of the whole run had finished 38 of its
windows by 03:04 without a verdict, with markers of rules beyond the stock ones (a rule with a blank name 4,180,
GCUT.AUX.1 72, M4.W.5 58, M4.S.2 20, M5.W.5 14, V1.M2.EN.2 9, M2.A.1 6, and four more), not diagnosed. The whole
run's routing then failed as the earlier run's did, on the same 40 markers. drc, levels, mutants and gatesim of the whole run were still running when this was
written; their lines will be in build/signoff/eider_ha/report.json.
