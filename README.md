# Eider-HA

Eider-HA is the memory-side home agent of one DDR5-6400 subchannel of a server SoC. It takes coherent requests from
the interconnect stop on the 900 MHz core clock, tracks up to 256 of them in four identical tracker slices, snoops
the caches, reads DRAM speculatively and returns data on the response channel. The memory-controller side runs on its
own 800 MHz clock. It is built in ASAP7 as a top level, `eider_ha`, with one hardened partition, the slice `ha_slice`,
placed four times, and 24 SRAM macros. This is revision A0; B0 adds speculative-read cancel as an ECO.

![routed top](doc/images/eider_ha.png)

The routed top from the frozen RTL (389.9 x 194.9 um, run top-eco-2): the four slices along the south edge, the
74 um strip with the top's logic, crossing buffers and every wide pin along the north edge. The routed slice alone is
in `doc/images/ha_slice.png`.

## Status

Revision A0 is built at full size at both levels and routed to GDS, but it is **not signed off**: no level has
yet given SIGNOFF PASS in one whole run of the sign-off command. Figures below are from the runs named in the
table, on the commits that `runs/table.rst` gives for each run; this page was written at the commit that adds it.
The RTL is frozen at commit 8b59195 (the slice's RTL has not changed since 37af042).

Closed:
- RTL of both levels, the testbench (twelve runs, 10 to 11 s of simulation in all) and the reference model; the bench
  passes at both levels, mutants meet their bars (slice 26 of 30 and 19 of 20, top 28 of 30 and 17 of 20) and
  coverage is 100% (slice) and 99.6% lines, 99.2% branches (top).
- The protocol models (`make model`), both passing, with each counterexample replayed as a directed test in
  `tests/cases/`.
- The slice: 26 of 28 checks of its last whole sign-off passed (slack, routing, drc, lvs, IR, gatesim, rtl among
  them); the two that failed there, mutants and record, pass since (runs slice-signoff-3, ci-4).
- The project's own checks: scan shift through all 34 chains, reset from unknown in four states, flat timing across
  the levels (on the top rebuilt against the slice's current views), SLVT share, and the top's floorplan targets.

Open (each with its figure in `signoff/pending`):
- Static IR drop of the top: 3.8% (VDD) and 6.1% (VSS) against 2.5% with the register-file grids and wider M9 straps
  (run top-ir-2; 15.9% and 16.3% before them, run top-ir-1), worst at the east write-data buffer register file.
- The top's only whole sign-off run was made on a layout older than the RTL freeze and the slice's current views,
  where rtl and hold slack failed. On the layout from the frozen RTL (run top-eco-2) a timing run of the sign-off
  command passed all 42 slack items (setup +34.8 ps at SS, hold +10.1 ps at FF) and the electrical, parasitics and
  corners checks (run top-signoff-frozen-t); that layout has not had a whole run.
- 40 routing markers at the slices' south pins from the slice's abstract, and DRC markers in the top's merged GDS
  that are not yet diagnosed.
- `make signoff` has not been run end to end from a clean checkout.

Known weaknesses of the bench, not failures: five slice and five top mutants survive (response-data and write-last
registers whose reset only shows while their valid is 0, a forward flag that nothing reads again before the entry is
reused, an MC error flag that a DATA choice overrides, a one-cycle pick delay, the core link's FLUSH state, a clock
gate's inverted clock, two beat comparators and a wb_ credit bit); the forwarding check once flagged a correct design
at clock periods other than the specification's (0.7 ns core, 2.5 ns MC), which no longer reproduces.

## Targets

| target (the specification's) | measured | run |
|---|---|---|
| core_clk 1111 ps at SS, setup | slice +90.2 ps (sign-off); top +34.8 ps (sign-off slack, frozen-RTL layout); flat across levels +28.2 ps (top rebuilt on current slice views) | slice-signoff-3, top-signoff-frozen-t, flat-timing-2 |
| hold at FF | slice +10.1 ps (sign-off); top +10.1 ps (sign-off slack, frozen-RTL layout); -45.6 ps in the first whole run on an older layout | slice-signoff-3, top-signoff-frozen-t, top-signoff-1 |
| mc_clk 1250 ps at SS | top +159.9 ps (flow, final) | top-final-2 |
| scan shift at 100 MHz | shift mode met at both corners (flat setup +512.7 ps, hold +2.3 ps) | flat-timing-2 |
| uncertainty 35/40 ps setup, 8 ps hold; port budgets; 5% derates | the sign-off sdc check passed at both levels | slice-signoff-3, top-signoff-1 |
| modes func and shift, full scan, clock gating | both modes signed off at each corner; 34 chains, at most 894 flops; 136 clock gates per slice | slice-signoff-3, checks-1 |
| outline 2:1 | 389.88 x 194.94 um | top-checks-1 |
| partitions start at 54% (B0), about 50% (A0) | slice B0 53.1%, A0 49.2% | top-checks-1 |
| channels at most 12 um | 6.34 um | top-checks-1 |
| pins: wide groups north in the stop's order; clock, reset, scan south | pass at both levels | checks-1, top-checks-1 |
| layers: slice M1-M6, top M1-M7, M8 and M9 power | pass (sign-off routing layers) | slice-signoff-3, top-signoff-1 |
| SLVT at most 25% of cells | 0% at both levels | flat-timing-2 |
| static IR drop at most 3% per rail (top 2.5%, slice 0.5%) | slice 0.38% / 0.35%; top 3.8% / 6.1% (open) | slice-signoff-3, top-ir-2 |
| one 64-byte read per two MC cycles | mc_cycles_per_read 2.000 (goal at most 2.0) | bench workload, ci-4 |
| one request per core cycle | core_cycles_per_request 1.000 (goal at most 1.0) | bench workload, ci-4 |
| speculative read at the MC crossing within 7 core cycles | spec_read_core_cycles 7 | bench latency, ci-4 |
| about 112,000 placed cells, 24 SRAM macros | about 103,800 after synthesis at 64 entries; 23,415 placed per slice; 24 macros | tracker-size, slice-signoff-3 |
| DRC and LVS | slice pass; top LVS pass, DRC markers open | slice-signoff-3, top-signoff-1 |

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
floorplan and scan check of the placed slice. It prints `N passed, N failed` and took 24 minutes on 8 threads in run ci-4.

Other targets:

| target | what it does |
|---|---|
| `make sim` | every bench run in Verilator (`make sim-4state` in the four-state simulator) |
| `make model` | the two protocol models (outside CI; needs Debian's `rumur` and gcc) |
| `make slice-final slice-abstract` | the slice to GDS and its LEF and per-corner Liberty views |
| `make top-final` | the top to GDS, with the slices' views |
| `make checks` | the project's own checks: scan shift, reset from unknown, flat timing, SLVT share, top floorplan, IR sum |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each level, then the checks |

`build/` holds every result. Link it to a folder under `/var/cache` to keep results between checkouts; each stage
is redone when the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff`, which judges every check of the sign-off (its configurations are
`signoff/ha_slice.toml` and `signoff/eider_ha.toml`, with the specification's limits in `signoff/*.limits.toml`).
Synthesis, layout, simulation and equivalence checking run on the tools listed with their versions in
`tools/README.rst`; everything that names them is in `tools/`. OpenROAD draws the layout pictures, Verilator builds
the bench for the sign-off command, and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`) provides the
kit's cells and macro views.
