=====================
Views 2: B0's views
=====================

``make views VIEWS_REVISION=B0 VIEWS_FROM=build/b0/layout`` built the hand-off views of both B0 levels from the
layout of ``make b0-layout`` (commit 3460855 with A0 at 86cd1e8) into ``build/views/B0``, in one minute on 4
threads: GDS, LEF, Liberty and SPEF of the three corners, netlist and the SDC of both modes for each level. The
checks gave the same result as A0's (run views-1)::

  PIN CHECK PASS ha_slice: 987 pins in the LEF, 987 in the DEF, 1029 shapes, 0 mismatches
  PIN CHECK PASS eider_ha: 1342 pins in the LEF, 1342 in the DEF, 1412 shapes, 0 mismatches
  VIEW TIMING FAIL: eider_ha slow, 42 arcs, 28 beyond 10.0 ps
  VIEW TIMING FAIL: eider_ha fast, 42 arcs, 28 beyond 10.0 ps

The timing check fails on the clock-to-output arcs of the top's Liberty view, as for A0; the miss stands as
``view_timing`` in the pending list.
