==========================================
Views 4: the top's Liberty read by a timer
==========================================

In run release-1 the check of the top's Liberty against flat timing (``make views-check-timing``, as of commit
aacca8b) passed on B0's views and failed on A0's at the slow corner, 6 of 42 arcs beyond 10 ps::

  slow  core_clk -> snp_req_addr[20]  clock-to-output max rise  view 629.9  flat 644.0  difference -14.1 MISMATCH
  slow  core_clk -> rsp_valid         clock-to-output max rise  view 711.5  flat 722.3  difference -10.8 MISMATCH
  VIEW TIMING FAIL: eider_ha slow, 42 arcs, 6 beyond 10.0 ps
  VIEW TIMING PASS: eider_ha fast, 42 arcs, 0 beyond 10.0 ps

The check read the view's tables by hand, interpolating each clock-to-output table at the clock slew and load. The
same view, linked alone under a wrapper and timed by the timer with the level's clocks and cell derates, gave
644.0 ps for ``snp_req_addr[20]`` and 722.2 ps for ``rsp_valid``, within 0.1 ps of flat timing. The hand reading
missed how the timer combines the view's clock tree path with the clock-to-output table, by up to 14 ps.

The check now times the view in a session of its own (``scripts/view_arcs.tcl``): it writes a wrapper with every
port of the view's cell, reads the level's clocks and cell derates from its constraints, and writes each arc of the
ports under test as the timer reads it. The flat session then compares those figures. Run on the views that
release-1 built (copied to a folder of their own, so that the release's build stayed as it was)::

  A0  VIEW TIMING PASS: eider_ha slow, 42 arcs, 0 beyond 10.0 ps
  A0  VIEW TIMING PASS: eider_ha fast, 42 arcs, 0 beyond 10.0 ps
  B0  VIEW TIMING PASS: eider_ha slow, 42 arcs, 0 beyond 10.0 ps
  B0  VIEW TIMING PASS: eider_ha fast, 42 arcs, 0 beyond 10.0 ps

.. list-table:: View less flat timing (ps), run views-4
   :header-rows: 1

   * - Arcs
     - A0 slow
     - A0 fast
     - B0 slow
     - B0 fast
   * - Clock-to-output, late, 14 arcs
     - 0.0 to +0.5
     - 0.0 to +0.3
     - 0.0 to +0.5
     - 0.0 to +0.3
   * - Clock-to-output, early, 14 arcs
     - -0.8 to -0.3
     - -0.3 to -0.1
     - -0.8 to -0.3
     - -0.3 to -0.1
   * - Setup, 14 arcs
     - -0.2 to 0.0
     - -0.2 to 0.0
     - -1.9 to +0.2
     - -2.0 to +0.2

The check was seen to fail on a bad view: with 30 ps added to the first clock-to-output table of ``req_ready`` in a
copy of A0's slow view, it gave ``VIEW TIMING FAIL: eider_ha slow, 42 arcs, 1 beyond 10.0 ps`` (the early rising arc,
+21.3 ps).

Not checked: hold arcs of the inputs, and the slice's views arc by arc.
