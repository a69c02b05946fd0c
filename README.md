# Eider-HA

Eider-HA is the memory-side home agent of one DDR5-6400 subchannel of a server SoC. It takes coherent requests from
the interconnect stop on the 900 MHz core clock, tracks up to 256 of them in four identical tracker slices, snoops
the caches, reads DRAM speculatively and returns data on the response channel. The memory-controller side runs on its
own 800 MHz clock. It is built in ASAP7 as a top level, `eider_ha`, with one hardened partition, the slice `ha_slice`,
placed four times, and 24 SRAM macros. This is revision A0; B0 adds speculative-read cancel as an ECO.

![floorplan of the placed top](doc/images/eider_ha_floorplan.png)

The floorplan of the top (389.88 x 194.94 um) as placed, drawn without wires by `make top-floorplan-picture` from the
placed DEF (`3_place.def`) of a build of this commit's RTL and scripts, which are those of 98340b8. The four slices
`u_slice0` to `u_slice3`, each the hardened `ha_slice`, stand along the south edge. The strip above them holds the
read-data buffer (four `fakeregfile_128x64`) under the `mcrd_` pins, the write-data buffer (four `fakeregfile_64x64`)
under the `mcwd_` pins, the request and record crossings and the top's standard cells, coloured by unit. Flops and
register files keep their unit's instance name, and every other cell is given the unit of most of the cells it
connects to. The 41 grey cells are the buffers between the scan pins and the slices and one buffer of a wide net,
which belong to no unit. The marks above the north edge are the pin groups in the stop's order, from request in the
west to write data in the east, and those below the south edge are the clock, reset and scan pins. The routed layouts
are in [`doc/images/eider_ha.png`](doc/images/eider_ha.png) (the top of run clean-3, drawn by `make top-picture` with
the supply straps of M7 to M9 left out) and [`doc/images/ha_slice.png`](doc/images/ha_slice.png) (the slice).

## Status

Revision A0 is built at full size at both levels and routed to GDS. `make signoff` ran end to end from a clean
checkout of commit 31779f9 (run clean-3). There the slice gave **SIGNOFF PASS** in its whole run, and the top passed
every check but routing and drc, both at three of the slices' north pins. The cause, an M6 wire of the slice along
its north edge beside the top's via on those pins, is fixed in commit 98340b8. On the layouts rebuilt with it, the
slice gave SIGNOFF PASS again in a whole run (slice-signoff-5), and the top's routing, drc, lvs, rtl, equiv,
crossings, slack, electrical, parasitics and corners checks pass (runs top-fix-1, top-fix-drc, top-fix-logic). The
top has not yet had a whole run on 98340b8, so it is **not signed off**. Figures below are from the runs named in the
table, on the commits that `runs/table.rst` gives for each run; this page was written at the commit that adds it. The
RTL is frozen at commit 8b59195 (the slice's RTL has not changed since 37af042).

Closed:
- RTL of both levels, the testbench (twelve runs, 112 us of simulated time in all) and the reference model; the bench
  passes at both levels, mutants meet their bars (slice 26 of 30 and 19 of 20, top 28 of 30 and 20 of 20) and
  coverage is 100% (slice) and 99.6% lines, 99.2% branches (top).
- The protocol models (`make model`), both passing, B0's cancel included with both resets, with each A0
  counterexample replayed as a directed test in `tests/cases/`. B0's two counterexamples are written there as case
  files for B0's testbench, which is not written yet.
- The slice: SIGNOFF PASS in whole runs, from clean checkouts (runs clean-1 and clean-3) and on the current commit
  (slice-signoff-5, 28 passed): setup +91.4 ps, hold +10.6 ps, IR drop 0.36% / 0.35%.
- The top's static IR drop: 1.73% (VDD) and 1.48% (VSS) against 2.5%, after the register-file grids, denser M7
  and M8 straps, a last M6 pair by the north edge and 2 um M9 straps (runs top-ir-2, top-ir-3, clean-3); 2.1% and
  1.8% summed with the slice, against 3%. The analysis counts each SRAM macro at its Liberty power plus the
  specification's estimate for it, so these figures bound the specification's case from above.
- The top's DRC: the 4.8 um M9 straps broke M9.W.5, the only rule beyond the stock ones that failed (run top-drc-1);
  the straps are 2 um wide since 31779f9. The whole run of clean-3 then broke only M6.S.1, at the slice pins named
  above, and the drc check of the rebuilt top passes (top-fix-drc).
- The project's own checks (`make checks`): scan shift through all 34 chains, reset from unknown in four states, flat
  timing across the levels, SLVT share, the top's floorplan targets and the IR sum (all passed in run clean-3).

Open (each with its figure in `signoff/pending`):
- The clock tree check added since run clean-3 fails on the top's tree (run clock-report-1): the strip's core
  registers spread over 83 ps at SS against 35 and the register files' mc_clk pins over 94 ps against 40, the mean
  insertion is 384.6 ps against 350, and the register files and slices 1 and 2 sit up to 23 ps from the strip's
  registers against 10. Every figure inside the slices passes.
- A whole sign-off of the top on commit 98340b8, which changed the slice's route, and `make signoff` from a clean
  checkout of it.

Known weaknesses of the bench, not failures: seven mutants survive (five in the slice, two at the top), each argued in
`runs/ci.rst` to change nothing that the specification defines at the block's ports: response-data and write-last
registers whose reset only shows while their valid is 0, a forward flag that nothing reads again before the entry is
reused, an MC error flag whose one-cycle difference the interface allows, a one-cycle pick delay, the core link's
FLUSH state, and a clock gate's inverted clock on one next pointer.

## Targets

| target (the specification's) | measured | run |
|---|---|---|
| core_clk 1111 ps at SS, setup | slice +91.4 ps (sign-off); top +97.7 ps (sign-off), 42 of 42 slack items also on the rebuilt top; flat across levels +79.7 ps | slice-signoff-5, clean-3, top-fix-1 |
| hold at FF | slice +10.6 ps (sign-off); top +9.4 ps (sign-off); flat +10.2 ps | slice-signoff-5, clean-3 |
| mc_clk 1250 ps at SS | top +168.4 ps (flow, after the ECO) | clean-3 |
| scan shift at 100 MHz | shift mode met at both corners (flat setup +565.3 ps, hold +10.2 ps) | clean-3 |
| uncertainty 35/40 ps setup, 8 ps hold; port budgets; 5% derates | the sign-off sdc check passed at both levels | clean-3 |
| modes func and shift, full scan, clock gating | both modes signed off at each corner; 34 chains, at most 894 flops; 136 clock gates per slice | clean-3 |
| outline 2:1 | 389.88 x 194.94 um | clean-3 |
| partitions start at 54% (B0), about 50% (A0) | slice B0 53.1%, A0 49.2% | clean-3 |
| channels at most 12 um | 6.34 um | clean-3 |
| pins: wide groups north in the stop's order; clock, reset, scan south | pass at both levels | checks-1, clean-3 |
| layers: slice M1-M6, top M1-M7, M8 and M9 power | pass (sign-off routing layers) | clean-3 |
| SLVT at most 25% of cells | 0% at both levels | clean-3 |
| static IR drop at most 3% per rail (top 2.5%, slice 0.5%) | slice 0.38% / 0.35% (clean-3), 0.36% / 0.35% (slice-signoff-5); top 1.73% (VDD) and 1.48% (VSS) (clean-3); summed 2.1% / 1.8% | clean-3, slice-signoff-5 |
| one 64-byte read per two MC cycles | mc_cycles_per_read 2.000 (goal at most 2.0) | bench workload, clean-3 |
| one request per core cycle | core_cycles_per_request 1.000 (goal at most 1.0) | bench workload, clean-3 |
| speculative read at the MC crossing within 7 core cycles | spec_read_core_cycles 7 | bench latency, clean-3 |
| about 112,000 placed cells, 24 SRAM macros | 106,418 cells after synthesis (27,558 top, 19,715 a slice); 141,768 in the final netlists (48,108 top, 23,415 a slice); 24 macros | clean-3 |
| DRC and LVS | slice pass; top LVS pass (clean-3), DRC pass on the rebuilt top | clean-3, slice-signoff-5, top-fix-drc |

## Documents

The documents are in `doc/`:

- Eider-HA interface: ports, registers, channel protocols, transaction flows and the outcome wherever requests meet.
- Eider-HA plan: the specification, with units, pipelines, memories, clocking, resets, scan, floorplan and budgets.
- Eider-HA design review: the review findings with their fixes and the tests or runs that cover them.
- Eider-HA integration notes: neighbours' resets, clocks, scan, the power source model and the hand-off views.
- `runs/`: the table of runs (`runs/table.rst`) and a record of each run that decided something.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at both levels, the slice's flow through global
placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), equivalence of the placed slice netlist with the RTL, the early sign-off of both levels and the
floorplan and scan check of the placed slice. It prints `N passed, N failed`, and took 17 minutes on 8 threads in run
ci-7 and 21 minutes in run ci-8.

Other targets:

| target | what it does |
|---|---|
| `make sim` | every bench run in Verilator (`make sim-4state` in the four-state simulator) |
| `make model` | the two protocol models (outside CI; needs Debian's `rumur` and gcc) |
| `make slice-final slice-abstract` | the slice to GDS and its LEF and per-corner Liberty views |
| `make top-final` | the top to GDS, with the slices' views |
| `make views` | the hand-off views of both levels in `build/views/A0` (`VIEWS_REVISION=B0 VIEWS_FROM=<B0's build folder>` for B0), then the LEF pin check and the check of the top's Liberty against flat timing |
| `make top-floorplan-picture` | the floorplan picture at the top of this page, from the placed top |
| `make checks` | the project's own checks: scan shift, reset from unknown, flat timing, clock tree, SLVT share, top floorplan, IR sum |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each level, then the checks (124 minutes with `SIGNOFF_THREADS=6` in run clean-3; `SIGNOFF_RECORD=--record` renews `runs/signoff.csv`) |

`build/` holds every result. Link it to a folder under `/var/cache` to keep results between checkouts; each stage
is redone when the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff`, which judges every check of the sign-off (its configurations are
`signoff/ha_slice.toml` and `signoff/eider_ha.toml`, with the specification's limits in `signoff/*.limits.toml`).
Synthesis, layout, simulation and equivalence checking run on the tools listed with their versions in
`tools/README.rst`; everything that names them is in `tools/`. OpenROAD draws the routed layout pictures and
KLayout's Python module the floorplan picture, Verilator builds the bench for the sign-off command, and the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`) provides the kit's cells and macro views.
