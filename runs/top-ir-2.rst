================================================
Top IR 2: the strip's grid at the register files
================================================

The top's static drop missed the 2.5% limit by six times, worst at the east macro of the write-data buffer. We
judged the layout from the frozen RTL (build/eider_ha-frozen, the same grid as top-final-2) with
``signoff run signoff/eider_ha.toml -D final=build/eider_ha-frozen/final --only power,ir -j 2 --out
build/signoff/eider_ha-ir2-base``::

  PASS  power        4 of 4 items passed, 970 s
  OPEN  ir           0 of 2 items passed, 1533 s
          fail drop/VDD: 15.85 % (at most 2.5), 111 mV at u_write_data_buffer.g_macro[3].u_regfile.u_macro (383.044, 180.288)
          fail drop/VSS: 16.217 % (at most 2.5), 114 mV at u_write_data_buffer.g_macro[3].u_regfile.u_macro (383.044, 180.288)
  figures: power_mw=191.76

Cause
=====

The register files draw 6.2 to 7.3 mW each, about 10 mA a macro, on the strip's north edge. Their drop climbs
from west to east, 7.1% at the west macro of the read-data buffer to 15.9% at the east macro of the write-data
buffer, while the standard cells of the strip west of x = 220 um stay under 2.6%. The special nets of the routed
DEF show why the east end is worst:

- The grid trims every strap at its last connection. The strip's M6 straps end at the last M5 strap that they
  reach (x = 381.0 um for VDD, 383.1 um for VSS), so the M7 strap at the east edge (x = 386.3 um) stops at the
  slices (y = 131.2 um), and the strip's M8 straps stop at x = 375.7 um.
- The last M7 strap of the strip is at x = 370.8 um (VDD), 12 um west of the east macro (378.9 to 387.2 um). That
  macro hangs on one M5 strap, which pdngen adds for it, and that strap gets its current over about 10 um of M6
  from the M7 strap. The solver's currents show 8.1 mA flowing east on the strip's M6 across x = 380 um, against
  1.3 mA across x = 320 um.
- Four of the eight register files (the two west ones of the read-data buffer, the two east ones of the
  write-data buffer) get no via from the 10.8 um M5 straps and rely on the one strap that pdngen adds for each.

The VDD solve was repeated outside sign-off with one group of layers at almost no resistance each, to see where
the drop sits:

.. list-table:: VDD drop with one group of layers made ideal (same layout and power)
   :header-rows: 1

   * - Ideal layers
     - Worst
     - Read-data buffer
     - Write-data buffer
     - Slices
   * - none (sign-off)
     - 15.9%
     - 7.1 to 9.4%
     - 10.7 to 15.9%
     - 4.7 to 5.7%
   * - M5, V4, V5
     - 7.6%
     - 4.3 to 5.1%
     - 5.5 to 7.6%
     - 4.7 to 6.0%
   * - M6, V5, V6
     - 7.1%
     - 4.8 to 5.1%
     - 6.2 to 7.1%
     - 2.5 to 2.6%
   * - M7 to M9, V6 to V8
     - 9.2%
     - 2.4 to 3.6%
     - 4.5 to 9.2%
     - 0.6 to 2.0%
   * - M9, V8
     - 12.1%
     - 4.5 to 5.9%
     - 6.8 to 12.1%
     - 1.8 to 2.9%
   * - M1 to M4, V1 to V3
     - 12.7%
     - 5.6 to 7.3%
     - 9.4 to 12.7%
     - 4.6 to 5.5%

No single layer holds the drop. The register files lose it between M7 and their bars (M6 runs, the two-cut V5
and V4 vias and the 0.12 um M5), and the east macro most, since it is farthest from an M7 strap. Even with ideal
upper metal it still reads 9.2%. The slices' 5% sits mostly in M9: the current of each feed point runs along a
1.6 um strap of 0.4 ohm a square.

The earlier try with M5 straps over each register file (top-ir-1, build/eider_ha-next) fits this: it lowered
seven of the eight macros by 1.4 to 2.6 points and raised the east one from 15.9% to 18.3%, whose feed still came
over the M6 straps.

Fix
===

flow/eider_ha/grid.tcl:

- Each register file gets a grid of its own: M5 straps at 1.08 um over its bars, joined to the top's M6 straps,
  and M7 straps at 4.32 um over the macro, joined to the M6 straps below and the M8 strap above. Every macro now
  has a stack from M8 to its bars within its own outline, and the strip's M8 strap runs on to the east macro's M7.
- The M9 straps are 4.8 um wide instead of 1.6, with the same 1.6 um gap. The feed points stay where the
  configuration puts them (VSS at 4.54 + 21.6 k, VDD at 7.74 + 21.6 k um), each on the inner edge of its strap,
  so the source model is unchanged.

A first version also ran pdngen with ``-skip_trim``, so that the strip's straps went on to the core's edge. The
M5 straps then ran down to the slices' north pins, and the route stopped with 84 violations, all along
y = 120.7 um. That version was dropped before the M7 straps above made it unneeded.

The layout was rebuilt from the frozen RTL's synthesis and the slice views of build/eider_ha-frozen into
build/eider_ha-ir2b (flow: floorplan to final, 4 threads), and judged with ``signoff run signoff/eider_ha.toml
-D final=build/eider_ha-ir2b/final --only power,ir -j 4 --out build/signoff/eider_ha-ir2``.

Result
======

::

  PASS  power        4 of 4 items passed, 712 s
  OPEN  ir           0 of 2 items passed, 1206 s
          fail drop/VDD: 3.825 % (at most 2.5), 26.8 mV at input10670 (296.919, 192.51)
          fail drop/VSS: 6.1397 % (at most 2.5), 43 mV at u_write_data_buffer.g_macro[3].u_regfile.u_macro (383.044, 180.288)
  figures: power_mw=191.89

.. list-table:: Static drop before and after
   :header-rows: 1

   * - Figure
     - build/eider_ha-frozen (sign-off)
     - build/eider_ha-ir2b
   * - Worst VDD
     - 15.85% (111 mV), write-data buffer's east macro
     - 3.825% (26.8 mV), a cell at (296.9, 192.5)
   * - Worst VSS
     - 16.217% (114 mV), same place
     - 6.14% (43 mV), write-data buffer's east macro
   * - VDD, register files
     - 7.1 to 15.9%
     - 3.5 to 4.8% (solver run)
   * - VDD, slices
     - 4.7 to 5.6%
     - 3.0 to 3.9% (solver run)
   * - VSS, register files
     - 7.5 to 16.2%
     - 2.5 to 4.9% (solver run)
   * - VSS, slices
     - 4.5 to 5.2%
     - 2.5 to 3.1% (solver run)
   * - Router violations after the ECO
     - 4 (M5 spacing)
     - 4 (M5 spacing)

The solver rows come from sign-off's own solve scripts run again on the new layout's export, with the per-instance
power of the base run, before the sign-off run had ended (4.79% VDD, 4.85% VSS at the east macro). Sign-off reads 3.8% and 6.1%, so the
VSS path of the east macro is still the worst point, and both rails still miss 2.5%. What is left is spread over the
slices' feed (mostly the M9 straps and the M7 to M6 joint over the slices) and the register files' own M5 and V4
path. Denser M7 or M8 straps over the slices and a second M6 strap pair over each register file are the next
candidates. The M6 straps cost tracks that the cut count must then show.

Not checked
===========

- drc of the new grid. The M9 straps are three times as wide, and the macro grids add M7 straps and V6 and V7
  arrays over the register files. The router's own checker left the same 4 M5 spacing faults as before.
- The cut count. The change adds no M6 strap, so the strip's usable M6 tracks are unchanged.
- Timing under sign-off. The flow's figures of the new layout are setup +38.1 ps (core) and +185.7 ps (mc) at
  the slow corner, and hold +7.4 ps and +6.1 ps at the fast corner, against +10.0 ps and +8.8 ps before.
- Current density (the kit has no limits), and the drop's sensitivity to the source pitch.
