# Eider-HA

Eider-HA is the memory-side home agent of one DDR5-6400 subchannel of a server SoC. It takes coherent requests from
the interconnect stop on the 900 MHz core clock, tracks up to 256 of them in four identical tracker slices, snoops
the caches, reads DRAM speculatively and returns data on the response channel. The memory-controller side runs on its
own 800 MHz clock. It is built in ASAP7 as a top level, `eider_ha`, with one hardened partition, the slice `ha_slice`,
placed four times, and 24 SRAM macros. This is revision A0; B0 adds speculative-read cancel as an ECO.

![floorplan of the placed top](doc/images/eider_ha_floorplan.png)

The floorplan of the top (389.88 x 194.94 um) as placed, drawn without wires by `make top-floorplan-picture` from the
placed DEF (`3_place.def`) of run clean-5's layout. The four slices `u_slice0` to `u_slice3`, each the hardened
`ha_slice`, stand along the south edge. The strip above them holds the read-data buffer (four `fakeregfile_128x64`)
under the `mcrd_` pins, the write-data buffer (four `fakeregfile_64x64`) under the `mcwd_` pins, the request and
record crossings and the top's standard cells, coloured by unit. Flops and register files keep their unit's instance
name, and every other cell is given the unit of most of the cells it connects to. The 41 grey cells are the buffers
between the scan pins and the slices and one buffer of a wide net, which belong to no unit. The marks above the north
edge are the pin groups in the stop's order, from request in the west to write data in the east, and those below the
south edge are the clock, reset and scan pins. The routed layouts are in
[`doc/images/eider_ha.png`](doc/images/eider_ha.png) (the top of run clean-5, drawn by `make top-picture` with the
supply straps of M7 to M9 left out) and [`doc/images/ha_slice.png`](doc/images/ha_slice.png) (the slice).

## Status

**Revision A0 is signed off.** `make signoff` from a clean checkout of commit 7f6ec99 (run clean-5, 60 minutes on
8 threads) gave **SIGNOFF PASS** at both levels, `ha_slice` (27 checks passed) and `eider_ha` (28 passed), and every
project check passed: scan shift through all 34 chains, reset from unknown at both levels, flat timing across the
levels in both modes and corners, the clock tree, the SLVT share, the top's floorplan and the IR sum. The figures
below are from that run unless the table names another. Later commits leave A0's RTL, testbench, constraints and
flow scripts as they were at 7f6ec99; they add B0's files, documents and records, and give the make files the
variables that B0 sets (with A0's values unchanged, so that A0's stage stamps stay the same). The RTL is frozen at
commit 8b59195.

Closed for A0:
- RTL of both levels, the testbench (twelve runs) and the reference model; the bench passes at both levels, mutants
  meet their bars (slice 26 of 30 and 19 of 20, top 28 of 30 and 20 of 20) and coverage is 100% (slice) and 99.6%
  lines, 99.2% branches (top).
- The protocol models (`make model`), A0's and B0's, both resets included, each counterexample a case in
  `tests/cases/`.
- The top's hold repair: 10,497 hold cells came from scan hops between clock leaves, a tree that spent 80 ps of skew
  and register files hung on the tree's inner nets, repaired to a 10 ps margin with buffers alone. With chains
  ordered by leaf, a bounded tree with the register files as sinks, slices balanced on their real edges, a 3 ps
  margin and delay cells, 3,551 remain (run top-hold-1), and the clock tree check, with budgets derived in the plan,
  passes at both corners in both modes.
- The top's static IR drop, 1.75% (VDD) and 1.48% (VSS) against 2.5%, 2.1% and 1.8% summed with the slice's against
  3%. The analysis counts each SRAM macro at its Liberty power plus the specification's estimate for it, so these
  figures bound the specification's case from above.

Revision B0 (speculative-read cancel) is built as an ECO of A0 and passes the sign-off at both levels, but is **not
signed off** in full: one figure of the project's clock tree check misses, and its run was not from a clean checkout.
- Its design is settled in the plan and the interface, after two reviews of it (B1 to B4 fixed, B5 to B7 open; see the
  design review), and the message model checks it with both resets.
- Its RTL and testbench are patches in `eco/` that make applies to a copy (`make b0-src`); all twelve bench runs pass
  on B0, with 128 of 128 cancel candidates cancelled in the workload's cancel phase, and a slots unit that flags the
  wrong tag is caught in every run (runs b0-bench-1, b0-fault-1).
- `make b0-layout` lays B0 out in A0's frame: its floorplan stage reads outline, rows, pins, macros, taps and grid
  from A0's final layouts and places and routes every standard cell of B0's netlists anew. The comparison of the two
  revisions' final layouts (`make check-revisions`, run compare-2) finds no difference in pins, macros, outline or
  grid at either level.
- `make signoff-b0` (run b0-signoff-1, working checkout at 538af1c): **SIGNOFF PASS** at `ha_slice_b0` (29 passed)
  and `eider_ha_b0` (30 passed), with the frozen check of ports, pins, pin order and outline and the cancel goals;
  setup +82.9 / +53.8 ps, hold +7.7 / +6.6 ps, IR drop 0.30% / 1.74%. Every project check passed on B0 but the clock
  tree check, where slice 1 sits 10.3 ps before the strip at the fast corner against 10 ps.

Open (each listed in `signoff/pending` or the design review):
- The top's Liberty view: its clock-to-output arcs read 15 to 46 ps earlier than flat timing (run views-1), so the
  view is optimistic for the SoC's receivers; the integration notes give the SoC a margin until it is fixed.
- B0's slice starts at 49.7% utilization against the specification's 54% for B0: B0's logic adds 0.8% of cells, not
  the 8% that the specification assumed, and logic may not be added to reach a size (design review, B6).
- B0's design review findings B5 (an offered `READ` survives a core-only reset, which touches A0 too) and B7.
- B0's clock tree figure above.
- Release 1.0 has not been made: it needs one `make signoff` from a clean checkout that signs off A0 and B0 together,
  then `signoff run --release` at each configuration.

Known weaknesses of the bench, not failures: seven mutants survive (five in the slice, two at the top), each argued in
`runs/ci.rst` to change nothing that the specification defines at the block's ports, and the design review marks
five findings (R6, R10, R11, R12 and M2) as only partly covered, each with the test that would be needed.

## Targets

| target (the specification's) | measured | run |
|---|---|---|
| core_clk 1111 ps at SS, setup | slice +91.4 ps, top +56.4 ps (sign-off); flat across levels +47.3 ps | clean-5 |
| hold at FF | slice +10.6 ps, top +10.5 ps (sign-off); flat +10.6 ps | clean-5 |
| mc_clk 1250 ps at SS | met in the sign-off's slack check (42 of 42 items); flow +174.0 ps | clean-5 |
| scan shift at 100 MHz | shift mode met at both corners (flat setup +565.3 ps, hold +10.6 ps); 34 chains shifted | clean-5 |
| uncertainty 35/40 ps setup, 8 ps hold; port budgets; 5% derates | the sign-off sdc check passed at both levels | clean-5 |
| modes func and shift, full scan, clock gating | both modes signed off at each corner; 34 chains, at most 894 flops | clean-5 |
| outline 2:1, at most 76,010 um2 (top) and 10,380 um2 (slice) | 389.88 x 194.94 um (76,003 um2); slice 90.00 x 115.29 um (10,376 um2) | clean-5 |
| partitions start at 54% (B0), about 50% (A0) | slice A0 49.2%; B0 49.7% as laid out (open, see above) | clean-5, compare-2 |
| channels at most 12 um | 6.34 um | clean-5 |
| pins: wide groups north in the stop's order; clock, reset, scan south | pass at both levels; B0's pins equal A0's | clean-5, compare-2 |
| layers: slice M1-M6, top M1-M7, M8 and M9 power | pass (sign-off routing layers) | clean-5 |
| SLVT at most 25% of cells | 0% at both levels | clean-5 |
| static IR drop at most 3% per rail (top 2.5%, slice 0.5%) | slice 0.36% / 0.35%, top 1.75% / 1.48% (VDD / VSS); summed 2.1% / 1.8% | clean-5 |
| one 64-byte read per two MC cycles | mc_cycles_per_read 2.000 (A0 and B0) | clean-5, b0-bench-1 |
| one request per core cycle | core_cycles_per_request 1.000 (A0 and B0) | clean-5, b0-bench-1 |
| speculative read at the MC crossing within 7 core cycles | spec_read_core_cycles 7 (A0 and B0) | clean-5, b0-bench-1 |
| about 112,000 placed cells, 24 SRAM macros | 138,354 placed by the sign-off's count (44,578 top, 23,444 a slice), 106,413 after synthesis; 24 macros | clean-5 |
| DRC and LVS | pass at both levels | clean-5 |

The placed cells by what put them there (`make report-cells`, run clean-5; taps and the slice's decaps are not in
the sign-off's count):

| class | top | a slice |
|---|---|---|
| logic from synthesis | 27,399 | 18,953 |
| taps and end caps | 5,689 | 1,393 |
| decaps | 0 | 10,731 |
| tie cells | 516 | 94 |
| clock tree | 1,302 | 216 |
| hold cells | 3,551 | 1,440 |
| port buffers | 1,049 | 967 |
| repair buffers and rebuilt logic | 10,770 | 1,778 |
| ECO cells | 3 | 0 |

The placement's repair buffers of the top (9,698 of its 10,770), most of them on the 256-bit buses along the strip,
are the largest added class; they were not reduced.

### Worst paths at sign-off

The slice's worst setup path (run clean-5, func mode, SS) is a reset input into the entry state, and its worst hold
path a scan hop:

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

The top's worst setup path runs from `req_addr` through the slice-select fold into the request skid buffer, and its
worst hold path is a scan hop between two write-data staging entries:

    Startpoint: req_addr[5] (input port clocked by core_clk)
    Endpoint: u_request_input.u_skid.count[0]$_DFF_P_
      0.4757 ^ reference register clock, 0.9757 ^ input external delay (500 ps)
      1.0687 ^ rebuffer13630/Y (BUFx3)
      1.2718 v _35445_/Y (XOR2x2)                    (fold of the slice number)
      1.4075 v u_request_input.u_skid.count[0]$_DFF_P_/D
      1.4639   data required time
      0.0564   slack (MET)

    Startpoint: u_write_data_intake.g_staging[0].u_staging.g_entry[1].value[169]$_DFF_P_   (FF)
    Endpoint: u_write_data_intake.g_staging[0].u_staging.g_entry[0].value[26]$_DFF_P_/SI
      0.2751   data arrival time
      0.0105   slack (MET)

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
floorplan and scan check of the placed slice. It prints `N passed, N failed`, and took 13 minutes on 8 threads in run
ci-10 (commit 738c6b2).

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
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each level, then the checks and the cell report (60 minutes with `SIGNOFF_THREADS=8` in run clean-5; `SIGNOFF_RECORD=--record` renews `runs/signoff.csv`) |
| `make report-cells` | the placed cells of each level by class, and the top's hold cells by the endpoints that they serve |
| `make b0-src`, `make b0-sim`, `make b0-lint` | B0's sources (A0's with the patches in `eco/`) in `build/b0/src`, its bench runs and its lint |
| `make b0-layout` | B0's two levels to GDS in A0's frame, in `build/b0/layout` (A0 must be built) |
| `make check-revisions` | the comparison of A0's and B0's final layouts: pins, macros, die and core, supply wires and vias |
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
