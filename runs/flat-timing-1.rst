===================================
Flat timing of the first routed top
===================================

The first routed top was timed flat with the four copies of the routed slice
(``make check-flat-timing``): the top's netlist and SPEF, the slice's netlist and SPEF read under
``u_slice0`` to ``u_slice3``, the top's constraints of each mode, at the slow and fast corners. The
top's own final report, which times the slices by their views, had shown setup +29.3 ps and hold
+10.3 ps on ``core_clk``. Flat timing missed both::

    FLAT TIMING FAIL: eider_ha func slow, setup WNS -39.5 ps TNS -224.7 ps, hold WNS -14.5 ps TNS -47.3 ps
    FLAT TIMING FAIL: eider_ha func fast, setup WNS 267.6 ps TNS 0.0 ps, hold WNS -9.7 ps TNS -24.8 ps
    FLAT TIMING FAIL: eider_ha shift slow, setup WNS 543.5 ps TNS 0.0 ps, hold WNS -14.5 ps TNS -47.3 ps
    FLAT TIMING FAIL: eider_ha shift fast, setup WNS 813.9 ps TNS 0.0 ps, hold WNS -9.7 ps TNS -24.8 ps

The misses are all on the top's ports: 15 setup endpoints from ``req_addr`` into the request
input's credit counters (``u_request_input.u_skid.g_credit[*].credits[*]``), and 17 hold endpoints at
``req_ready`` and ``rsp_data``. No path into, out of or inside a slice misses.

Diagnosis
=========

The port budgets count from the mean clock arrival at the block's registers, and flat timing counts
the slices' registers too. They came much later than the top's own:

.. list-table:: Clock arrival at the slow corner, flat (ps)
   :header-rows: 1

   * - Registers
     - Count
     - Mean arrival
   * - top
     - 11,295
     - 365.8
   * - ``u_slice0``, ``u_slice3``
     - 4,407 each
     - 437.2, 438.1
   * - ``u_slice1``, ``u_slice2``
     - 4,407 each
     - 459.0, 459.6

The slice clock pins are reached at 212 to 236 ps, with a 30 ps slew, so each slice's own tree took
about 225 ps, against the 152.9 ps insertion that the slice's views had given the top to balance
against. The views and that figure were written after ``extract_parasitics`` only, which does not
annotate the timer: timed again in the same session, the insertion read 152.9 ps with no
parasitics, 152.9 ps after the extraction and 231.3 ps with the SPEF read back. The slice's views
had left out its wires altogether.

Fix
===

The abstract stage writes the extracted SPEF and reads it back before it writes the views and the
insertion delay.

.. list-table:: Slice views, slow corner
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Insertion delay (``insertion_ps.txt``)
     - 152.9 ps
     - 231.3 ps
   * - ``out_snp_valid`` clock to output, least load
     - 273.0 ps
     - 355.3 ps

Not checked
===========

The top has not been built again with the new views, so the flat figures after the fix are not
known. The top balances its tree and times its ports and the slice boundary against these views,
and all of it moves by about 80 ps. The top's sign-off, its flat timing and the IR sum over the
levels wait for that build.
