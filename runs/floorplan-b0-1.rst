==========================================
Floorplan check measuring B0's utilization
==========================================

Before commit d4c188e the top's floorplan check judged B0's slice only through A0's: it took A0's start utilization
and projected B0 as A0 with the specification's 8% more logic. On B0's own layout it therefore read B0's figure as
if it were A0's and passed. The check now takes the revision of the layout (``CHECK_REVISION``, which
``make signoff-b0`` sets to B0) and, on B0's layout, holds the measured start utilization to within a point of the
specification's 54%.

Both layouts of run release-1, checked in folders of their own::

  TOP FLOORPLAN CHECK PASSED: A0 layout, slice A0 0.492, B0 0.531 (projected), channels 6.34, 6.34, 6.34 um,
    die 389.88 x 194.94 um, 1267 north pins, 47545 routed nets
  TOP FLOORPLAN CHECK FAILED: B0 layout, slice A0 0.460, B0 0.497 (measured), channels 6.34, 6.34, 6.34 um,
    die 389.88 x 194.94 um, 1267 north pins, 44329 routed nets
    slice B0 utilization 0.497 is not within a point of 0.54

The miss is the one that the design review lists as B6 and ``signoff/pending`` as ``b0_start_utilization``: B0's
logic adds 0.8% of cells (19,877 against 19,715 after synthesis), not 8%, in A0's frozen outline, and logic may not
be added to reach a size. ``make signoff`` therefore now ends with B0's checks failed on this one figure, until the
specification's figure for B0 is settled. Run release-1 was made with the earlier check and passed it.
