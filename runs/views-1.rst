=============================
Views 1: hand-off views of A0
=============================

``make views`` ran on the layout of both levels built from 86cd1e8 (slice final and abstract from its routed
database, top final after its two ECO rounds), on 4 threads, in 60 s. The top's three timing sessions took 10 to
11 s each. It wrote 22 files into ``build/views/A0``:

.. list-table:: Views of A0 (bytes)
   :header-rows: 1

   * - View
     - ha_slice
     - eider_ha
   * - GDS
     - 39,439,812
     - 165,740,040
   * - LEF
     - 355,150
     - 1,580,115
   * - Liberty slow, typical, fast
     - 2,674,174 / 2,769,355 / 2,888,923
     - 3,574,594 / 3,528,126 / 3,604,653
   * - Netlist
     - 3,723,915
     - 5,885,754
   * - SPEF slow, typical, fast
     - 38,311,004 each
     - 103,781,756 / 103,781,757 / 103,781,758
   * - SDC func, shift
     - 3,819 / 4,060
     - 7,726 / 7,936

The pin check passed on both levels and the timing check failed::

  PIN CHECK PASS ha_slice: 987 pins in the LEF, 987 in the DEF, 1029 shapes, 0 mismatches
  PIN CHECK PASS eider_ha: 1342 pins in the LEF, 1342 in the DEF, 1412 shapes, 0 mismatches
  VIEW TIMING FAIL: eider_ha slow, 42 arcs, 28 beyond 10.0 ps
  VIEW TIMING FAIL: eider_ha fast, 42 arcs, 28 beyond 10.0 ps

Every setup arc agreed within 0.2 ps and every clock-to-output arc missed. Some lines of the slow report::

  slow     core_clk -> req_ready        clock-to-output max rise view    646.2 flat    682.9 difference  -36.7 MISMATCH
  slow     core_clk -> req_ready        clock-to-output min rise view    618.0 flat    591.7 difference  +26.3 MISMATCH
  slow     core_clk -> snp_req_addr[20] clock-to-output max rise view    652.1 flat    698.6 difference  -46.5 MISMATCH
  slow     req_valid -> core_clk        setup rise               view     -5.9 flat     -5.9 difference   -0.0 ok
  slow     rsp_ready -> core_clk        setup rise               view     79.5 flat     79.7 difference   -0.2 ok

The flat path to ``req_ready`` at the slow corner has 456.6 ps of clock insertion late and 396.1 ps early, and
226.3 and 195.6 ps from the register's clock pin to the port. The view's arcs less those data parts leave 420.0 and
422.5 ps, one insertion for both. A one-off session of the same check with the clock network's derates set to 1.0
gave 434.9 ps of insertion and differences of -15.3 to -12.9 ps late and -0.4 to +8.1 ps early on three of the
ports. The view's clock-to-output arcs therefore lack most of the derate of the clock network and lie about 15 ps
below its insertion without derates as well. The cause in the model generator is not yet known, so the miss stays listed
and the integration notes give the SoC a margin in its place.

Both checks were seen to fail on bad input. The top's LEF with ``req_ready`` turned into an input and one
``rsp_valid`` shape moved off the die, and the slice's LEF without ``scan_en``::

  req_ready: direction INPUT in the LEF, OUTPUT in the DEF
  rsp_valid: LEF shape 214776 194856 9214752 194940 on M5 not in the DEF
  rsp_valid: LEF shape 214776 194856 9214752 194940 on M5 outside the die
  rsp_valid: DEF shape 214752 194856 214776 194940 on M5 not in the LEF
  PIN CHECK FAIL eider_ha: 1342 pins in the LEF, 1342 in the DEF, 1412 shapes, 4 mismatches
  scan_en: in the DEF only
  PIN CHECK FAIL ha_slice: 986 pins in the LEF, 987 in the DEF, 1028 shapes, 1 mismatches

The typical Liberty held to flat timing at the slow corner, on three inputs::

  slow     req_valid -> core_clk        setup rise               view    -21.8 flat     -5.9 difference  -15.9 MISMATCH
  slow     mcrd_data[7] -> mc_clk       setup rise               view    -93.6 flat   -117.5 difference  +23.9 MISMATCH
  VIEW TIMING FAIL: eider_ha slow, 6 arcs, 3 beyond 10.0 ps

Not checked
===========

- The compared ports are registered in the top, so no compared arc crosses a slice or passes an SRAM macro. The
  slice's own Liberty views were not compared with flat timing of the slice.
- Hold arcs of the inputs and the typical corner were not compared.
- No sign-off check was run on the copied GDS, netlist or SDC, which are the final stage's files byte for byte.
