# Eider-HA

Eider-HA is the memory-side home agent of one DDR5-6400 subchannel of a server SoC. It takes coherent requests from
the interconnect stop on the 900 MHz core clock, tracks up to 256 of them in four identical tracker slices, snoops
the caches, reads DRAM speculatively and returns data on the response channel. The memory-controller side runs on its
own 800 MHz clock. It is built in ASAP7 as a top level, `eider_ha`, with one hardened partition, the slice `ha_slice`,
placed four times, and 24 SRAM macros. It comes in two revisions: A0, and B0, which adds speculative-read cancel as
an ECO of A0's layout. B0 also comes as a speed grade for a 1 GHz core clock, in the same footprint and pins.

![floorplan of the placed top](doc/images/eider_ha_floorplan.png)

A0's placed top (385.02 x 192.51 um, run mend-1). The four slices stand along the south edge, and the strip above
them holds the read-data and write-data buffers under their pins and the top's cells, coloured by unit. The routed
layouts are in `doc/images/eider_ha.png` and `doc/images/ha_slice.png`, and the grade's routed top in
`doc/images/eider_ha_1ghz.png`, all from run mend-1.

## Status

The RTL of A0, and with it B0 and the grade, mends three defects of release 1.2 seen at the block's ports. An
answered read-data tag is held through a memory-controller reset until its read is done with it, waiting heads and
completing entries are each picked round robin, and the request, writeback-beat, snoop and MC request channels
between the top and a slice carry five credits, so a slice takes one request and one `wb_` beat a cycle. The bench
has a check for each (runs `mc_reset_data`, `starvation` and `ingress_rate`), which fails on release 1.2's RTL and
passes on the mended RTL of A0 and B0. The slice's core is 0.648 um wider inside the same outline, so that B0 still
starts at 54%, and B0's routed slice puts its RAMs' clock leaf buffers in LVT.

A0, B0 and the grade were laid out again and each level was signed off whole, one at a time, on the working build at
commit 5da2532 (run mend-1): **SIGNOFF PASS** at all six configurations. Every project check passed on A0, B0 and
the grade, the revision comparisons (B0 against A0, the grade against B0) found 0 differences, and the hand-off views
of all three passed their checks. `make signoff` from a clean clone of commit f49c15b (run clean-6, record mend-1)
and on a new build folder at commit 367388b (run base-7, record bench-8) passed again at every level and check and
wrote the same `runs/signoff.csv`. The bench then gained checks for two mutant survivors (record bench-8), and the
six sign-offs ran again with it on run base-7's layouts at commit 28a7df2 (run bench-8): **SIGNOFF PASS** at all six configurations. This state
is not a release: `make release` has not been run on it. Release 1.2 (commit 9ef9e95) is the last release, signed
off by run release-1-2. Eider-HA integration notes, section Changes between releases, gives what changed after
release 1.2 and in each release.

Weaknesses that pass their checks:

- Mutants that survive: at the slice 13, 19, 21 and 108 of A0, argued in `runs/ci.rst`, and 24, one index of the
  issue picker's round-robin mask, which keeps its wait bounded and changes only the order, which no bench check sees
  (record mend-1); at the top 1, 7 and 21, argued there, and 110, the enable of the bucket pipeline's `last_head`,
  which no output depends on (record bench-8). B0 leaves the same kinds. The grade leaves B0's survivors at both
  levels. Top survivor 102 and B0 slice survivor 94 are caught since run bench-8.
- The bucket table's head field and `last_head` are written and never read by anything that reaches an output.
- The bench's backlog phase assumes the MC request queue depths of Eider-HA plan when it checks that the queues
  filled.
- The response channel between a slice and the top keeps four credits on its six-cycle loop, so one slice alone sends
  one-beat responses and line beats at four in six cycles (Eider-HA plan, section Slice boundary).
- The reference model holds `wb_ready` high for six beats after a quiet spell, where five credits and the input skid
  buffer now give seven.
- The protocol model frees every tag at an MC reset and has no read-data words, so it could not show the first
  defect, and it was not changed.
- The hand-off SDCs are conservative at outputs by the reconvergence credit that the sign-off earns and they do not,
  up to 40.4 ps (A0), 35.2 ps (B0) and 48.9 ps (grade).
- Five review findings are only partly covered, and the grade is signed off at 1000 ps only.

## Targets

Figures are from run mend-1 (commit 5da2532), setup at SS and hold at FF, and run base-7 (commit 367388b) recorded the same.

| target (the specification's) | A0 | B0 | B0 at 1 GHz |
|---|---|---|---|
| core_clk setup (1111 ps, 1000 ps for the grade) | slice +71.2 ps, top +60.5 ps, flat +55.4 ps | slice +60.2 ps, top +89.7 ps, flat +50.8 ps | slice +43.9 ps, top +40.5 ps, flat +30.7 ps |
| hold | slice +9.1 ps, top +5.1 ps, flat +5.8 ps | slice +9.6 ps, top +6.7 ps, flat +7.2 ps | slice +9.8 ps, top +8.3 ps, flat +8.3 ps |
| mc_clk 1250 ps | 42 of 42 slack items met | 42 of 42 | 42 of 42 |
| scan shift at 100 MHz | flat setup +553.1 ps, hold +5.8 ps; 34 chains shifted | +507.0 ps, +7.2 ps; 34 chains | +461.3 ps, +8.3 ps; 34 chains |
| uncertainty, port budgets, derates | sdc check passed at both levels | passed | passed, the specification's budgets in ps |
| modes func and shift, full scan, clock gating | both modes at each corner; 34 chains, at most 898 flops | 34 chains, at most 900 flops | the same as B0 |
| outline 2:1, top at most 74,200 um2, slice at most 9,900 um2 | 385.02 x 192.51 um (74,120 um2); slice 90.00 x 109.722 um (9,875 um2) | A0's, 0 changes | B0's, 0 changes |
| slice start at 54% (B0); A0 as measured | 54.75% | 54.09% | 54.09% (B0's netlist) |
| channels at most 12 um | 6.34 um | 6.34 um | 6.34 um |
| wide pins north in the stop's order; clock, reset, scan south | pass at both levels | A0's, 0 changes | B0's, 0 changes |
| layers: slice M1-M6, top M1-M7, M8 and M9 power | pass | pass | pass |
| SLVT at most 25% of cells | 0% at both levels | 0% | slice 1.5%, top 1.9% |
| static IR drop at most 3% per rail (top 2.5%, slice 0.5%), VDD / VSS | slice 0.33 / 0.30%, top 1.72 / 1.36%, sum 2.05 / 1.66% | slice 0.38 / 0.37%, top 1.65 / 1.34%, sum 2.03 / 1.71% | slice 0.37 / 0.36%, top 1.81 / 1.49%, sum 2.18 / 1.85% (macro estimates at 1 GHz) |
| clock tree (strip skew 35 ps, slices within 10 ps, insertion 450 ps) | 0 of 38 outside; skew 28.0 ps, insertion 399.8 ps | 0 of 38; 32.2 ps, 411.7 ps | 0 of 38; 33.6 ps, 335.2 ps |
| one 64-byte read per two MC cycles | 2.000 | 2.000 | 2.000 |
| one request per core cycle | 1.000 | 1.000 | 1.000 |
| speculative read at the MC crossing within 7 core cycles | 7 | 7 | 7 |
| cancel on a dirty snoop after the speculative read | - | 128 of 128 candidates sent and effective | 128 of 128 |
| about 112,000 placed cells, 24 SRAM macros | 138,413 (top 40,121, slice 24,573); 24 | 136,922 (40,782, 24,035); 24 | 134,470 (39,862, 23,652); 24 |
| DRC and LVS | pass at both levels | pass | pass |
| power (not bounded) | slice 32.3 mW, top 193.5 mW | slice 31.9 mW, top 191.2 mW | slice 35.4 mW, top 209.8 mW |

Eider-HA plan, section Placed cells, gives the cells by what put them there.

### Worst paths at sign-off

Run mend-1, setup in func at SS and hold in func at FF.

| revision | level | check | path | slack |
|---|---|---|---|---|
| A0 | slice | setup | `core_rst_n` into `u_entries.comp_queued[35]` | +71.2 ps |
| A0 | slice | hold | `in_srsp_valid` into `srsp_valid` | +9.1 ps |
| A0 | top | setup | `req_addr[4]` through the slice-select fold into `u_request_input.u_skid.count[0]` | +60.5 ps |
| A0 | top | hold | `mcrd_data[185]` into `u_read_data_receiver.buffer_data[185]` (`mc_clk`) | +5.1 ps |
| B0 | slice | setup | `u_issue.last_pick[3]` through the round-robin issue pick into `u_entries.taken[45]` | +60.2 ps |
| B0 | slice | hold | `in_wb_data[92]` into `u_data.wb_data[92]` | +9.6 ps |
| B0 | top | setup | `req_addr[6]` through the slice-select fold into `u_request_input.u_skid.count[0]` | +89.7 ps |
| B0 | top | hold | `mcrd_data[120]` into `u_read_data_receiver.buffer_data[120]` (`mc_clk`) | +6.7 ps |
| grade | slice | setup | `in_req_addr[22]` through the bucket hash into `u_ingress.head_fields[2]` | +43.9 ps |
| grade | slice | hold | `in_wb_data[115]` into `u_data.wb_data[115]` | +9.8 ps |
| grade | top | setup | `req_addr[8]` through the slice-select fold into `u_request_input.u_skid.count[0]` | +40.5 ps |
| grade | top | hold | scan hop `u_request_input.u_skid.out_payload[69]` to `out_payload[65]` | +8.3 ps |

## Documents

`doc/` holds Eider-HA interface, Eider-HA plan, Eider-HA design review and Eider-HA integration notes. `runs/`
holds the table of runs and a record of each run that decided something.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at both levels, the slice's flow through global
placement, equivalence of its netlist with the RTL, the early sign-off of both levels and the floorplan and scan
check of the placed slice. It prints `N passed, N failed` (14 minutes in run ci-26, commit 28a7df2).

| target | what it does |
|---|---|
| `make sim`, `make sim-4state` | every bench run, in Verilator or in the four-state simulator |
| `make model` | the protocol models (outside CI, with `rumur` and gcc) |
| `make slice-final slice-abstract`, `make top-final` | the slice to GDS with its views, then the top |
| `make checks` | the project's checks (scan, reset, flat timing, clock tree, SLVT, floorplan, IR sum) |
| `make signoff` | both revisions and the 1 GHz grade from a clean checkout to GDS, with sign-off, checks and views (`make signoff-b0` for B0 alone, `make signoff-grade` for the grade) |
| `make grade-layout`, `make views-grade` | the grade to GDS in B0's frame (B0 first), and its hand-off views |
| `make grade-path-classes`, `make grade-cut-count`, `make grade-power` | worst path of each class at 1000 ps (B0 and the grade), the strip's cut count, power beside B0's |
| `make b0-sim-1ghz` | B0's bench at a 1000 ps core clock |
| `make release` | the sign-off's release bars on what `make signoff` built |
| `make views`, `make check-revisions`, `make compare-releases` | hand-off views, A0 against B0, against an earlier release |

`build/` holds every result. Link it to a folder under `/var/cache` to keep results between checkouts; each stage
is redone when the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff`, which judges every check of the sign-off (its configurations are
`signoff/ha_slice.toml` and `signoff/eider_ha.toml` for A0, `signoff/*_b0.toml` for B0 and `signoff/*_1ghz.toml` for the
1 GHz grade, with the specification's limits in `signoff/*.limits.toml`).
Synthesis, layout, simulation and equivalence checking run on the tools listed with their versions in
`tools/README.rst`; everything that names them is in `tools/`. OpenROAD draws the routed layout pictures and
KLayout's Python module the floorplan picture, Verilator builds the bench for the sign-off command, and the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`) provides the kit's cells and macro views.
