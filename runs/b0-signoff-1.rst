=================================
B0 sign-off 1: make signoff-b0
=================================

``make signoff-b0 SIGNOFF_THREADS=10 SIGNOFF_RECORD=--record`` ran in the working checkout at commit 538af1c, with A0's
layout of 86cd1e8 beside it, in about 55 minutes. The wrong-tag fault joined the slice's configuration after the
slice's run and was run on its own (b0-fault-1). It laid B0 out in A0's frame
(``make b0-layout``, unchanged since its first build), signed off both levels whole, ran the project's checks on
B0's layouts and compared the two revisions. This was not a clean checkout.

Both levels passed the sign-off::

  SIGNOFF PASS ha_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS eider_ha_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check held ports, pins, pin order and outline to A0's final layouts (0 changes at each level), and the
goals passed at both levels: 128 cancel candidates, 128 sent, 128 effective, and the die areas under the locked
bars. The record check read N/A because the run wrote B0's first rows into ``runs/signoff.csv``.

Every project check passed but one::

  FLAT TIMING PASS: eider_ha func slow, setup WNS 52.5 ps TNS 0.0 ps, hold WNS 32.4 ps TNS 0.0 ps, 64770 endpoints
  FLAT TIMING PASS: eider_ha func fast, setup WNS 307.1 ps TNS 0.0 ps, hold WNS 7.3 ps TNS 0.0 ps, 64770 endpoints
  FAIL core_clk u_slice1 registers from strip registers: -10.3 ps, budget 10 ps
  CLOCK TREE FAIL: eider_ha func fast, 1 of 38 figures outside budget
  REVISION COMPARISON ha_slice PASSED: 0 differences, 0 faults
  REVISION COMPARISON eider_ha PASSED: 0 differences, 0 faults
  B0 SIGN-OFF FAILED: b0-checks

Slice 1's registers sit 10.3 ps before the strip's at the fast corner, 0.3 ps outside the clock tree budget; at the
slow corner, where the trim balances the slices, every slice is within it. The trim's cell sizes gave slice 1 no
closer setting in the second ECO round (-7.6 ps at the slow corner on its extracted wires). B0 is therefore not
signed off in the project's terms.

.. list-table::
   :header-rows: 1

   * - Figure
     - ha_slice_b0
     - eider_ha_b0
   * - Setup WNS, SS (ps)
     - +82.9
     - +53.8
   * - Hold WNS, FF (ps)
     - +7.7
     - +6.6
   * - Static IR drop, VDD / VSS
     - 0.30% / 0.29%
     - 1.74% / 1.49%
   * - Power (mW)
     - 31.9
     - 190.4
   * - Placed cells (the sign-off's figure)
     - 23,816
     - 41,281
   * - Cells after synthesis
     - 19,877
     - 27,561
   * - Mutants caught, all / control
     - 26 of 30 / 19 of 20
     - 90% / 100%
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.6% / 99.2%
