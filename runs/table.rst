=============
Table of runs
=============

One row for each run that decided something, failed ones too. Runs with a record of their own have it in this
folder under the run's name (a numbered run shares the record of its series). Slack figures come from the stage
named in the cell; sign-off figures are marked as such. Figures that rest on the typical-only SRAM views or on the
slice's abstract are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Core area (um2)
     - Commit
   * - tracker-size (first synthesis at 48 and 64 entries)
     - ha_slice
     - synthesis: 16,336 cells at 48 entries, 19,243 at 64; 64 kept
     - -
     - -
     - -
     - -
     - -
     - -
     - f05cc2d
   * - slice-signoff-0 (whole sign-off read at the start, report lost when the build folder was emptied by a later run)
     - ha_slice
     - sign-off whole: FAIL on bench, gatesim, coverage, mutants, power, ir (workload failed during the bench/RTL edit); record error (no row in runs/signoff.csv); rest PASS incl. drc, lvs, slack
     - +61.9 (sign-off, func SS)
     - 0
     - +8.3 (sign-off, func FF)
     - 0
     - 0 (router 0, drc 0)
     - 9,743.6
     - f05cc2d (flow)
   * - slice-bench-1 (``--only bench``)
     - ha_slice
     - bench on RTL: PASS, mc_cycles_per_read 2, core_cycles_per_request 1
     - -
     - -
     - -
     - -
     - -
     - -
     - f05cc2d + working-tree bench
   * - slice-ir-0 (``--only power,ir``, 5.4 um grid)
     - ha_slice
     - power PASS 32.017 mW; ir FAIL VDD 0.99986% (7.00 mV), VSS 0.91314% (6.39 mV) at u_tracker.u_macro
     - +47.8 (flow final)
     - 0
     - +9.0 (flow final)
     - 0
     - 0
     - 9,743.6
     - f05cc2d
   * - slice-ir-route-1 (register-file grids, scratch build)
     - ha_slice
     - detailed route: FAIL, 302 router violations on M4 at the bucket table's pin edge (x 33.95 um)
     - -
     - -
     - -
     - 0
     - 302
     - 9,743.6
     - scratch, before 102bdde
   * - slice-ir-1 (``--only power,ir``, register-file grids + V4 blockage, scratch build)
     - ha_slice
     - final; power PASS 32.076 mW; ir PASS VDD 0.30443% (2.13 mV), VSS 0.28971% (2.03 mV)
     - +31.1 (flow final)
     - 0
     - +10.4 (flow final)
     - 0
     - 0
     - 9,743.6
     - 102bdde (same grid)
   * - slice-eco-1 (ECO round trial on slice-ir-1's layout)
     - ha_slice
     - ECO route + final: 179 buffers added, 18 resized, 386 nets rerouted
     - +31.1 (flow final)
     - 0
     - +13.4 (flow final)
     - 0
     - 0
     - 9,743.6
     - c577a8c
   * - slice-signoff-2 (whole, ``--record``, register-file grids)
     - ha_slice
     - sign-off whole: 25 PASS (incl. slack, routing, drc, lvs, ir 0.30/0.29%, gatesim, bench, coverage); FAIL mutants 21/30 (70%, at least 85), rtl (RTL edited during the run: u_slots.owner_dirty[*] without partner)
     - +80.4 (sign-off, func SS)
     - 0
     - +10.1 (sign-off)
     - 0 (65 tracks over the adjusted capacity on 63 edges)
     - 0 (router 0, drc 0)
     - 9,743.6
     - fc1b8eb (RTL), c577a8c (flow)
   * - top-cut-count-1 (strip 71.82 um, east register region)
     - eider_ha
     - placement; cut count FAIL 2,283 wires on 1,626 tracks (140%)
     - +66.5 (place, core)
     - 0
     - -
     - 0 (place)
     - -
     - 74,120 (die 385.02 x 192.51 less 0.54 margin)
     - 03f039a + working tree
   * - top-cut-count-2 (strip sweep 71.82 to 80.19 um, scratch builds)
     - eider_ha
     - placement; 71.82 FAIL at best 1,627 on 1,626 (100.1%), 74.25 pass 97-98%
     - +57 to +106 (place, core)
     - 0
     - -
     - -
     - -
     - 75,373 at 74.25 um
     - 03f039a + working tree
   * - top-route-1 (electrical repair on global routes)
     - eider_ha
     - detailed route stopped: 263,098 violations after 2 rounds; overflow 29,422 after the repair
     - +37.4 (global route, core) / +116.6 (mc)
     - 0
     - +10.1
     - 29,422
     - 263,098 (router, stopped)
     - 75,373
     - 70a1afc + working tree
   * - top-route-2 (timing repair only)
     - eider_ha
     - detailed route FAIL: 2,604 router violations
     - +24.7 (global route, core) / +182.0 (mc)
     - 0
     - +7.2
     - 0
     - 2,604 (router)
     - 75,373
     - 70a1afc + working tree
   * - top-route-3a (slice obstruction 1 um open, pin band)
     - eider_ha
     - detailed route FAIL: 1,328 router violations at the register files' pin edges
     - +35.0 (global route, core)
     - 0
     - +9.6
     - 0
     - 1,328 (router)
     - 75,373
     - 70a1afc + working tree
   * - top-route-3b (V4 blocked at register files, 0.3 um open)
     - eider_ha
     - detailed route: 4 router violations (stage then stopped on any)
     - -
     - -
     - -
     - 0
     - 4 (router)
     - 75,373
     - 70a1afc + working tree
   * - top-route-3c (flat layers closed to slice edges)
     - eider_ha
     - detailed route FAIL: 46 router violations
     - -
     - -
     - -
     - 0
     - 46 (router)
     - 75,373
     - 70a1afc + working tree
   * - top-route-3d (as 3b, up to 20 left to the ECO)
     - eider_ha
     - route saved, 4 router violations; extracted: slow setup +60.0 core / +135.7 mc, fast hold +7.8 / +8.8
     - +60.0
     - 0
     - +7.8
     - 0
     - 4 (router)
     - 75,373
     - b5171ff
   * - top-eco-1 (ECO trial with crosstalk cures, scratch copy of 3b)
     - eider_ha
     - ECO route FAIL: 4,041 + 3,534 buffers, 8,405 router violations after 17 min
     - -
     - -
     - -
     - -
     - 8,405 (router)
     - 75,373
     - 83a9007 (trial before it)
   * - top-final-1 (signoff --only timing,layout on 3d's final, stopped)
     - eider_ha
     - final + GDS; sign-off placement FAIL taps 101.36 um (75 cells beside the pin band), grid PASS
     - +65.3 (flow final, slow)
     - 0
     - +6.9 (flow final, fast)
     - 0
     - 4 (router)
     - 75,373
     - 0c53b90
   * - top-final-2 (band across the whole row, ECO to no margin)
     - eider_ha
     - route 5 router violations, ECO: 7 slews mended (14 cells, 7 nets), 4 left; final + GDS
     - +29.3 (flow final, slow core) / +159.9 (mc)
     - 0
     - +8.2 (flow final, fast core) / +12.4 (mc)
     - 0
     - 4 (router)
     - 75,373 (cells 8,090, 25.4% of core less macros)
     - 6688cd6
   * - slice-signoff-3 (whole, settled credit RTL)
     - ha_slice
     - sign-off whole: 26 PASS (rtl, slack, routing, drc, lvs, ir 0.38/0.35%, gatesim, bench, coverage); FAIL mutants 21/30 (70%), record (synth_cells 19,715 vs 18,833, renewed with ``--only size --record``)
     - +90.2 (sign-off, func SS)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0 (router 0, drc 0)
     - 9,743.6
     - 37af042 (RTL), c577a8c (flow)
   * - top-checks-1 (own checks on the first routed top)
     - eider_ha + ha_slice
     - final: scan shift 34/34 chains PASS, SLVT 0% PASS, top floorplan PASS (channels 6.34 um, A0 49.2%, B0 53.1%)
     - -
     - -
     - -
     - -
     - -
     - die 389.88 x 194.94
     - top's first final (working tree), 71c6c83
   * - flat-timing-1 (flat, top + 4 slice copies, func/shift, SS/FF)
     - eider_ha + ha_slice
     - final: FAIL; slices' registers 71-94 ps after the top's; slice views had no wire parasitics (insertion 152.9 -> 231.3 ps after the fix d536721)
     - -39.5 (func SS, 15 endpoints at u_request_input credits)
     - -224.7
     - -14.5 (SS), -9.7 (FF) (req_ready, rsp_data)
     - -
     - -
     - -
     - d536721 (fix; top not rebuilt)
   * - slice-eco-2 (``make slice-eco`` on a copy of slice-signoff-3's slice, its sign-off parasitics)
     - ha_slice
     - ECO + final + views: 194 buffers added, 12 resized, 405 nets rerouted
     - +89.7 before (sign-off SPEF) / +79.6 after (flow final)
     - 0
     - +10.1 before / +13.9 after
     - 0
     - 0
     - 9,743.6
     - c577a8c
   * - ir-sum-1 (slice-signoff-3 + the top's first whole sign-off, IR step only, read from its log)
     - eider_ha + ha_slice
     - IR sum FAIL: VDD 0.380 + 15.92 = 16.30%, VSS 0.353 + 16.28 = 16.63% (limit 3%); top worst at u_write_data_buffer.g_macro[3] (383.04, 180.29)
     - -
     - -
     - -
     - -
     - -
     - -
     - ir-sum record
   * - top-signoff-tl-2 (``--only timing,layout`` on top-final-2, slice views before 01:45)
     - eider_ha
     - sign-off timing and layout: FAIL routing (40 Lef58EolKeepOut/M5 at slice south pins), ir (VDD 15.924%, VSS 16.284%); 12 passed incl. slack, clocks, electrical, placement, grid, power 191.87 mW
     - +36.7 (sign-off, func SS)
     - 0
     - +7.9 (sign-off, func FF)
     - 0
     - 40 (sign-off routing)
     - 75,373
     - 6688cd6
   * - top-ir-1 (``--only power,ir`` on build/eider_ha-next: register files with own M5 straps)
     - eider_ha
     - final (scratch); ir FAIL VDD 18.344%, VSS 19.412% (worse; change taken back)
     - +23.0 (flow final, slow core)
     - 0
     - +1.9 (flow final, fast core)
     - 0
     - 4 (router)
     - 75,373
     - 0b1622f (grid change not committed)
   * - top-signoff-1 (whole, -j 4, started 01:51)
     - eider_ha
     - FAIL so far: routing (40 Lef58EolKeepOut/M5), rtl (373 registers, 8 slice inputs; RTL changed after synthesis), slack (hold -45.6 ps SS, scan_in[11] to u_slice2/scan_in[1], slice views rewritten 01:45), ir (15.924% / 16.284%); PASS lock, size, design, structure, crossings, placement, equiv, grid, lvs, power, electrical, parasitics, corners, bench, macros, coverage, clocks, sdc, constrained, exceptions; drc 38 windows done, not reported at 03:04
     - see top-signoff-tl-2
     - 0
     - -45.6 (sign-off, func SS) / -27.3 (FF)
     - 0
     - 40 (routing, tl run)
     - 75,373
     - 6688cd6
   * - flat-timing-2 + top checks on build/eider_ha-next (top rebuilt on the new slice views, insertion 231.3 ps)
     - eider_ha + ha_slice
     - final: flat PASS both modes/corners; scan 34/34 PASS; SLVT 0% PASS; top floorplan PASS
     - +28.2 (func SS)
     - 0
     - +10.0 (SS), +2.3 (FF, scan_in[21] -> u_snoop_response_steer)
     - -
     - -
     - die 389.88 x 194.94
     - 6ba87ee
   * - top-signoff-next-t (``--only timing -D final=build/eider_ha-next/final``, slice views of 01:45, RTL of 02:00)
     - eider_ha
     - sign-off timing: slack PASS 42 of 42, electrical, parasitics, corners PASS (clocks, sdc still running at 02:46)
     - +33.2 (sign-off, func SS)
     - 0
     - +2.7 (sign-off, func FF)
     - 0
     - 4 (router, flow)
     - 75,373
     - 0b1622f
   * - slice-mutants-1 (``--only mutants``, bench with the entries run ae925a7)
     - ha_slice
     - mutants PASS: all 26/30 (86.7%, at least 85), control 19/20 (95%)
     - -
     - -
     - -
     - -
     - -
     - -
     - ae925a7 (bench), 37af042 (RTL)
   * - top-eco-2 (layout from the frozen RTL 8b59195 and slice views of 01:45, build/eider_ha-frozen)
     - eider_ha
     - final + GDS; route 4 router violations; ECO mended hold (mc -4.4 ps, TNS -12.7) and 3 electrical with 399 hold buffers, 489 cells changed, 161 nets rerouted; not yet under sign-off
     - +31.6 (flow final, slow core) / +136.4 (mc)
     - 0
     - +10.0 (flow final, fast core) / +8.8 (mc)
     - 0
     - 4 (router)
     - 75,373
     - a15decc
   * - ci-1 (test command, clean clone)
     - both
     - 5 passed, 2 failed: slice mutants 17/30 (workload run only), top bench mc_reset
     - -
     - -
     - -
     - -
     - -
     - -
     - eb01960
   * - ci-2 (test command, clean clone)
     - both
     - 6 passed, 1 failed: slice mutants 21/30
     - -
     - -
     - -
     - -
     - -
     - -
     - 82ba86a
   * - ci-3 (test command, clean clone)
     - both
     - 7 passed, 0 failed
     - -
     - -
     - -
     - -
     - -
     - -
     - 0b1622f
   * - ci-4 (test command with coverage, clean clone)
     - both
     - 7 passed, 0 failed
     - -
     - -
     - -
     - -
     - -
     - -
     - 85e2074
   * - top-signoff-frozen-t (``--only timing -D final=build/eider_ha-frozen/final``, layout of top-eco-2)
     - eider_ha
     - sign-off timing: 42 slack items, electrical, parasitics, corners PASS; the run failed only on the pending row for slack, since removed
     - +34.8 (sign-off, func SS)
     - 0
     - +10.1 (sign-off, func FF)
     - 0
     - 4 (router, flow)
     - 75,373
     - a15decc
   * - ci-5 (test command with coverage, clean clone)
     - both
     - 7 passed, 0 failed
     - -
     - -
     - -
     - -
     - -
     - -
     - be4227c
   * - top-ir-2 (``--only power,ir -D final=build/eider_ha-ir2b/final``: frozen RTL 8b59195, register-file grids with M5 and M7 straps, 4.8 um M9 straps)
     - eider_ha
     - sign-off ir FAIL: VDD 3.825% (26.8 mV, cell at 296.9, 192.5), VSS 6.1397% (43 mV, u_write_data_buffer.g_macro[3]); before on build/eider_ha-frozen 15.85% / 16.217%; power PASS 191.89 mW
     - +38.1 (flow final, slow core) / +185.7 (mc)
     - 0
     - +7.4 (flow final, fast core) / +6.1 (mc)
     - 0 (130 in the incremental update, none in the full global route)
     - 4 (router, M5 spacing)
     - 75,373
     - 946a3b9
   * - top-ir-3 trials (sign-off's solve scripts of top-ir-2 on regridded copies of build/eider_ha-ir2b)
     - eider_ha
     - VDD/VSS drop 3.00/5.59% (M6 offset), 3.05/2.34% (M8 at 10.8 um), 2.44/2.14% (M6 offset, M8 at 7.2 um), 1.30/1.47% (and M7 at 10.8 um)
     - -
     - -
     - -
     - -
     - -
     - 75,373
     - 62616bf + trial grids
   * - top-lt-3 (``--only layout,timing``, top rebuilt with the new grid and the slice abstract without pin obstructions)
     - eider_ha
     - sign-off: ir 1.30%/1.47% and routing pass (failed only on their pending rows), slack 42 of 42, electrical FAIL port_buffers (6 req_addr ports)
     - +51.5 (flow route, slow core) / +195.6 (mc)
     - 0
     - +2.3 (flow route, fast core); +7.1 after the ECO
     - 0
     - 4 (router, M5 spacing)
     - 75,373
     - cc94f09 + grid of b45772c
   * - clean-1 (``make signoff`` in a clean clone, stopped in the top's sign-off to restart at the fixed commit)
     - ha_slice
     - slice to GDS in 2 min, whole sign-off SIGNOFF PASS (27 passed) in 35 min
     - +90.2 (sign-off, func SS)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0 (drc 0)
     - 9,743.6
     - 62616bf
   * - top-drc-1 (``--only drc -D final=build/eider_ha-ir2b/final``, 156 of 780 windows)
     - eider_ha
     - sign-off drc OPEN: M9.W.5 34 (4.8 um M9 straps); gds/wires and gds/cells pass; 91,888 markers in stock rules
     - -
     - -
     - -
     - -
     - 34 (M9.W.5)
     - 75,373
     - 946a3b9 (grid)
   * - top-ir-3 M9 trials (sign-off's solve scripts of top-lt-3 on the current top regridded)
     - eider_ha
     - VDD/VSS drop with 2.0 um M9: 1.66/1.60% (pairs each 21.6 um), 1.51/1.45% (pairs each 10.8 um, same 90 points a rail, kept), 1.30/1.35% (180 points)
     - -
     - -
     - -
     - -
     - -
     - 75,373
     - d61556c + trial grids
   * - ci-6 (test command, clean clone)
     - both
     - 7 passed, 0 failed
     - -
     - -
     - -
     - -
     - -
     - -
     - 533e03d
   * - clean-2 (``make signoff`` in a clean clone, stopped in the top's sign-off once M9.W.5 was known)
     - ha_slice
     - slice SIGNOFF PASS (26 passed)
     - +90.2 (sign-off, func SS)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0 (drc 0)
     - 9,743.6
     - 7fba45a
   * - ci-7 (test command, clean clone, after the testbench's new checks)
     - both
     - 7 passed, 0 failed; top mutants 28 of 30 and 20 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - c18a8ca
   * - clean-3 (``make signoff`` end to end in a clean clone, 124 minutes)
     - ha_slice
     - slice SIGNOFF PASS (26 passed)
     - +90.2 (sign-off, func SS)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0 (drc 0)
     - 9,743.6
     - 31779f9
   * - clean-3
     - eider_ha
     - top SIGNOFF FAIL (26 passed; routing 3 M6 spacing markers and drc M6.S.1 4 markers at slice pins); IR 1.735%/1.483%; project checks all passed (flat setup +79.7, hold +10.2; IR sum 2.115%/1.836%)
     - +97.7 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 0
     - 3 (sign-off routing), 4 (drc M6.S.1)
     - 75,373
     - 31779f9
   * - ci-8 (test command, clean clone)
     - both
     - 7 passed, 0 failed
     - -
     - -
     - -
     - -
     - -
     - -
     - 7aa1ca3
   * - top-fix-1 (``--only routing,timing`` on the top rebuilt with the slice's M6 keep-out; stopped after slack, before the clock and constraint audits)
     - eider_ha
     - sign-off routing PASS (6 of 6), slack 42 of 42, electrical, parasitics and corners PASS
     - +34.1 (flow, after the ECO, slow core) / +142.0 (mc)
     - 0
     - +10.2 (flow, fast core)
     - 0
     - 0 (router)
     - 75,373
     - 98340b8
   * - slice-fix-1 (``--only layout,timing,decks,logic,gatesim`` on the slice rebuilt with its M6 keep-out)
     - ha_slice
     - SIGNOFF PARTIAL, 22 passed (routing, drc, lvs, slack, ir, gatesim, rtl among them)
     - +91.4 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 0
     - 0 (drc 0)
     - 9,743.6
     - 98340b8
   * - slice-signoff-5 (whole, ``signoff run signoff/ha_slice.toml -j 5``, slice with its M6 keep-out)
     - ha_slice
     - SIGNOFF PASS (28 passed, lock and record among them)
     - +91.4 (sign-off, func SS)
     - 0
     - +10.6 (sign-off)
     - 0
     - 0 (drc 0)
     - 9,743.6
     - 98340b8
   * - top-fix-drc (``--only drc`` on the top rebuilt with the slice's M6 keep-out, 156 of 780 windows)
     - eider_ha
     - sign-off drc PASS (3 of 3); 161,560 markers in stock rules
     - -
     - -
     - -
     - -
     - 0
     - 75,373
     - 98340b8
   * - top-fix-logic (``--only logic,lvs -j 8`` on the top rebuilt with the slice's M6 keep-out)
     - eider_ha
     - size, structure, equiv, rtl, crossings (8 of 8) and lvs (7 of 7) PASS; 27,553 cells after synthesis
     - -
     - -
     - -
     - -
     - -
     - 75,373
     - 98340b8
   * - clock-report-1 (``make check-clock-tree``, flat top + 4 slice copies, func/shift, SS/FF, layout of 1ee58f4)
     - eider_ha + ha_slice
     - final; clock tree FAIL, 7 of 38 figures at SS and 2 at FF: strip core skew 83.0 / 59.5 ps (35), mean insertion 384.6 ps (350), strip register files -23.2 ps and slices 1, 2 +11.1, +12.4 ps at SS (10), mc register files skew 94.3 / 49.2 ps (40) and +19.3 ps (10); slices within 2.0 ps of the strip at FF; of 10,497 hold buffers 6,993 pad scan hops
     - -
     - -
     - -
     - -
     - -
     - -
     - af91a6b (check), 1ee58f4 (layout)
   * - views-1 (``make views``, A0, layout built from 86cd1e8)
     - eider_ha + ha_slice
     - views of both levels; LEF pin check PASS (987 and 1,342 pins); top Liberty against flat timing FAIL: setup arcs within 0.2 ps, clock-to-output late arcs -46.5 to -15.3 ps and early arcs +10.7 to +33.0 ps from flat (tolerance 10)
     - -
     - -
     - -
     - -
     - -
     - -
     - 54f722f
   * - compare-1 (``make check-revisions``, A0's final DEFs against themselves and three changed copies of the top)
     - eider_ha + ha_slice
     - check only; A0 against A0: 0 differences in 987 and 1,342 pins, 4 and 12 macros, 5,180 and 14,924 supply wires, 15,508 and 43,573 supply vias; a moved pin, a moved register file and a removed VDD via each fail
     - -
     - -
     - -
     - -
     - -
     - -
     - ca1b8d9
   * - compare-2 (``make check-revisions``, A0 against B0)
     - eider_ha + ha_slice
     - check only; 0 differences in 987 and 1,342 pins, 4 and 12 macros, the die and core, 5,180 and 14,924 supply wires, 15,508 and 43,573 supply vias
     - -
     - -
     - -
     - -
     - -
     - -
     - 86cd1e8 (A0), 3460855 (B0)
   * - top-hold-1 (builds of the top between 1ee58f4 and 86cd1e8)
     - eider_ha
     - final; hold cells 10,497 to 3,551, clock tree check from 7 figures outside budget to none
     - +52.4 (flow, after ECO)
     - 0.0
     - +11.6 (flow)
     - 0
     - 0 router
     - -
     - 86cd1e8
   * - clean-4 (make signoff, clean clone)
     - both
     - sign-off: SIGNOFF PASS at both levels; clock tree check FAIL (4 figures), other checks pass
     - +54.4 top, +91.4 slice (sign-off)
     - 0.0
     - +10.3 top, +10.6 slice (sign-off)
     - 0
     - 0
     - -
     - c3f1604, 651f45f
   * - clean-5 (make signoff, clean clone, 60 minutes)
     - both
     - sign-off: SIGNOFF PASS at both levels and every project check passed
     - +56.4 top, +91.4 slice (sign-off)
     - 0.0
     - +10.5 top, +10.6 slice (sign-off)
     - 0
     - 0
     - -
     - 7f6ec99
   * - ci-9 (make ci, clean clone, 15 minutes)
     - both
     - CI: 7 passed, 0 failed
     - -
     - -
     - -
     - -
     - -
     - -
     - b55fcae
   * - b0-bench-1 (make b0-sim)
     - eider_ha B0
     - bench: 13 runs pass on B0; cancel_candidates 128, cancels_sent 128, cancels_effective 128
     - -
     - -
     - -
     - -
     - -
     - -
     - 3746827, 84ce234
   * - ci-10 (make ci, clean clone, 13 minutes)
     - both
     - CI: 7 passed, 0 failed
     - -
     - -
     - -
     - -
     - -
     - -
     - 738c6b2
   * - views-2 (``make views`` for B0)
     - eider_ha + ha_slice B0
     - views of both B0 levels; LEF pin check PASS; top Liberty against flat timing FAIL, 28 of 42 arcs beyond 10 ps at each corner, as for A0
     - -
     - -
     - -
     - -
     - -
     - -
     - 3460855
   * - b0-fault-1 (``signoff run --only faults``, B0 slice)
     - ha_slice B0
     - check only; a slots unit that flags the neighbouring tag is caught by the bench's CANCEL check in every run
     - -
     - -
     - -
     - -
     - -
     - -
     - d5c50a7
   * - b0-signoff-1 (``make signoff-b0``, working checkout)
     - both B0
     - sign-off: SIGNOFF PASS at both B0 levels (29 and 30 passed); checks pass but the clock tree (slice 1 -10.3 ps at FF against 10); revisions equal
     - +82.9 slice, +53.8 top (sign-off)
     - 0.0
     - +7.7 slice, +6.6 top (sign-off)
     - 0
     - 0
     - -
     - 538af1c
   * - ci-11 (make ci, clean clone, 13 minutes)
     - both
     - CI: 7 passed, 0 failed
     - -
     - -
     - -
     - -
     - -
     - -
     - cb2ca8f
   * - b5-reset-drain (make b0-sim, and ``core_reset`` on A0's RTL and on a scratch B0 without the register term)
     - eider_ha B0
     - bench: 12 runs pass on B0 with three core-reset cases of requests offered over the reset; A0 passes the
       ``READ`` and ``WRITE`` cases; the scratch copy fails with tag 0 outstanding twice
     - -
     - -
     - -
     - -
     - -
     - -
     - 3bc3776
   * - ci-12 (make ci, clean clone, 13 minutes)
     - both
     - CI: 7 passed, 0 failed
     - -
     - -
     - -
     - -
     - -
     - -
     - aacca8b
   * - views-3 (make views-check-timing on B0's views of 538af1c, with and without derates; the view alone in a wrapper)
     - eider_ha B0
     - check only; the model writes clock-to-output arcs without the cell derate and setup arcs with it; compared as a timer reads the view, 42 of 42 arcs within 10 ps at both corners (largest -9.6 ps)
     - -
     - -
     - -
     - -
     - -
     - -
     - 62d7c67
   * - trim-1 (two-corner slice trim; A0 and B0 top from placement, 7 threads; clock tree and flat timing checks)
     - eider_ha A0, B0
     - final; clock tree A0 PASS (slices -3.2 to +4.6 ps), B0 FAIL on strip skew 35.2 ps (35), slices -4.3 to +4.5 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - 56f2539
   * - trim-2 (tree of BUFx8 and BUFx12; A0 and B0 top, 4 threads)
     - eider_ha A0, B0
     - final; clock tree PASS at both: strip skew 31.5 / 27.1 ps, insertion 419.1 / 420.1 ps at SS, A0 slices up to +9.9 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - 3d44e48 less the pair sizing
   * - trim-3 (pair sizing of delay buffer and trim cell on extracted wires; A0 top, 8 threads)
     - eider_ha A0
     - final; clock tree PASS, slices -3.3 to +4.5 ps, strip skew 31.2 ps; flat setup +70.6 ps, hold +5.7 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - 3d44e48
   * - release-1 (make signoff, clean clone, 135 minutes)
     - all four
     - GDS and whole sign-off of A0 and B0: SIGNOFF PASS at ha_slice (27), eider_ha (28), ha_slice_b0 (29), eider_ha_b0 (29); every project check passed on both revisions; comparison 0 differences; views built, A0's Liberty check FAIL at the slow corner (6 arcs, the check's fault, see views-4)
     - +74.5 (top A0), +75.4 (top B0)
     - 0
     - +4.8 (top A0), +11.2 (top B0)
     - -
     - 0
     - -
     - aacca8b
   * - views-4 (make views-check-timing with the view timed by the timer, on release-1's views)
     - eider_ha A0, B0
     - check only; 42 of 42 arcs within 2 ps of flat timing at both corners for both revisions; a view with 30 ps added to one table fails
     - -
     - -
     - -
     - -
     - -
     - -
     - 975069c
   * - floorplan-b0-1 (make check-top-floorplan on release-1's A0 and B0 layouts, B0 measured)
     - eider_ha A0, B0
     - check only; A0 PASS (0.492, B0 projected 0.531); B0 FAIL, measured 0.497 against 54% within a point
     - -
     - -
     - -
     - -
     - -
     - -
     - d4c188e
   * - ci-13 (make ci, clean clone, 13 minutes)
     - both
     - CI: 7 passed, 0 failed
     - -
     - -
     - -
     - -
     - -
     - -
     - 419d49a
   * - ci-14 (make ci, clean clone, 14 minutes)
     - both
     - CI: 7 passed, 0 failed
     - -
     - -
     - -
     - -
     - -
     - -
     - f61a4fb
   * - release-1, release bars (make release in the same clone)
     - all four
     - SIGNOFF PASS ha_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults; SIGNOFF PASS eider_ha: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults; SIGNOFF PASS ha_slice_b0: 30 passed; not applicable: lock, antenna, rebuilt, levels; SIGNOFF PASS eider_ha_b0: 30 passed; not applicable: lock, antenna, rebuilt, faults
     - -
     - -
     - -
     - -
     - -
     - -
     - aacca8b
   * - handoff-sdc-1 (make views with the hand-off SDCs and their check, on release-1's build of A0 and B0)
     - both, A0 and B0
     - views only; all three checks PASS on both revisions; the hand-off SDCs match the project's constraints within 0.011 ps at every port without the clock reconvergence credit, and are lower by up to 46 ps at outputs with it; a mean 20 ps off fails
     - -
     - -
     - -
     - -
     - -
     - -
     - fb58d1f
   * - release-diff-1 (make compare-releases, release 1.0's A0 against its B0, against changed copies and against release 1.1)
     - eider_ha + ha_slice
     - check only; 1.0 A0 against B0: 0 differences in every category; changed copies: the slice die, two moved pins, a moved slice, a removed M9 strap and changed feed points each reported; listings cut short or unreadable, a missing build and an unreadable DEF each fail; 1.0 against 1.1 (A0, and B0 alike): die 385.02 x 192.51 um, slice 90.00 x 109.72 um, north pins up to 4.800 um west, slices and south pins 4.320 um west, east M9 VDD strap removed, feed points the same and all on straps
     - -
     - -
     - -
     - -
     - -
     - -
     - 6eb1343
   * - outline-1 (slice shapes 90.00 x 109.62 and 89.00 x 110.70 um, A0)
     - ha_slice
     - detailed route; both clean, 90 um kept
     - +50.1 and +51.8 (global route)
     - 0
     - +9.8 and +11.1
     - 47 and 46 gcells
     - 0 and 0 router violations
     - 9,245.8 and 9,237.2
     - 02c2d00
   * - outline-1 (top on the 109.62 um slice)
     - eider_ha
     - detailed route: 207 violations at the slices' M5 pins; fixed by the pin edge's track phase
     - -
     - -
     - -
     - -
     - 207 router violations
     - 73,498
     - f556eca
   * - outline-1 (top, slices at the core's west edge; first sign-off items)
     - eider_ha
     - final; sign-off placement, slack, routing, lvs, ir pass
     - +39.9 (sign-off)
     - 0
     - +9.2 (sign-off)
     - 4 edges at placement
     - 0 router violations
     - 73,498
     - 1eca01a
   * - outline-1 (slice whole sign-off, hold margin 6 ps)
     - ha_slice
     - sign-off: 28 passed, record failed (new outline against the old record)
     - +71.1 (sign-off)
     - 0
     - +5.9 (sign-off), under the 6 ps kept for flat timing
     - -
     - pass
     - 9,245.8
     - cfa3141
   * - release-1-1 (make signoff from a clean clone, A0 and B0)
     - all four
     - SIGNOFF PASS at all four; every project check on A0; on B0 all but the strip skew of the clock tree check (35.3 ps against 35)
     - +50.3 / +47.2 (A0), +71.1 / +47.9 (B0), sign-off
     - 0
     - +7.0 / +10.8 (A0), +8.0 / +8.4 (B0), sign-off
     - 4 and 2 edges at placement (top)
     - pass
     - 9,245.8 / 73,498
     - fc79531
   * - release-1-1 (make release, the release bars on that build, the lock beside the clone)
     - all four
     - SIGNOFF PASS ha_slice (29), eider_ha (30), ha_slice_b0 (31), eider_ha_b0 (31); RELEASE PASSED
     - -
     - -
     - -
     - -
     - pass
     - -
     - fc79531
   * - release-1-1-1 (make signoff from a clean clone, A0 and B0, the lock beside the clone)
     - all four
     - SIGNOFF PASS ha_slice (28), eider_ha (29), ha_slice_b0 (30), eider_ha_b0 (30); every project check on both revisions; SIGN-OFF PASSED
     - +50.3 / +47.2 (A0), +71.1 / +49.8 (B0), sign-off
     - 0
     - +7.0 / +10.8 (A0), +8.0 / +8.4 (B0), sign-off
     - the same placement as release-1-1
     - pass
     - 9,245.8 / 73,498
     - 4457cae
   * - release-1-1-1 (make release, the release bars on that build, the lock beside the clone)
     - all four
     - SIGNOFF PASS ha_slice (29), eider_ha (30), ha_slice_b0 (31), eider_ha_b0 (31); RELEASE PASSED
     - -
     - -
     - -
     - -
     - pass
     - -
     - 4457cae
   * - crpr-scan-out-1 (make views-port-crpr at ``scan_out[25]`` of B0's top, release 1.1's and 1.1.1's builds, func and shift, SS and FF)
     - eider_ha B0
     - check only; the credit grew from 20.650 to 54.711 ps at SS because the reference register of the port budgets moved from ``u_request_input.u_skid.g_entry[1].payload[78]`` to ``u_response_mux.g_queue[2].u_queue.g_entry[0].value[199]``, which shares its clock gate with the launching register ``value[260]``; the hand-off SDC stays conservative
     - -
     - -
     - -
     - -
     - -
     - -
     - 1f25cd3
   * - grade-bench-1 (make b0-sim and make b0-sim-1ghz)
     - eider_ha B0, 1 GHz grade
     - bench: 12 of 12 runs pass at 1000 / 1250 ps as at 1111 / 1250 ps; mc_cycles_per_read 2.000,
       core_cycles_per_request 1.000, spec_read_core_cycles 7, cancels 128 of 128; no crossing assertion fires
     - -
     - -
     - -
     - -
     - -
     - -
     - 1f917e7 and the b0-sim-1ghz target
   * - grade-place-1 (make grade-path-classes on B0's layouts with the grade's constraints)
     - ha_slice B0, eider_ha B0
     - check only; at 1000 ps B0's slice registers miss by up to 43.3 ps on 182 endpoints and its macro reads by 16.7 ps, the top's request inputs by 64.8 ps through the slice-select fold
     - -43.3 / -64.8 (routed, SS)
     - -
     - -
     - -
     - -
     - -
     - 1f917e7 (B0) and be42381 (constraints)
   * - grade-1 (first layout of the grade)
     - ha_slice, eider_ha 1 GHz
     - slice to GDS; top stopped in the tree stage (ODB-0372) on an output buffer that setup repair had made an SLVT HB1xp67, once the platform's bars were lifted with SLVT's
     - +63.2 (slice, flow)
     - 0
     - +1.3 (slice, flow)
     - 0 at placement: cut 93%
     - -
     - 9,245.8 / 73,498
     - working tree after be42381
   * - grade-2 (bars kept in setup repair)
     - ha_slice, eider_ha 1 GHz
     - both to GDS; top's ``req_opcode[1]`` behind three hold buffers into a register clocked 82 ps early; reset bound -21.9 ps with the synchronizers 145 um from the pin behind a 474 ps tree
     - +102.9 / -8.0 (flow)
     - -46.0 (top)
     - +10.0 / +8.5 (flow)
     - 0
     - -
     - 9,245.8 / 73,498
     - working tree after be42381
   * - grade-3 (reset synchronizers in the south channel beside their pins)
     - eider_ha 1 GHz
     - to GDS; reset +0.1 ps, but the tree reached down to the synchronizers and the mean register latency rose to 497 ps at the tree stage
     - +28.0 (flow)
     - 0
     - +10.6 (flow)
     - 0
     - -
     - 73,498
     - working tree after be42381
   * - grade-4 (LVT register trees at the top, synchronizers at the strip's foot)
     - eider_ha 1 GHz
     - to GDS; mean latency 351 ps, reset +84.4 ps; flat timing +20.9 / +8.5 ps, scan shift 34 chains, reset from unknown, SLVT and top floorplan checks passed; clock tree check failed on slices 1 and 2 (12.1 and 11.5 ps late at SS, 11.0 and 10.6 ps early at FF, budget 10 ps)
     - +24.4 (flow)
     - 0
     - +11.2 (flow)
     - 0 at placement: cut 94%
     - -
     - 73,498
     - working tree after be42381
   * - grade-5 (the slice's tree in LVT as well)
     - ha_slice, eider_ha 1 GHz
     - both to GDS; clock tree check 0 of 38 outside budget in both modes at both corners, strip insertion 295.1 ps; comparison with B0 0 differences; views' three checks passed
     - +28.7 / +32.0 (flow)
     - 0
     - +5.6 / +9.6 (flow)
     - 0 at placement: cut 91%, final 92%
     - -
     - 9,245.8 / 73,498
     - 87d7473
   * - release-1-2 (make signoff from a clean clone, A0, B0 and the 1 GHz grade, the lock beside the clone)
     - all six
     - SIGNOFF PASS ha_slice (28), eider_ha (29), ha_slice_b0 (30), eider_ha_b0 (30), ha_slice_1ghz (30), eider_ha_1ghz (30); every project check on A0, B0 and the grade; grade against B0 0 differences; views of all three passed; SIGN-OFF PASSED
     - +50.3 / +47.2 (A0), +71.1 / +49.8 (B0), +33.4 / +35.9 (grade), sign-off
     - 0
     - +7.0 / +10.8 (A0), +8.0 / +8.4 (B0), +7.9 / +6.5 (grade), sign-off
     - grade: cut 91% at placement, 92% final; no overflow
     - pass
     - 9,245.8 / 73,498
     - 9ef9e95
   * - release-1-1-1 rebuilt (the layouts alone of commit 4457cae in a clean clone, on the machine of run release-1-2)
     - A0, B0
     - final DEFs, netlists, slice GDS and views byte for byte those of run release-1-2; the tops' GDS differ in 231 and 230 date fields only
     - -
     - -
     - -
     - -
     - -
     - -
     - 4457cae
   * - release-1-2 (make release, the release bars on that build, the lock beside the clone, in three calls)
     - all six
     - SIGNOFF PASS ha_slice (29), eider_ha (30), ha_slice_b0 (31), eider_ha_b0 (31), ha_slice_1ghz (31), eider_ha_1ghz (31); RELEASE PASSED in each call
     - -
     - -
     - -
     - -
     - pass
     - -
     - 9ef9e95
   * - mend-1 layout-1 (make grade-layout, the mended RTL in release 1.2's outline)
     - A0, B0, grade
     - final; flow slack at SS / FF, slice and top; the top floorplan check fails, B0 starts at 54.75%
     - A0 +67.8 / +41.4, B0 +32.5 / +50.1, grade +35.8 / +21.5 (flow final)
     - 0
     - A0 +10.9 / +8.9, B0 +10.5 / +5.8, grade +10.4 / +6.5 (flow final)
     - 0
     - router 0
     - 9,245.8 / 73,498
     - 7a96fc6
   * - mend-1 layout-2 (slice core margins of 14 sites)
     - A0, B0, grade
     - final; every project check passes on A0 and the grade; B0's clock tree check fails, its RAMs 10.2 ps after the slice's registers at SS
     - A0 +65.1 / +42.7, B0 +50.8 / +75.2, grade +30.7 / +45.2 (flow final)
     - 0
     - A0 +7.2 / +4.5, B0 +11.1 / +8.8, grade +12.1 / +7.2 (flow final)
     - 0
     - router 0
     - 9,314.0 / 73,498
     - c7446a4
   * - mend-1 layout-3 (B0's RAM clock leaves in LVT on the routed slice, B0's top and the grade's top again)
     - B0, grade
     - final; every project check passes on B0 and the grade
     - B0 +50.8 / +85.1, grade +30.7 / +33.5 (flow final)
     - 0
     - B0 +11.1 / +7.6, grade +12.1 / +8.3 (flow final)
     - 0
     - router 0
     - 9,314.0 / 73,498
     - c67e298
   * - ci-24 (.ci/run in a clean clone, empty home folder, beside run mend-1)
     - both
     - 7 passed, 0 failed, 18 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - 5da2532
   * - mend-1 (whole sign-off of each level, one at a time, with --record, on the working build)
     - all six
     - SIGNOFF PASS ha_slice (28), eider_ha (29), ha_slice_b0 (30), eider_ha_b0 (30), ha_slice_1ghz (30), eider_ha_1ghz (30); every project check, the revision comparisons and the views passed
     - A0 +71.2 / +60.5, B0 +60.2 / +89.7, grade +43.9 / +40.5 (sign-off, func SS)
     - 0
     - A0 +9.1 / +5.1, B0 +9.6 / +6.7, grade +9.8 / +8.3 (sign-off, func FF)
     - 0
     - pass
     - 9,314.0 / 73,498
     - 5da2532
   * - clean-6 (make signoff in a clean clone, empty home folder, the specification's lock beside it)
     - all six
     - SIGN-OFF PASSED: every level and check of both revisions and the 1 GHz grade, 149 minutes; runs/signoff.csv the same as mend-1's
     - A0 +71.2 / +60.5, B0 +60.2 / +89.7, grade +43.9 / +40.5 (sign-off, func SS)
     - 0
     - A0 +9.1 / +5.1, B0 +9.6 / +6.7, grade +9.8 / +8.3 (sign-off, func FF)
     - 0
     - pass
     - 9,314.0 / 73,498
     - f49c15b
   * - ci-25 (.ci/run in a clean clone, empty home folder)
     - both
     - 7 passed, 0 failed, 14 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - b700865
   * - base-7 (make signoff on a new build folder, layouts included, record bench-8)
     - all six
     - SIGN-OFF PASSED: every level and check of both revisions and the 1 GHz grade, 148 minutes; runs/signoff.csv the same as mend-1's
     - A0 +71.2 / +60.5, B0 +60.2 / +89.7, grade +43.9 / +40.5 (sign-off, func SS)
     - 0
     - A0 +9.1 / +5.1, B0 +9.6 / +6.7, grade +9.8 / +8.3 (sign-off, func FF)
     - 0
     - pass
     - 9,314.0 / 73,498
     - 367388b
   * - bench-8 (the six sign-offs with the new bench checks on base-7's layouts, record bench-8)
     - all six
     - SIGNOFF PASS ha_slice (28), eider_ha (29), ha_slice_b0 (30), eider_ha_b0 (30), ha_slice_1ghz (30), eider_ha_1ghz (30)
     - A0 +71.2 / +60.5, B0 +60.2 / +89.7, grade +43.9 / +40.5 (sign-off, func SS)
     - 0
     - A0 +9.1 / +5.1, B0 +9.6 / +6.7, grade +9.8 / +8.3 (sign-off, func FF)
     - 0
     - pass
     - 9,314.0 / 73,498
     - 28a7df2
   * - ci-26 (.ci/run in a clean clone, empty home folder, beside run bench-8)
     - both
     - 7 passed, 0 failed, 14 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - 28a7df2
