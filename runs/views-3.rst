========================================
Views 3: the top's Liberty and derates
========================================

Runs views-1 and views-2 found the clock-to-output arcs of the top's Liberty view 15 to 46 ps early (late arcs)
and 10 to 33 ps late (early arcs) against flat timing. The misses scale with the arc: about 5% of it at both
corners, which is the constraints' cell and net derate.

Cause
-----

Three sessions on B0's views of 538af1c (``build/views/B0``) show where the derate goes.

- With the derates unset in the check's flat session, the clock-to-output arcs agreed with the view within 9.8 ps at
  the slow corner (``req_ready`` 635.6 against 640.8 ps late, 611.0 against 616.8 ps early), but the setup arcs then
  missed by 19 to 38 ps. So the model generator writes the delay arcs without the derate and the setup arcs with it.
- The view alone, linked into a wrapper under the same clock, slew and load, with propagated clocks: ``req_ready``
  arrived at 641.0 ps (late) and 607.8 ps (early) without derates, and at 673.1 and 577.4 ps with the constraints'
  ``set_timing_derate -cell_delay -late 1.05`` and ``-early 0.95``. The timer applies the cell derate to the whole
  arc, the clock tree path inside the view included.
- A timer that reads the view under the level's constraints therefore arrives at the derated figure (673.1 ps for
  672.8 ps flat), and the setup arcs need no derate of their own.

The earlier check compared the view's bare tables with derated flat timing. It now multiplies each clock-to-output
arc by the cell derate of its side, read from the constraints, and compares the setup arcs as they stand. With that,
``make views-check-timing`` on B0's views of 538af1c::

  VIEW TIMING PASS: eider_ha slow, 42 arcs, 0 beyond 10.0 ps
  VIEW TIMING PASS: eider_ha fast, 42 arcs, 0 beyond 10.0 ps

The largest remaining difference is ``rsp_valid`` at the slow corner (view 683.4 ps x 1.05 = 717.6 ps against
727.2 ps flat, -9.6 ps), where the check interpolates the view's table and the timer reads the output's own slew.

Not checked
-----------

The slice's views are read by the top's sign-off and flat timing across the levels agrees with it, but they were not
compared arc by arc. Hold arcs of the top's inputs are not compared.
