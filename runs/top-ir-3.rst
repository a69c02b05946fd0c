==========================================================
Top IR 3: denser upper straps, and two fixes found with them
==========================================================

After the register-file grids (top-ir-2) the top's static drop was still 3.825% on VDD and 6.14% on VSS against
2.5%. The map of the drop over the die (sign-off's voltage files of run top-ir-2, worst pin of each instance in
20 um bins) showed three separate causes:

- The top rows of the strip between the register files (about 4.9% on VSS at 276, 193 um). These rows hold the
  north port buffers and the register files' clock buffers. The last M6 pair of the strip lay at y = 184.9 um,
  9.5 um below the core's edge, and the rows above it drew their current over one 0.12 um M5 strap.
- The write-data buffer's east macro (6.14% on VSS). It lies east of the last M9 strap of either rail, and drew
  its 9 mA over one 1.6 um M8 strap to the VSS M9 strap 12 um west.
- The slices (2.8% to 3.4% on VSS). The solver's currents show each slice's M6 straps carrying about 1.1 mA
  sideways over 10 um to the next M7 strap, 21.6 um apart.

Trials
======

Each trial removed the supply wires of the layout of top-ir-2 (build/eider_ha-ir2b), built the grid again with a
changed grid script, and solved both rails with sign-off's own solve scripts of run top-ir-2 and that run's power
of each instance. These are estimates on a layout whose signal wires were not moved. The first line repeats
sign-off's figures, which shows the method.

.. list-table:: Static drop of the trials
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as built (top-ir-2)
     - 3.82%
     - 6.14%
   * - M6 offset 6.513 um (last pair 3 um below the edge)
     - 3.00%
     - 5.59%
   * - M8 2.0 um wide at 10.8 um
     - 3.05%
     - 2.34%
   * - both
     - 2.77%
     - 2.32%
   * - M6 offset, M8 2.0 um at 7.2 um
     - 2.44%
     - 2.14%
   * - M6 offset, M8 2.0 um at 7.2 um, M7 at 10.8 um
     - 1.30%
     - 1.47%

A 2.4 um M8 strap is refused by the grid generator, since the layer allows 2.0 um at most. M8 carries no signals,
so its straps can be as wide and dense as the rules allow. The M7 straps at 10.8 um take about 6% more of the M7
tracks, and the route of top-ir-2 used 55,285 um of M7 wire, a small part of the layer.

Fix and result
==============

flow/eider_ha/grid.tcl takes the last trial. The top was rebuilt from floorplan to GDS (6 minutes on 8 threads),
together with the slice abstract of the fix below, and judged with ``signoff run signoff/eider_ha.toml --only
layout,timing -j 3 --out build/signoff/top-lt-3``::

  PASS  placement    4 of 4 items passed, 105 s
  PASS  grid         7 of 7 items passed, 250 s
  FAIL  electrical   12 of 13 items passed, 1216 s
          fail port_buffers: 6 ports meet logic with no buffer or pad between: req_addr[0], req_addr[20], ...
  PASS  slack        42 of 42 items passed, 1223 s
  PASS  power        4 of 4 items passed, 1390 s
  FAIL  routing      6 of 7 items passed, 1408 s
          fail pending/rules/Lef58EolKeepOut/M5: nothing fails under the pending row ...: remove the row
  FAIL  ir           2 of 4 items passed, 1726 s
          fail pending/drop/VDD: nothing fails under the pending row eider_ha:ir:drop/VDD: remove the row
          fail pending/drop/VSS: nothing fails under the pending row eider_ha:ir:drop/VSS: remove the row

The solver logs of that run give 1.30% on VDD and 1.47% on VSS, the same as the last trial. The run's figures: power
191.77 mW, setup slack +47.8 ps, hold slack +4.4 ps, 54,160 timed endpoints.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - top-ir-2
     - top-lt-3
   * - Static drop, VDD
     - 3.825%
     - 1.30%
   * - Static drop, VSS
     - 6.14%
     - 1.47%
   * - Sum with the slice (0.38%, 0.35%)
     - 4.2%, 6.5%
     - 1.7%, 1.8% (limit 3%)
   * - Sign-off routing markers (end-of-line keep-out on M5)
     - 40
     - 0
   * - Router's own violations after the ECO
     - 4 (M5 spacing)
     - 4 (M5 spacing, not marked by sign-off)

Two fixes on the way
====================

The slice abstract repeated the wire of eight south pins as obstructions of the same size. The top's router then
saw a foreign shape at the end of each wire landing on those pins (the 40 end-of-line keep-out markers of
top-signoff-1). flow/ha_slice/abstract.tcl now drops an obstruction that lies within a pin shape of its layer. The
routing check of top-lt-3 marks none.

The electrical failure was new. Setup repair at placement had moved the slice-select fold (req_addr bits folded
into the slice number) onto the port nets ahead of their input buffers. flow/eider_ha/place.tcl now holds every
port net after buffer_ports. In the layout rebuilt with it, every port net joins a buffer alone, and the flow's
figures after the ECO are setup +91.2 ps (core) and +168.2 ps (mc) at the slow corner and hold +10.3 ps and
+10.8 ps at the fast corner, against +45.2 ps and +7.1 ps (core) on the layout of top-lt-3.

M9 width
========

The drc check then showed that the deck allows M9 at most 2 um wide (M9.W.5, run top-drc-1), so the 4.8 um
straps of top-ir-2 could not stay. The same method on the top of top-lt-3, with its M9 straps replaced, gave:

.. list-table:: Static drop with other M9 straps (same layout and power)
   :header-rows: 1

   * - M9 straps
     - Feed points
     - VDD
     - VSS
   * - 4.8 um, one pair each 21.6 um (top-lt-3, sign-off)
     - 90 a rail
     - 1.30%
     - 1.47%
   * - 2.0 um, one pair each 21.6 um
     - 90 a rail
     - 1.66%
     - 1.60%
   * - 2.0 um, one pair each 10.8 um
     - 90 a rail, on every second strap
     - 1.51%
     - 1.45%
   * - 2.0 um, one pair each 10.8 um
     - 180 a rail, on every strap
     - 1.30%
     - 1.35%

flow/eider_ha/grid.tcl takes the third row (commit 31779f9). The feed points stay where they were, so the
source model of the integration notes keeps its density of points, one every 21.6 um across the die and
every 43.2 um along it.

Not checked
===========

- drc of the new grid (wider M8, denser M7 and their via arrays). The whole run of the next layout covers it.
- The electrical fix under sign-off. It is judged by the whole run of the rebuilt layout.
