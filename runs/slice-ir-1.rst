=====================================
Slice IR drop at the register files
=====================================

The static IR drop of the slice was measured for the first time by sign-off's power and ir checks on
the routed slice of the 5.4 um grid (``signoff run signoff/ha_slice.toml --only power,ir``), with the
workload run of the top-level testbench as activity. Both rails missed the slice's 0.5% by a factor
of two, at the tracker table::

    FAIL  ir           0 of 2 items passed, 450 s
            fail drop/VDD: 0.99986 % (at most 0.5), 7 mV at u_tracker.u_macro (21.46, 96)
            fail drop/VSS: 0.91314 % (at most 0.5), 6.39 mV at u_tracker.u_macro (21.46, 96)
    figures: power_mw=32.017

Diagnosis
=========

The register files draw more than their share of the figure in the specification, because sign-off
adds the specification's 1.5 and 2.5 mW to what their Liberty views give under the workload (4.85 mW
each). The tracker takes 6.49 mW and the bucket table 7.48 mW, about 9 and 11 mA.

The solver spreads a macro's current over its supply pins, which are M4 bars across the whole
8.36 um width, one every 0.768 um, and sinks it at the middle of each bar. The core's M5 straps at
5.4 um cross the tracker twice per rail and the bucket table once on VDD, since its second VDD strap
lies over the pin edge past the bars' ends. Each bar's current therefore runs up to 3.7 um along a
0.096 um bar and through one small via onto a 0.12 um strap, which carries the current of seven
bars to the next M6 strap up to 2.7 um away.

Fix
===

Each register file has a grid of its own: M5 straps of the core's width over its middle, 1.5 um
clear of the pin edge, seven pairs at 0.864 um over the tracker and five at 1.08 um over the bucket
table, joined to the M4 bars and the M6 straps. The two tables abut, so neither keeps a halo towards
the other. The grid was first tried on a copy of the routed database with the same solver, powers
and sources as sign-off:

.. list-table:: Grid variants on the routed database (worst node, VDD)
   :header-rows: 1

   * - Grid over the register files
     - Drop
   * - core straps at 5.4 um only
     - 1.00% at the tracker
   * - straps at 1.08 um over the whole macro
     - 0.40% at the tracker
   * - five pairs at 1.08 um over the middle
     - 0.39% at the tracker
   * - seven pairs at 0.864 um over the tracker, five at 1.08 um over the bucket table
     - 0.35% at a standard cell beside the line buffer

The first route of that grid ended with 302 violations on M4 at the bucket table's pin edge
(x = 33.95 um): corner spacing, end-of-line and metal spacing between pin wires and the ends of the
macro's supply bars. With the core strap gone from above the pin edge, the router dropped vias from
M5 straight onto the pins, and their M4 landing came within spacing of the bars' ends. A V4
blockage over each table's pin edge, 0.3 um inside to 0.1 um outside, makes the router reach the
pins along M4 from outside, and the route closed with no violations.

Results
=======

.. list-table:: Slice IR drop before and after (sign-off, workload activity)
   :header-rows: 1

   * - Run
     - VDD
     - VSS
     - Worst place
     - Power (mW)
   * - 5.4 um grid
     - 0.99986%, 7.00 mV
     - 0.91314%, 6.39 mV
     - tracker
     - 32.017
   * - register-file grids
     - 0.30443%, 2.13 mV
     - 0.28971%, 2.03 mV
     - tracker
     - 32.076

The routed slice with the new grid met timing at the final stage (setup +31.1 ps, hold +10.4 ps on
that run's synthesis), with no router violation.

Not checked
===========

The two runs ran only power and ir. The rebuilt slice is signed off as a whole in the next record.
Current density is not judged by sign-off and was not looked at. The register files' power is an
estimate, because their views are typical only and the specification's figure is added to them.
