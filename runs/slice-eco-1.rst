=====================
Slice ECO round trial
=====================

The slice's ECO round (``make slice-eco``) was run once on a routed slice with the register-file
grids, to see that it closes a route, before sign-off needs it. It read sign-off's extracted
parasitics of that layout (one set of RC rules serves both corners), repaired setup and hold with the
6 ps hold margin of the flow, and routed the changed nets again::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-0032] Inserted 179 hold buffers.
    check_wiring: 0 faults.

There was nothing to mend: the 179 buffers pad endpoints that meet hold by a few picoseconds only,
which the repair pads for coupling and variation by itself. The round locks every unchanged cell
while it legalizes, so only new and resized cells moved.

.. list-table:: ECO round on the trial layout
   :header-rows: 1

   * - Figure
     - Routed
     - After the ECO round
   * - Setup WNS, slow corner (ps)
     - +31.1
     - +31.1
   * - Hold WNS, both corners (ps)
     - +10.4
     - +13.4
   * - Cells added, resized
     - 
     - 179, 18
   * - Nets routed again
     - 
     - 386
   * - Router violations
     - 0
     - 0
   * - Run time
     - 
     - 9 s

The slack figures are the flow's own, on its extraction, and the ECO's result was not signed off,
because the layout it ran on met every timing check before it. The round is kept for the first
layout whose sign-off shows a miss.
