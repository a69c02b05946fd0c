===============================================
Top route 1: electrical repair on global routes
===============================================

The first route of the top ran ``make top-route`` on the 74.25 um strip (die 389.88 x 194.94 um) after the
clock tree, with the slice's routed abstract. The stage routed globally, repaired the design's electrical
limits, setup and hold on the global routes, and then routed in detail.

The first global route had no overflow. The electrical repair that followed then buffered almost every net
that enters a slice or passes over one::

  [INFO RSZ-9972] Found 11226 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 20967 buffers in 17757 nets.
  [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 29422.
  [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to 187% near (173.3, 103.7) um.

Only two nets broke a slew limit. The rest of the buffers guard against crosstalk from neighbours over the
hardened slices, which no limit of the specification asks for. The strip had no tracks for them, and the detailed
route opened with 292,261 violations and still had 263,098 after two rounds, so the run was stopped.

We took the electrical repair out of the route stage. Setup and hold are repaired on the global routes as
before, and the repaired netlist is then routed again from the start, which stops on any overflow. Electrical
limits stay with the placement's repair, the ECO stage and the sign-off.

.. list-table:: Before and after the fix (global route, slow and fast corners)
   :header-rows: 1

   * - Figure
     - With electrical repair
     - Timing repair only
   * - Buffers added on global routes
     - 20,967 (and 4,309 for hold)
     - 0 (5,245 for hold)
   * - Overflow after the repair
     - 29,422
     - 108 incremental, 0 after the full route
   * - Setup WNS core_clk / mc_clk (ps)
     - +37.4 / +116.6
     - +24.7 / +182.0
   * - Hold WNS core_clk / mc_clk (ps)
     - +10.1 / +13.6
     - +7.2 / +10.5
   * - Detailed route violations
     - 263,098 after two rounds (stopped)
     - 2,604 at the end (top-route-2)

Not checked: the electrical limits on the routed wires, which this change leaves to the ECO stage and the
sign-off.
