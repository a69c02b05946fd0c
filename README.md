# Eider-HA

Eider-HA is the memory-side home agent of one DDR5-6400 subchannel of a server SoC. It takes coherent requests from
the interconnect stop on the 900 MHz core clock, tracks up to 256 of them in four identical tracker slices, snoops
the caches, reads DRAM speculatively and returns data on the response channel. The memory-controller side runs on its
own 800 MHz clock. It is built in ASAP7 as a top level, `eider_ha`, with one hardened partition, the slice `ha_slice`,
placed four times, and 24 SRAM macros. It comes in two revisions: A0, and B0, which adds speculative-read cancel as
an ECO of A0's layout.

![floorplan of the placed top](doc/images/eider_ha_floorplan.png)

The floorplan of the top (389.88 x 194.94 um) as placed, drawn without wires by `make top-floorplan-picture` from the
placed DEF (`3_place.def`) of A0's layout in run release-1. The four slices `u_slice0` to `u_slice3`, each the hardened
`ha_slice`, stand along the south edge. The strip above them holds the read-data buffer (four `fakeregfile_128x64`)
under the `mcrd_` pins, the write-data buffer (four `fakeregfile_64x64`) under the `mcwd_` pins, the request and
record crossings and the top's standard cells, coloured by unit. Flops and register files keep their unit's instance
name, and every other cell is given the unit of most of the cells it connects to. The 41 grey cells are the buffers
between the scan pins and the slices and one buffer of a wide net, which belong to no unit. The marks above the north
edge are the pin groups in the stop's order, from request in the west to write data in the east, and those below the
south edge are the clock, reset and scan pins. The routed layouts are in
[`doc/images/eider_ha.png`](doc/images/eider_ha.png) (A0's top in run release-1, drawn by `make top-picture` with the
supply straps of M7 to M9 left out) and [`doc/images/ha_slice.png`](doc/images/ha_slice.png) (the slice).

## Status

**Release 1.0 is commit aacca8b.** `make signoff SIGNOFF_THREADS=8 SIGNOFF_RECORD=--record` from a clean checkout
of that commit (run release-1, 135 minutes) rebuilt both revisions at both levels to GDS, ECOs included, and gave
**SIGNOFF PASS** at all four configurations: `ha_slice` (27 checks passed), `eider_ha` (28), `ha_slice_b0` (29)
and `eider_ha_b0` (29). Every check of `make checks` passed on both revisions (scan shift through all 34 chains,
reset from unknown at both levels, flat timing across the levels in both modes and corners, the clock tree, the
SLVT share, the top's floorplan and the IR sum), the comparison of the revisions found no difference, and the
hand-off views of both revisions were built with their LEF pin checks passing. `make release`, which runs
`signoff run --release` at each configuration on that build, then gave SIGNOFF PASS at all four as well
(`RELEASE PASSED: every configuration`). The figures below are from run
release-1 unless the table names another run.

One step of that run failed: the check of A0's top Liberty view against flat timing, 6 of 42 arcs at the slow corner
by up to 14.1 ps against 10 ps (B0's passed). The fault was the check's: it read the view's tables by hand. The
check now times the view with the timer (commit 975069c), and on the views that release-1 built it passes for both
revisions at both corners within 2 ps (run views-4). Commits after aacca8b change checks, documents and records
only; no layout, constraint or flow input.

Closed:
- A0 and B0 signed off at both levels from one clean checkout (run release-1). A0's RTL is frozen at 8b59195; B0's
  is A0's with the patch in `eco/`.
- RTL of both levels, the testbench (twelve runs) and the reference model; the bench passes on both revisions,
  mutants meet their bars (slice 26 of 30 and 19 of 20 on both revisions, top 28 of 30 and 20 of 20 on A0, 27 of
  30 and 20 of 20 on B0) and coverage is 100% (slice) and 99.6% lines, 99.2% branches (top).
- The protocol models (`make model`), A0's and B0's, both resets included, each counterexample a case in
  `tests/cases/`.
- B0 (speculative-read cancel) as an ECO of A0: its design settled in the plan and the interface after two reviews
  (B1 to B5 and B7 closed; B5 was a fault of the documents, since the RTL already waits for the request register,
  run b5-reset-drain), its RTL and testbench as patches in `eco/`, its layout in A0's frame (outline, rows, pins,
  macros, taps and grid read from A0's final layouts). The sign-off's frozen check finds 0 changes of ports, pins,
  pin order and outline at both levels, and `make check-revisions` finds no difference in pins, macros, die and
  core, or supply wires and vias (release-1).
- The top's clock tree: chains ordered by leaf, a bounded tree of BUFx8 and BUFx12 with the register files as
  sinks, and the slices balanced at the slow and the fast corner by a trim cell and a delay buffer sized as a pair
  on extracted wires (runs top-hold-1, clock-trim-1). B0's earlier clock tree miss (a slice 10.3 ps early at the
  fast corner) is gone: the slices lie within 4.5 ps of the strip on both revisions.
- The top's static IR drop, 1.74% (VDD) and 1.48% (VSS) against 2.5%, 2.1% and 1.8% summed with the slice's against
  3%. The analysis counts each SRAM macro at its Liberty power plus the specification's estimate for it, so these
  figures bound the specification's case from above.
- The hand-off views of both revisions (`make views`), with the LEF pin checks (release-1) and the top's Liberty
  against flat timing (views-4) passing. Their SDCs stand alone, with the mean clock arrivals written in as numbers,
  and give the project's port slacks within 0.011 ps, less the clock reconvergence credit at outputs (handoff-sdc-1).

Open:
- B0's slice starts at 49.7% utilization against the specification's 54% for B0: B0's logic adds 0.8% of cells,
  not the 8% that the specification assumed, and logic may not be added to reach a size (design review, B6; listed
  in `signoff/pending`). Since commit d4c188e the top floorplan check measures B0 on B0's layout and
  fails on this figure (run floorplan-b0-1), so `make signoff` ends with B0's checks failed on it; run release-1
  used the earlier check, which judged B0 only as A0 plus 8%.

Known weaknesses of the bench, not failures: seven mutants of A0 survive (five in the slice, two at the top), each
argued in `runs/ci.rst` to change nothing that the specification defines at the block's ports, and the design review
marks five findings (R6, R10, R11, R12 and M2) as only partly covered, each with the test that would be needed. No
run sends a `CANCELLED` answer for which no `CANCEL` was sent (B7, documented only). B0's three surviving top-level
mutants in run release-1 are faults already argued for A0 in `runs/ci.rst`: the core link's FLUSH state, the
inverted clock of next pointer 51 in slice 2, and an `OK` answer counted as an error in slice 1's `mc_error`.

## Targets

| target (the specification's) | A0 | B0 | run |
|---|---|---|---|
| core_clk 1111 ps at SS, setup | slice +91.4 ps, top +74.5 ps (sign-off); flat +70.6 ps | slice +82.9 ps, top +75.4 ps; flat +68.7 ps | release-1 |
| hold at FF | slice +10.6 ps, top +4.8 ps (sign-off); flat +5.7 ps | slice +7.7 ps, top +11.2 ps; flat +9.6 ps | release-1 |
| mc_clk 1250 ps at SS | met in the sign-off's slack check (42 of 42 items) | met (42 of 42) | release-1 |
| scan shift at 100 MHz | shift mode met at both corners (flat setup +524.4 ps, hold +5.7 ps); 34 chains shifted | met (flat setup +534.7 ps, hold +9.6 ps); 34 chains shifted | release-1 |
| uncertainty 35/40 ps setup, 8 ps hold; port budgets; 5% derates | the sign-off's sdc check passed at both levels | passed | release-1 |
| modes func and shift, full scan, clock gating | both modes signed off at each corner; 34 chains, at most 894 flops | the same | release-1 |
| outline 2:1, at most 76,010 um2 (top) and 10,380 um2 (slice) | 389.88 x 194.94 um (76,003 um2); slice 90.00 x 115.29 um (10,376 um2) | A0's, 0 changes | release-1 |
| partitions start at 54% (B0), about 50% (A0) | slice 49.2% | 49.7% (open, see above) | release-1 |
| channels at most 12 um | 6.34 um | 6.34 um | release-1 |
| pins: wide groups north in the stop's order; clock, reset, scan south | pass at both levels | A0's, 0 changes | release-1 |
| layers: slice M1-M6, top M1-M7, M8 and M9 power | pass (sign-off routing layers) | pass | release-1 |
| SLVT at most 25% of cells | 0% at both levels | 0% | release-1 |
| static IR drop at most 3% per rail (top 2.5%, slice 0.5%) | slice 0.36% / 0.35%, top 1.74% / 1.48% (VDD / VSS) | slice 0.30% / 0.29%, top 1.74% / 1.49% | release-1 |
| one 64-byte read per two MC cycles | mc_cycles_per_read 2.000 | 2.000 | release-1 |
| one request per core cycle | core_cycles_per_request 1.000 | 1.000 | release-1 |
| speculative read at the MC crossing within 7 core cycles | spec_read_core_cycles 7 | 7 | release-1 |
| cancel when a snoop returns dirty data after the speculative read | - | 128 candidates, 128 sent, 128 effective in the workload | release-1 |
| about 112,000 placed cells, 24 SRAM macros | 137,593 placed by the sign-off's count (43,817 top, 23,444 a slice), 106,413 after synthesis; 24 macros | 135,789 (40,525 top, 23,816 a slice), 107,069 after synthesis | release-1 |
| DRC and LVS | pass at both levels | pass | release-1 |
| power (not bounded) | slice 32.1 mW, top 192.0 mW | slice 31.9 mW, top 190.5 mW | release-1 |

The placed cells by what put them there (`make report-cells`, A0 in run release-1; taps and the slice's decaps are
not in the sign-off's count):

| class | top | a slice |
|---|---|---|
| logic from synthesis | 27,316 | 18,953 |
| taps and end caps | 5,689 | 1,393 |
| decaps | 0 | 10,731 |
| tie cells | 516 | 94 |
| clock tree | 1,061 | 216 |
| hold cells | 2,666 | 1,440 |
| port buffers | 1,049 | 967 |
| repair buffers and rebuilt logic | 11,221 | 1,778 |
| ECO cells | 0 | 0 |

The top's repair buffers, most of them on the 256-bit buses along the strip, are the largest added class; they were
not reduced. Of the top's 2,666 hold cells, 1,084 serve port registers, 579 scan hops and 886 other registers.

### Worst paths at sign-off

The slice's worst setup path (run release-1, the same as in clean-5, func mode, SS) is a reset input into the entry
state, and its worst hold path a scan hop:

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: u_entries.mc_error[45]$_SDFFE_PP0P_
      0.2708 ^ u_entries.wb_half[63]$_SDFFE_PP0P_/CLK   (reference register, input delay counted from it)
      0.8258 ^ input external delay
      1.1811 ^ u_entries.mc_error[45]$_SDFFE_PP0P_/D    (buffers, AND2, OA33)
      1.2725   data required time
      0.0914   slack (MET)

    Startpoint: u_data.first_index[4]$_DFFE_PP_                 (FF)
    Endpoint: u_data.out_rsp_slot[0]$_SDFFE_PP0P_/SI
      0.1628   data arrival time
      0.1522   data required time
      0.0106   slack (MET)

A0's top (run release-1): the worst setup path runs from `req_addr` through the slice-select fold into the request
skid buffer, and the worst hold path from a read-data input into its receive register:

    Startpoint: req_addr[3] (input port clocked by core_clk)
    Endpoint: u_request_input.u_skid.count[0]$_DFF_P_
      0.4521 ^ reference register clock, 0.9521 v input external delay (500 ps)
      1.0919 v remap14634/Y (XOR2x1)
      1.2331 ^ _35445_/Y (XOR2x2)                    (fold of the slice number)
      1.3635 ^ u_request_input.u_skid.count[0]$_DFF_P_/D
      1.4381   data required time
      0.0745   slack (MET)

    Startpoint: mcrd_data[118] (input port clocked by mc_clk)                    (FF)
    Endpoint: u_read_data_receiver.buffer_data[118]$_DFF_P_/D
      0.1909   data arrival time
      0.1861   data required time
      0.0048   slack (MET)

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
floorplan and scan check of the placed slice. It prints `N passed, N failed`, and took 14 minutes on 8 threads in run
ci-14 (commit f61a4fb).

Other targets:

| target | what it does |
|---|---|
| `make sim` | every bench run in Verilator (`make sim-4state` in the four-state simulator) |
| `make model` | the two protocol models (outside CI; needs Debian's `rumur` and gcc) |
| `make slice-final slice-abstract` | the slice to GDS and its LEF and per-corner Liberty views |
| `make top-final` | the top to GDS, with the slices' views |
| `make views` | the hand-off views of both levels in `build/views/A0` (`VIEWS_REVISION=B0 VIEWS_FROM=<B0's build folder>` for B0), then the LEF pin check, the check of the top's Liberty against flat timing and the check of the hand-off SDCs' port slacks against the project's constraints |
| `make top-floorplan-picture` | the floorplan picture at the top of this page, from the placed top |
| `make checks` | the project's own checks: scan shift, reset from unknown, flat timing, clock tree, SLVT share, top floorplan, IR sum |
| `make signoff` | both revisions from a clean checkout to GDS, ECOs included: A0's levels with the whole sign-off of each, the checks and the cell report, then B0's levels in A0's frame with their whole sign-off, checks and the comparison of the revisions, then the hand-off views of both (135 minutes with `SIGNOFF_THREADS=8` in run release-1; `SIGNOFF_RECORD=--record` renews `runs/signoff.csv`) |
| `make release` | the sign-off's release bars (`signoff run --release`) at the four configurations, on what `make signoff` built |
| `make report-cells` | the placed cells of each level by class, and the top's hold cells by the endpoints that they serve |
| `make b0-src`, `make b0-sim`, `make b0-lint` | B0's sources (A0's with the patches in `eco/`) in `build/b0/src`, its bench runs and its lint |
| `make b0-layout` | B0's two levels to GDS in A0's frame, in `build/b0/layout` (A0 must be built) |
| `make check-revisions` | the comparison of A0's and B0's final layouts: pins, macros, die and core, supply wires and vias |
| `make compare-releases RELEASE_FROM=<build folder>` | the differences of this build's final layouts from an earlier release's at both levels (die and core, pins by group, macro origins, supply straps by layer, and the power feed points of the top's sign-off configuration in each release, `RELEASE_FROM_POWER` and `RELEASE_POWER`, a file or `REVISION:PATH`) in `build/checks/releases`; differences never fail it, a missing file or a listing cut short or unreadable does |
| `make signoff-b0` | B0's layout, the whole sign-off of both B0 levels, the project's checks on B0 and the comparison |

`build/` holds every result. Link it to a folder under `/var/cache` to keep results between checkouts; each stage
is redone when the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff`, which judges every check of the sign-off (its configurations are
`signoff/ha_slice.toml` and `signoff/eider_ha.toml` for A0 and `signoff/*_b0.toml` for B0, with the specification's limits in `signoff/*.limits.toml`).
Synthesis, layout, simulation and equivalence checking run on the tools listed with their versions in
`tools/README.rst`; everything that names them is in `tools/`. OpenROAD draws the routed layout pictures and
KLayout's Python module the floorplan picture, Verilator builds the bench for the sign-off command, and the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`) provides the kit's cells and macro views.
