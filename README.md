# Eider-HA

Eider-HA is the memory-side home agent of one DDR5-6400 subchannel of a server SoC. It takes coherent requests from
the interconnect stop on the 900 MHz core clock, tracks up to 256 of them in four identical tracker slices, snoops
the caches, reads DRAM speculatively and returns data on the response channel. The memory-controller side runs on its
own 800 MHz clock. It is built in ASAP7 as a top level, `eider_ha`, with one hardened partition, the slice `ha_slice`,
placed four times, and 24 SRAM macros. It comes in two revisions: A0, and B0, which adds speculative-read cancel as
an ECO of A0's layout.

![floorplan of the placed top](doc/images/eider_ha_floorplan.png)

The floorplan of the top (385.02 x 192.51 um) as placed, drawn without wires by `make top-floorplan-picture` from the
placed DEF (`3_place.def`) of A0's layout in run release-1-1. The four slices `u_slice0` to `u_slice3`, each the
hardened `ha_slice`, stand along the south edge, from the core's west edge. The strip above them holds the read-data
buffer (four `fakeregfile_128x64`) under the `mcrd_` pins, the write-data buffer (four `fakeregfile_64x64`) under the
`mcwd_` pins, the request and record crossings and the top's standard cells, coloured by unit. Flops and register
files keep their unit's instance name, and every other cell is given the unit of most of the cells it connects to.
The 45 grey cells are the buffers between the scan pins and the slices and a few buffers of wide nets, which belong to
no unit. The marks above the north edge are the pin groups in the stop's order, from request in the west to write
data in the east, and those below the south edge are the clock, reset and scan pins. The routed layouts are in
[`doc/images/eider_ha.png`](doc/images/eider_ha.png) (A0's top in run release-1-1, drawn with the layout picture
script and the supply straps of M7 to M9 left out, as `make top-picture` does) and
[`doc/images/ha_slice.png`](doc/images/ha_slice.png) (the slice, as `make slice-picture` draws it).

## Status

**Release 1.1.1 is commit 4457cae.** Release 1.1 is commit fc79531, and release 1.0 is commit aacca8b. Each stays
buildable from its commit with `make signoff`. Release 1.0 has the slice outline of 90.00 x 115.29 um (411 rows) in a
die of 389.88 x 194.94 um. Releases 1.1 and 1.1.1 have a slice outline of 90.00 x 109.722 um (390 rows) in a die of
385.02 x 192.51 um; 1.1 replaced the hand-off views of both revisions, and 1.1.1 replaces B0's. Release 1.1.1 is
release 1.1 with one flow step more, the clock gate trim of the top's ECO rounds (commit c1e608e), which closed the
one project check figure that release 1.1 missed on B0 (the strip's clock skew). A0's layouts of 1.1.1 equal 1.1's;
B0's top differs in the threshold voltage of one clock gate, the 16 fillers beside it and the wiring of 371 nets
(record release-1-1-1).

`make signoff SIGNOFF_THREADS=8 SIGNOFF_RECORD=--record` from a clean checkout of 4457cae (run release-1-1-1, 123
minutes, with the specification's lock beside the clone) rebuilt both revisions at both levels to GDS, ECOs
included, and gave **SIGNOFF PASS** at all four configurations: `ha_slice` (28 checks passed), `eider_ha` (29),
`ha_slice_b0` (30) and `eider_ha_b0` (30), the lock check among them. Every check of `make checks` passed on both
revisions (scan shift through all 34 chains, reset from unknown at both levels, flat timing in both modes and
corners, the clock tree with 0 of 38 figures outside budget, the SLVT share, the top's floorplan and the IR sum), the
comparison of the revisions found no difference, and the hand-off views of both revisions passed their three checks:
`SIGN-OFF PASSED: every level and check of both revisions`. `make release`, the release bars at each configuration
on that build, then ran in the same clone and gave SIGNOFF PASS at all four (29, 30, 31 and 31 checks passed, the
lock and record checks among them; `RELEASE PASSED: every configuration`). The figures below are from run
release-1-1-1 unless the table names another run. `signoff lock` passes in the working checkout at main.

Release 1.1 (run release-1-1, from a clean checkout of fc79531) gave SIGNOFF PASS at all four configurations and its
release bars passed, but on B0 the strip's registers spread 35.3 ps at the slow corner against the plan's 35 ps, so
its `make signoff` ended failed on that one figure of the project's clock tree check.

Release 1.1 derives the slice outline from B0's measured size. Release 1.0 had sized it for B0 as A0 plus 8%, the
specification's estimate, but B0 as built adds 0.96% of standard-cell area, so B0 started at 49.7% against the
specification's 54%. The outline now gives B0 54.07% and A0 53.56% at the start, with no logic added (Eider-HA plan,
section Slice outline). The specification also places A0 about four points below B0. That figure follows from the 8%
estimate, and it cannot hold together with B0's 54% in an outline that both revisions share, so A0's start is reported
as measured. A0's floorplan is frozen again at 1.1, and B0 is laid out as an ECO of A0's new final databases.

Changed from release 1.1 in release 1.1.1:
- The top's ECO rounds read the strip's clock spread on extracted wires, and above 33 ps try the clock gate of the
  earliest gated subtree in each size and threshold voltage and keep the one with the least spread. On B0 it kept the
  write-back skid's entry 1 gate at its size in RVT, and the spread fell from 35.3 to 30.3 ps (Eider-HA plan, section
  Clock tree). A0 reads 28.9 ps and is unchanged.

Changed from release 1.0 in release 1.1:
- The slice outline (390 rows, 90.00 x 109.722 um) and the die (385.02 x 192.51 um), chosen at placement and global
  route (record outline-1). The slice's north edge keeps its phase to the top's M4 and M6 tracks, which took the top's
  route from 207 violations to none.
- The row of slices stands at the core's west edge, so that rows east of it span the slices' height. With no row
  beside the slices, the sign-off's placement check stopped on an index error.
- The top's M6 strap offset is derived from the frame, so that no pair lies over the slices' pin edge (design review,
  O4), and the top floorplan check holds it.
- The floorplan checks measure B0's start: on B0's layout, and in CI and on A0's layout from B0's synthesized cells
  with scan flops in A0's core, within 0.25 point of 54% (O1 to O3).
- The slice's flow closes hold with a 10 ps margin, so that sign-off reads +7.0 ps where the plan keeps 6 ps for flat
  timing, and the top's clock stage no longer delays the slices with the register tree's root.
- The hand-off SDCs stand alone, with the mean clock arrivals written in as numbers (handoff-sdc-1), and the
  integration notes list every difference from release 1.0 (`make compare-releases`, record release-diff-1).

Closed:
- A0 and B0 signed off by the sign-off command at both levels, with every project check passing, from one clean
  checkout (run release-1-1-1). A0's RTL is frozen at 8b59195; B0's
  is A0's with the patch in `eco/`. The testbench, its patch and the case files are unchanged since release 1.0.
- RTL of both levels, the testbench (twelve runs) and the reference model; the bench passes on both revisions,
  mutants meet their bars and coverage is 100% (slice) and 99.6% lines, 99.2% branches (top).
- The protocol models (`make model`), A0's and B0's, both resets included, each counterexample a case in
  `tests/cases/`.
- B0 (speculative-read cancel) as an ECO of A0, designed after two reviews (B1 to B7 closed; B6 by release 1.1), its
  RTL and testbench as patches in `eco/`, its layout in A0's frame. The sign-off's frozen check finds 0 changes of
  ports, pins, pin order and outline at both levels, and `make check-revisions` finds no difference in pins, macros,
  die and core, or supply wires and vias.
- The top's clock tree on both revisions: chains ordered by leaf, a bounded tree of BUFx8 and BUFx12 with the
  register files as sinks, the slices balanced at the slow and the fast corner, and the clock gate trim on extracted
  wires (runs top-hold-1, clock-trim-1, outline-1, release-1-1-1).
- The top's static IR drop within 2.5% and the sum with the slice's within 3% on both rails. The analysis counts each
  SRAM macro at its Liberty power plus the specification's estimate for it, so these figures bound the
  specification's case from above.
- The hand-off views of both revisions (`make views`), with the LEF pin checks, the top's Liberty against flat timing
  and the hand-off SDCs against the project's constraints.

Open: nothing of the specification's targets or the project's checks at release 1.1.1. The items below are
weaknesses that pass their checks.

Known weaknesses, not failures: the strip's mean clock insertion on A0 is 449.0 ps at the slow corner against the
450 ps budget, since the register tree's root waits one delay buffer (45 ps at the slow corner) for the shorter slice's later
insertion; its hold and
setup were met in every check. Seven mutants of A0 survive (five in the slice, two at the top), each argued in
`runs/ci.rst` to change nothing that the specification defines at the block's ports, and the design review marks five
findings (R6, R10, R11, R12 and M2) as only partly covered, each with the test that would be needed. No run sends a
`CANCELLED` answer for which no `CANCEL` was sent (B7, documented only). The hand-off SDCs give the project's port
slacks exactly at inputs and lower at outputs, which lose the clock reconvergence credit: by up to 42.4 ps on A0 and
54.7 ps on B0 at the slow corner (release-1-1-1, at B0's `scan_out[25]`; the next B0 ports lie at 43.2 ps, and
B0 read 36.3 ps in release 1.1; why that one scan output moved was not read).
462 of the slice's own north pins changed between M3 and M5 from release 1.0. `make slice-edge-slots` reads the
cause: the pins are spread evenly over the free slots of both layers, and 1.1's floorplan has 1,713 of them against
1.0's 1,704, so most pins move by a few slots and land on the other layer; the slice's and the top's routes are clean
with them.

## Targets

| target (the specification's) | A0 | B0 | run |
|---|---|---|---|
| core_clk 1111 ps at SS, setup | slice +50.3 ps, top +47.2 ps (sign-off); flat +42.8 ps | slice +71.1 ps, top +49.8 ps; flat +44.0 ps | release-1-1-1 |
| hold at FF | slice +7.0 ps, top +10.8 ps (sign-off); flat +10.9 ps | slice +8.0 ps, top +8.4 ps; flat +8.9 ps | release-1-1-1 |
| mc_clk 1250 ps at SS | met in the sign-off's slack check (42 of 42 items) | met (42 of 42) | release-1-1-1 |
| scan shift at 100 MHz | shift mode met at both corners (flat setup +515.1 ps, hold +10.9 ps); 34 chains shifted | met (flat setup +516.4 ps, hold +8.9 ps); 34 chains shifted | release-1-1-1 |
| uncertainty 35/40 ps setup, 8 ps hold; port budgets; 5% derates | the sign-off's sdc check passed at both levels | passed | release-1-1-1 |
| modes func and shift, full scan, clock gating | both modes signed off at each corner; 34 chains, at most 894 flops | the same | release-1-1-1 |
| outline 2:1, at most 74,200 um2 (top) and 9,900 um2 (slice) | 385.02 x 192.51 um (74,120 um2); slice 90.00 x 109.722 um (9,875 um2) | A0's, 0 changes | release-1-1-1 |
| partitions start at 54% (B0); A0 as measured (the specification's "about four points lower" follows from its 8% estimate) | slice 53.56% | 54.07%, measured on B0's layout and from B0's cells in A0's core | release-1-1-1 |
| channels at most 12 um | 6.34 um | 6.34 um | release-1-1-1 |
| pins: wide groups north in the stop's order; clock, reset, scan south | pass at both levels | A0's, 0 changes | release-1-1-1 |
| layers: slice M1-M6, top M1-M7, M8 and M9 power | pass (sign-off routing layers) | pass | release-1-1-1 |
| SLVT at most 25% of cells | 0% at both levels | 0% | release-1-1-1 |
| static IR drop at most 3% per rail (top 2.5%, slice 0.5%) | slice 0.33% / 0.38%, top 1.66% / 1.36%, summed 1.99% / 1.73% (VDD / VSS) | slice 0.30% / 0.30%, top 1.76% / 1.35%, summed 2.06% / 1.64% | release-1-1-1 |
| clock tree (the plan's budgets: strip skew 35 ps, slices within 10 ps, insertion 450 ps at SS) | 0 of 38 figures outside budget; strip skew 28.9 ps, insertion 449.0 ps | 0 of 38 figures outside budget; strip skew 30.3 ps, insertion 444.0 ps | release-1-1-1 |
| one 64-byte read per two MC cycles | mc_cycles_per_read 2.000 | 2.000 | release-1-1-1 |
| one request per core cycle | core_cycles_per_request 1.000 | 1.000 | release-1-1-1 |
| speculative read at the MC crossing within 7 core cycles | spec_read_core_cycles 7 | 7 | release-1-1-1 |
| cancel when a snoop returns dirty data after the speculative read | - | 128 candidates, 128 sent, 128 effective in the workload | release-1-1-1 |
| about 112,000 placed cells, 24 SRAM macros | 134,212 placed by the sign-off's count (38,820 top, 23,848 a slice), 106,476 after synthesis; 24 macros | 135,143 (39,307 top, 23,959 a slice), 107,080 after synthesis | release-1-1-1 |
| DRC and LVS | pass at both levels | pass | release-1-1-1 |
| power (not bounded) | slice 32.2 mW, top 192.3 mW | slice 32.0 mW, top 190.8 mW | release-1-1-1 |

The placed cells by what put them there (`make report-cells`, A0 in run release-1-1-1, the same as in release-1-1; taps and the slice's decaps are
not in the sign-off's count):

| class | top | a slice |
|---|---|---|
| logic from synthesis | 27,547 | 19,015 |
| taps and end caps | 4,890 | 1,317 |
| decaps | 0 | 8,738 |
| tie cells | 516 | 94 |
| clock tree | 1,173 | 222 |
| hold cells | 2,594 | 1,877 |
| port buffers | 1,095 | 967 |
| repair buffers and rebuilt logic | 5,906 | 1,677 |
| ECO cells | 1 | 0 |

The top's repair buffers, most of them on the 256-bit buses along the strip, are the largest added class; they were
11,221 in release 1.0. Of the top's 2,594 hold cells, 860 serve port registers, 563 scan hops, 430 register-file pins
and 736 other registers. The slice's hold cells grew from 1,440 with its hold margin of 10 ps in the flow.

### Worst paths at sign-off

Run release-1-1, A0, whose layouts run release-1-1-1 repeated byte for byte. The slice's worst setup path (func mode, SS) runs from the `scan_en` input, counted from a
reference register, into the select of a write-data staging flop behind the write-back staging gate (+50.3 ps); its
worst hold path (FF) is a write-back data input into its staging register (+7.0 ps):

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_data.out_wd_data[200]$_DFF_P_
      0.3018 ^ u_data.wb_data[173]$_DFF_P_/CLK     (reference register)
      0.8568 v input external delay (555 ps)
      1.2302 v u_data.out_wd_data[200]$_DFF_P_/SE  (buffer and inverter tree of the enable)
      1.2804   data required time
      0.0503   slack (MET)

    Startpoint: in_wb_data[80] (input port clocked by core_clk)                  (FF)
    Endpoint: u_data.wb_data[80]$_DFF_P_/D
      0.1861   data arrival time
      0.1791   data required time
      0.0070   slack (MET)

The top's worst setup path runs from `req_addr` through the slice-select fold into the request skid buffer, as in
release 1.0, and its worst hold path is a scan hop in that buffer:

    Startpoint: req_addr[2] (input port clocked by core_clk)
    Endpoint: u_request_input.u_skid.count[0]$_DFF_P_
      0.4803 ^ reference register clock, 0.9803 ^ input external delay (500 ps)
      1.2082 ^ _35483_/Y (XOR2x2)
      1.2446 v _35484_/Y (XOR2x2)                    (fold of the slice number)
      1.4006 ^ u_request_input.u_skid.count[0]$_DFF_P_/D
      1.4478   data required time
      0.0472   slack (MET)

    Startpoint: u_request_input.u_skid.out_payload[66]$_DFF_P_                  (FF)
    Endpoint: u_request_input.u_skid.out_payload[67]$_DFF_P_/SI
      0.0108   slack (MET)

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
floorplan and scan check of the placed slice. It prints `N passed, N failed`, and took 13 minutes in run
ci-19 (commit 4457cae).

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
| `make signoff` | both revisions from a clean checkout to GDS, ECOs included: A0's levels with the whole sign-off of each, the checks and the cell report, then B0's levels in A0's frame with their whole sign-off, checks and the comparison of the revisions, then the hand-off views of both (123 minutes with `SIGNOFF_THREADS=8` in run release-1-1-1; `SIGNOFF_RECORD=--record` renews `runs/signoff.csv`) |
| `make release` | the sign-off's release bars (`signoff run --release`) at the four configurations, on what `make signoff` built |
| `make report-cells` | the placed cells of each level by class, and the top's hold cells by the endpoints that they serve |
| `make b0-src`, `make b0-sim`, `make b0-lint` | B0's sources (A0's with the patches in `eco/`) in `build/b0/src`, its bench runs and its lint |
| `make b0-layout` | B0's two levels to GDS in A0's frame, in `build/b0/layout` (A0 must be built) |
| `make check-revisions` | the comparison of A0's and B0's final layouts: pins, macros, die and core, supply wires and vias |
| `make compare-releases RELEASE_FROM=<build folder>` | the differences of this build's final layouts from an earlier release's at both levels (die and core, pins by group, macro origins, supply straps by layer, and the power feed points of the top's sign-off configuration in each release, `RELEASE_FROM_POWER` and `RELEASE_POWER`, a file or `REVISION:PATH`) in `build/checks/releases`; differences never fail it, a missing file or a listing cut short or unreadable does |
| `make slice-edge-slots` | the free pin slots of the slice's north edge by layer and the pins on each, from its floorplan |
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
