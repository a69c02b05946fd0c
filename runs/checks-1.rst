==========================
Project checks, first runs
==========================

The project's own checks cover what sign-off does not measure. Each runs from ``mk/signoff.mk``,
writes to ``build/checks`` and reads only what the flows have built, so a level that is not built
fails with the missing file named. Each was run on a good input and on one bad input made for it.

.. list-table:: Checks on the routed slice and the top's RTL
   :header-rows: 1

   * - Check (make target)
     - Good input
     - Bad input
     - Result on the bad input
   * - Scan shift (``check-scan-slice``)
     - routed slice: 5 chains of 877 to 878 flops, 256 bits compared after each chain filled, no
       mismatch
     - the slice's netlist with the scan enable of ``u_bucket.bucket_valid[172]`` tied to 0
     - chain 3: 257 mismatches, ``scan_out is x``, exit 1
   * - Reset from unknown (``check-reset-slice``, ``check-reset-top``)
     - both levels' RTL: every valid, ready and credit output known from the second reset edge and
       for 200 cycles after the release
     - the slice's RTL without the reset of ``out_snp_valid``
     - ``unknown control output`` and ``a port offers or accepts during reset`` from core edge 2,
       exit 1
   * - Flat timing (``check-flat-timing``)
     - not run: the top has no routed netlist yet
     - the top's netlist after its clock tree with the four slices' netlists and SPEF under
       ``u_slice0`` to ``u_slice3`` and no SPEF of the top
     - ``FLAT TIMING FAIL: eider_ha func slow, setup WNS -71.8 ps, hold WNS -130.4 ps``, exit 1
   * - SLVT share (``check-slvt``)
     - routed slice: 0 SLVT cells of 22,937
     - the slice's netlist with every RVT cell renamed SLVT
     - ``SLVT FAIL: ha_slice has 22669 SLVT cells of 23262, 97.5%``, exit 1
   * - Floorplan of the top (``check-top-floorplan``)
     - not run: the top has no routed DEF yet; on the top's placed DEF after its clock tree every
       target but routing passed (channels 6.34 um, pins in group order)
     - that DEF with ``u_slice3`` moved 8 um east
     - ``the channel between u_slice2 and u_slice3 is 14.34 um``, exit 1
   * - IR drop over the levels (``check-ir-sum``)
     - not run: the top has no sign-off report yet
     - the slice's report twice against a limit of 1.5%
     - ``VDD drops 2.000% over the levels``, exit 1

In the reset check the top's ``rsp_last`` and ``mcwd_last`` stay unknown after reset. They are
payload of their channels, defined only with valid at 1, so the check holds valid, ready and credit
outputs only.

The top's part of the scan shift was tried on the top's netlist after its clock tree, linked with the
routed slice's netlist under the four slice instances. All 34 chains passed: the twenty that run
through the slices (877 or 878 flops), the thirteen core chains of the top (867 or 868) and the
``mc_clk`` chain (894), with 256 to 283 bits compared on each. The same run also showed the length
check at work: the slice had been rebuilt from newer RTL in the meantime, and the trace stopped on
``chain 0 holds 878 flops, stitched with 881`` until the expected lengths were taken from the
netlist's own build.

Not run
=======

The scan shift of the top, flat timing, the top's floorplan and the IR sum need the top's routed
netlist, SPEF, DEF and sign-off report, which do not exist yet. Their first run at the top is left
to ``make signoff``.
