=====================
Slice ECO round trial
=====================

The slice's ECO round (``make slice-eco``) was run once on a routed slice with the register-file
grids, to see that it closes a route, before sign-off needs it. It read sign-off's extracted
parasitics of that layout (one set of RC rules serves both corners), repaired setup and hold with the
6 ps hold margin of the flow, and routed the changed nets again. The repair found no setup and no
hold violation, inserted 179 hold buffers, and the route ended with no violation and no open.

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

The make target was then run end to end (``make slice-eco``) on a copy of the signed-off slice in a
scratch build folder, with the parasitics of that slice's whole sign-off. Read on them, the round
started from setup +89.7 ps and hold +10.1 ps, the figures sign-off had given (+90.2 and +10.1 ps),
so the parasitics matched the database. It added 194 buffers, resized 12 cells and routed 405 nets
again with no violation, and the final stage and the three views followed from its database
(setup +79.6 ps and hold +13.9 ps on the flow's extraction). The whole target took 1 min 54 s,
37 s of it a route of the copy, which the stamps redo because the copy's paths differ.

The slack figures after the round are the flow's own, on its extraction, and the ECO's result was
not signed off, because the layouts it ran on met every timing check before it. The round is kept
for the first layout whose sign-off shows a miss.
