# Eider-HA

Eider-HA is the memory-side home agent of one DDR5-6400 subchannel of a server SoC. It takes coherent requests from
the interconnect stop on the 900 MHz core clock, tracks up to 256 of them in four identical tracker slices, snoops
the caches, reads DRAM speculatively and returns data on the response channel. The memory-controller side runs on its
own 800 MHz clock. It is built in ASAP7 as a top level, `eider_ha`, with one hardened partition, the slice `ha_slice`,
placed four times, and 24 SRAM macros. It comes in two revisions: A0, and B0, which adds speculative-read cancel as
an ECO of A0's layout. B0 also comes as a speed grade for a 1 GHz core clock, in the same footprint and pins.

![floorplan of the placed top](doc/images/eider_ha_floorplan.png)

A0's placed top (385.02 x 192.51 um, run release-1-1). The four slices stand along the south edge, and the strip
above them holds the read-data and write-data buffers under their pins and the top's cells, coloured by unit. The
routed layouts are in `doc/images/eider_ha.png` and `doc/images/ha_slice.png`, and the grade's routed top in
`doc/images/eider_ha_1ghz.png`.

## Status

Release 1.2 is commit 9ef9e95. It keeps A0 and B0 at 900 MHz and adds a 1 GHz speed grade of B0, B0's netlists laid
out again for a 1000 ps core clock in B0's frame (configurations `ha_slice_1ghz` and `eider_ha_1ghz`). `make signoff`
from a clean checkout (run release-1-2) gave **SIGNOFF PASS** at all six configurations; every project check passed on
A0, B0 and the grade; B0 showed no difference from A0, nor the grade from B0; and the hand-off views of all three
passed their checks. A0's and B0's layouts repeat release 1.1.1 byte for byte but for GDS date fields. `make release` on that build passed at all six configurations, and `signoff lock` at 9ef9e95.
Eider-HA integration notes, section Changes between releases, gives what changed in each release and why, and its
section The 1 GHz grade what the grade means for the SoC.

Weaknesses that pass their checks: A0's strip insertion is 449.0 ps against the 450 ps budget; seven mutants of A0
survive (argued in `runs/ci.rst`), and the grade's slice leaves one control mutant more than B0's (93, untraced); five
review findings are only partly covered; the hand-off SDCs are up to 54.7 ps (B0) and 32.3 ps (grade) conservative at
outputs.

## Targets

Figures are from run release-1-2 (commit 9ef9e95), setup at SS and hold at FF; A0 and B0 repeat run release-1-1-1.

| target (the specification's) | A0 | B0 | B0 at 1 GHz |
|---|---|---|---|
| core_clk setup (1111 ps, 1000 ps for the grade) | slice +50.3 ps, top +47.2 ps, flat +42.8 ps | slice +71.1 ps, top +49.8 ps, flat +44.0 ps | slice +33.4 ps, top +35.9 ps, flat +31.2 ps |
| hold | slice +7.0 ps, top +10.8 ps, flat +10.9 ps | slice +8.0 ps, top +8.4 ps, flat +8.9 ps | slice +7.9 ps, top +6.5 ps, flat +7.2 ps |
| mc_clk 1250 ps | 42 of 42 slack items met | 42 of 42 | 42 of 42 |
| scan shift at 100 MHz | flat setup +515.1 ps, hold +10.9 ps; 34 chains shifted | +516.4 ps, +8.9 ps; 34 chains | +401.4 ps, +7.2 ps; 34 chains |
| uncertainty, port budgets, derates | sdc check passed at both levels | passed | passed, the specification's budgets in ps |
| modes func and shift, full scan, clock gating | both modes at each corner; 34 chains, at most 894 flops | the same | the same |
| outline 2:1, top at most 74,200 um2, slice at most 9,900 um2 | 385.02 x 192.51 um (74,120 um2); slice 90.00 x 109.722 um (9,875 um2) | A0's, 0 changes | B0's, 0 changes |
| slice start at 54% (B0); A0 as measured | 53.56% | 54.07% | 54.07% (B0's netlist) |
| channels at most 12 um | 6.34 um | 6.34 um | 6.34 um |
| wide pins north in the stop's order; clock, reset, scan south | pass at both levels | A0's, 0 changes | B0's, 0 changes |
| layers: slice M1-M6, top M1-M7, M8 and M9 power | pass | pass | pass |
| SLVT at most 25% of cells | 0% at both levels | 0% | slice 1.3%, top 1.5% |
| static IR drop at most 3% per rail (top 2.5%, slice 0.5%), VDD / VSS | slice 0.33 / 0.38%, top 1.66 / 1.36%, sum 1.99 / 1.73% | slice 0.30 / 0.30%, top 1.76 / 1.35%, sum 2.06 / 1.64% | slice 0.33 / 0.33%, top 1.96 / 1.48%, sum 2.29 / 1.81% (macro estimates at 1 GHz) |
| clock tree (strip skew 35 ps, slices within 10 ps, insertion 450 ps) | 0 of 38 outside; skew 28.9 ps, insertion 449.0 ps | 0 of 38; 30.3 ps, 444.0 ps | 0 of 38; 22.8 ps, 295.1 ps |
| one 64-byte read per two MC cycles | 2.000 | 2.000 | 2.000 |
| one request per core cycle | 1.000 | 1.000 | 1.000 |
| speculative read at the MC crossing within 7 core cycles | 7 | 7 | 7 |
| cancel on a dirty snoop after the speculative read | - | 128 of 128 candidates sent and effective | 128 of 128 |
| about 112,000 placed cells, 24 SRAM macros | 134,212 (top 38,820, slice 23,848); 24 | 135,143 (39,307, 23,959); 24 | 132,849 (38,189, 23,665); 24 |
| DRC and LVS | pass at both levels | pass | pass |
| power (not bounded) | slice 32.2 mW, top 192.3 mW | slice 32.0 mW, top 190.8 mW | slice 35.2 mW, top 208.1 mW |

Eider-HA plan, section Placed cells, gives the cells by what put them there.

### Worst paths at sign-off

#### A0

Run release-1-1, whose A0 layouts run release-1-1-1 repeated byte for byte.

| level | check | path | slack |
|---|---|---|---|
| slice | setup | `scan_en` into the scan select of `u_data.out_wd_data[200]`, behind the write-back staging gate | +50.3 ps |
| slice | hold | `in_wb_data[80]` into `u_data.wb_data[80]` | +7.0 ps |
| top | setup | `req_addr[2]` through the slice-select fold into `u_request_input.u_skid.count[0]` | +47.2 ps |
| top | hold | scan hop `u_request_input.u_skid.out_payload[66]` to `out_payload[67]/SI` | +10.8 ps |

    Startpoint: req_addr[2] (input port clocked by core_clk)
      0.9803 ^ input external delay (500 ps after the reference register)
      1.2446 v _35484_/Y (XOR2x2)                    (fold of the slice number)
      1.4006 ^ u_request_input.u_skid.count[0]$_DFF_P_/D
      0.0472   slack (MET)

#### B0

Run release-1-1-1. The top's paths are of the same classes as A0's, and the slice's setup path moves to the bucket hash.

| level | check | path | slack |
|---|---|---|---|
| slice | setup | `in_req_addr[23]` through the bucket hash into bit 3 of ingress entry 0 (`u_ingress.g_entry[0].fields[3]`) | +71.1 ps |
| slice | hold | `scan_in[0]` into `u_bucket.g_next[48].pointer[3]/SI` (func and shift alike) | +8.0 ps |
| top | setup | `req_addr[24]` through the slice-select fold into `u_request_input.u_skid.count[0]` | +49.8 ps |
| top | hold | `mcrd_data[42]` into `u_read_data_receiver.buffer_data[42]` (`mc_clk`, both modes) | +8.4 ps |

    Startpoint: in_req_addr[23] (input port clocked by core_clk)
      0.8122 v input external delay (555 ps after the reference register)
      0.9118 v hold4630/Y (BUFx4_ASAP7_75t_R)        (third of three hold buffers)
      1.1304 v _23857_/SN (FAx1_ASAP7_75t_R)         (bucket hash)
      1.1908 v u_ingress.g_entry[0].fields[3]$_DFF_P_/D
      0.0711   slack (MET)

    Startpoint: req_addr[24] (input port clocked by core_clk)
      0.9821 ^ input external delay (500 ps after the reference register)
      1.2547 ^ _35511_/Y (XOR2x2_ASAP7_75t_L)        (fold of the slice number)
      1.4124 ^ u_request_input.u_skid.count[0]$_DFF_P_/D
      0.0498   slack (MET)

#### The 1 GHz grade

Run release-1-2. The slice's setup path is B0's bucket hash, and the top's the slice-select fold, now in SLVT cells.

| level | check | path | slack |
|---|---|---|---|
| slice | setup | `in_req_addr[30]` through three hold buffers and the bucket hash into `u_ingress.g_entry[0].fields[1]` | +33.4 ps |
| slice | hold | `in_wb_data[97]` into `u_data.wb_data[97]` | +7.9 ps |
| top | setup | `req_addr[5]` through the slice-select fold into `u_request_input.u_skid.count[0]` | +35.9 ps |
| top | hold | `mcrd_data[184]` into `u_read_data_receiver.buffer_data[184]` (`mc_clk`) | +6.5 ps |

    Startpoint: in_req_addr[30] (input port clocked by core_clk)
      0.6990 v input external delay (500 ps after the reference register)
      0.7987 v hold5076/Y (BUFx4_ASAP7_75t_R)        (third of three hold buffers)
      1.0203 v _23847_/SN (FAx1_ASAP7_75t_R)         (bucket hash)
      1.0782 v u_ingress.g_entry[0].fields[1]$_DFF_P_/D
      0.0334   slack (MET)

    Startpoint: req_addr[5] (input port clocked by core_clk)
      0.8160 v input external delay (500 ps after the reference register)
      0.9142 v _35491_/SN (FAx1_ASAP7_75t_SL)        (fold of the slice number)
      1.1617 ^ u_request_input.u_skid.count[0]$_DFF_P_/D
      0.0359   slack (MET)

## Documents

`doc/` holds Eider-HA interface, Eider-HA plan, Eider-HA design review and Eider-HA integration notes. `runs/`
holds the table of runs and a record of each run that decided something.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at both levels, the slice's flow through global
placement, equivalence of its netlist with the RTL, the early sign-off of both levels and the floorplan and scan
check of the placed slice. It prints `N passed, N failed` (13 minutes in run ci-22, commit 9ef9e95).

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
