=====================================
Slice outline from B0's measured size
=====================================

Release 1.0 sized the slice for B0 as A0's scan netlist plus 8% (411 rows, 90.00 x 115.29 um), and B0 started at
49.7%. These runs derive the outline again from B0's measured cells and lay A0 out in the new frame, in the working
checkout at the commits named, with ``make slice-final slice-abstract top-final`` at 8 threads unless stated.

Shape
-----

Both shapes were laid out to detailed routing in build folders of their own (commit 02c2d00 with the outline set by
hand), and judged at placement and global route.

.. list-table:: Slice shapes (A0)
   :header-rows: 1

   * - Outline (um)
     - Rows
     - A0 / B0 start
     - Setup after placement (ps)
     - Setup / hold after global route (ps)
     - Congested gcells, worst
     - Router violations
   * - 90.00 x 115.29 (release-1)
     - 411
     - 49.20% / 49.67%
     - +95.8
     - +67.2 / +10.8
     - 19, 1 over
     - 0
   * - 90.00 x 109.62
     - 390
     - 53.56% / 54.07%
     - +75.9
     - +50.1 / +9.8
     - 47, 2 over
     - 0
   * - 89.00 x 110.70
     - 394
     - 53.64% / 54.15%
     - +90.6
     - +51.8 / +11.1
     - 46, 3 over
     - 0

Both close. We keep the 90 um width: the north pins stay at the pitch of release 1.0, and the strip gets the 5.67 um
that the slice gives up, where the 89 um slice would leave the strip at its least height. The congestion sits in the
data path between the two line-buffer macros, as in release 1.0.

Route of the top
----------------

The top on the 109.62 um slice left 207 violations after detailed routing (84 shorts and 84 spacing markers on M5,
42 at each slice, the rest in the strip)::

  Violations left: 84 Metal Spacing on M5, 84 Short on M5, 5 Short on M2, 4 Lef58EolKeepOut on M2, ...
  violation type: Short  srcs: net:net11136 inst:u_slice0  bbox = (6.8160, 114.9330) - (6.8400, 115.0200) on Layer M5

Each short is a via from the one M6 track inside an M5 pin (0.06 um below the slice's north edge, which fell on an
M4 track of the top), whose M5 enclosure reaches 3 nm below the pin into the slice's obstruction. In release 1.0 the
edge lay 0.034 um above an M6 track. The die height is now raised to the next value 0.09 um above a multiple of
0.192 um (109.722 um, commit f556eca), which restores that phase to both the M4 and the M6 tracks, and the top routed
with no violation.

Rows beside the slices
----------------------

With the slices centred, the sign-off's placement check stopped without a verdict::

  error legal: check_placement gave no verdict
  RESULT 1 vector::_M_range_check: __n (which is 697) >= this->size() (which is 296)

The die is set by the row of slices now, and the 3.0 um side margins held no row once the 3 um halo was taken. The
core's rows then stood at 294 heights only, none over the slices. The crash stayed with the slices and the register
files deleted from the database, and went with rows added over the gap. The row of slices now stands at the core's
west edge, with 5.148 um east of it (commit 1eca01a), and the check passes (4 of 4 items).

M6 straps and the floorplan checks
----------------------------------

The M6 offset is derived from the frame (commit e50303e): 3.948 um, pairs 1.81 um clear of the pin edge, the last
pair 3.35 um below the core's north edge. The checks were run on three layouts (commit a2c0af8)::

  FLOORPLAN CHECK PASSED: start utilization A0 53.56%, B0 54.07% (measured), placed 0.575, 4403 scan flops on 5 chains
  TOP FLOORPLAN CHECK PASSED: A0 layout, slice start A0 53.56%, B0 54.07% (B0's cells in A0's core), ...,
    die 385.02 x 192.51 um, M6 straps 1.81 um clear of the pin edge, 1267 north pins, 43057 routed nets

On release-1's layouts (the 1.0 outline)::

  FLOORPLAN CHECK FAILED: start utilization A0 49.20%, B0 49.67% (measured), placed 0.525, ...
    B0 starts at 49.67%, not within 0.25 point of 54%
  TOP FLOORPLAN CHECK FAILED: A0 layout, slice start A0 49.20%, B0 49.67% (B0's cells in A0's core), ...
    slice B0 starts at 49.67%, not within 0.25 point of 54%

On the new frame's floorplan with the fixed offset of release 1.0 (6.513 um), written from a scratch copy::

  TOP FLOORPLAN CHECK FAILED: A0 layout, ..., M6 straps 0.00 um clear of the pin edge, 1267 north pins, 0 routed nets
    VDD M6 strap at y 115.293 to 115.581 um lies over the slices' pin edge (114.822 to 118.362 um)
    VSS M6 strap at y 114.909 to 115.197 um lies over the slices' pin edge (114.822 to 118.362 um)
    the top has no routed signal net

B0's cells at the start, from its synthesized slice with scan flops (``make b0-start-cells``): 19,877 cells,
3,037.947 um2, the same as B0's floorplan in release-1 (3,037.947 um2).

Strip
-----

``make top-cut-count`` on the placed top: worst cut at x = 237.00 um, 1,716 wires on 1,815 usable tracks (95%). The
placement stage's global route ended with 4 overflowing gcell edges (1 in release-1), the route stage's with none.

Hold of the slice and the top's clock root
------------------------------------------

The first whole sign-off of the new slice (commit cfa3141) passed every check but the record, with hold at +5.9 ps
at FF, on input ports behind the gated write-back staging group. The plan keeps 6 ps of hold in the slice for flat
timing, and the flow had read those paths 4 ps better than sign-off. The slice's hold margin went from 6 to 10 ps
(commit 5a30a5a), and sign-off then read hold +7.0 ps and setup +50.3 ps (``--only slack``).

The top built on that slice missed its reset pins' bound by 583 ps in the flow's report. The shorter slice's insertion
(254.9 ps at SS, 230.7 in release 1.0) left every slice late against the strip's registers, and the clock stage put a
delay buffer ahead of the register tree's root for each round. The list of root loads also held the slices' delay
buffers, so each buffer delayed both sides, nothing converged, and 21 buffers (700 ps) stood at the root. The
slices' delay buffers are now left out of that list (commit fc79531), and the top's flow timing came back to setup
+37.8 ps at SS and hold +12.5 ps at FF, with no violation after the ECO rounds.

.. list-table:: Top, flow figures at the final stage (SS setup / FF hold, ps)
   :header-rows: 1

   * - Layout
     - core_clk
     - mc_clk
     - Router violations
   * - release-1
     - +69.3 / +8.5
     - +168.4 / +9.9
     - 0
   * - centred slices, slice hold margin 6
     - +55.1 / +11.0
     - +131.3 / +15.2
     - 0
   * - slices at the west edge, slice hold margin 6
     - +28.7 / +9.3
     - +199.2 / +5.8
     - 0
   * - slice hold margin 10, root fix
     - +37.8 / +12.5
     - +144.4 / +13.7
     - 0 after the ECO rounds (1 after routing)

Not run here: the whole sign-off of the top on these layouts. Run release-1-1 gives the sign-off figures.

B0's strip skew
---------------

Run release-1-1 left one figure of the project's clock tree check open on B0: the strip's registers spread 35.3 ps at
the slow corner, against 35 ps. The working checkout reproduced it exactly (commit fc79531, ``make b0-layout``). The
extremes are two gated subtrees::

  early 424.40 ps  u_writeback_steer.u_skid.g_entry[1].payload[214]$_DFF_P_/CLK         (leaves of gate net _15250_)
  late  459.74 ps  u_write_data_intake.g_staging[1].u_staging.g_entry[0].value[130]$_DFF_P_/CLK  (clkbuf_leaf_1__15274_)

The tree builder reported the tree of core_clk at 35.7 ps of skew after building, with a bound of 30 ps that it
counts as passed. A bound of 25 ps, tried on both revisions from the clock stage on, changed nothing on A0 and left
B0 at 35.3 ps, with the register files now 14.6 ps early against 10 ps; it was not kept. The builder's bound is
therefore no lever on this spread. Balancing the gated subtrees on extracted wires, as the slices are trimmed, was
not tried in this session.

A probe on run release-1-1's B0 top, in memory and on its extracted wires, swapped the latest leaf buffer
(``clkbuf_leaf_1__15274_``, BUFx8) for a BUFx12: the spread fell from 35.3 to 34.3 ps, and the next latest
registers (the core reset synchronizer's leaf, 458.7 ps) then set it. Its parent buffer as a BUFx12 as well changed
nothing more. The earliest subtree cannot be slowed the same way, since the tree keeps BUFx8 as its smallest cell in
gated subtrees. Neither change was written into a database or tried through legalization and routing.

Clock gate trim on extracted wires (commit after the release)
-------------------------------------------------------------

The top's ECO rounds now measure the strip's register spread on the extracted wires at every balance corner, and
where it exceeds 33 ps (2 ps inside the budget), size the clock gate of the subtree that holds the earliest register
among the ICG cells of the kit, keeping the size that lowers the spread most. A gate of another size or threshold
changes that subtree alone. On a copy of B0's layout rebuilt in a scratch folder (the trim limit set to 30 ps
there, so that it would act in both rounds), the first round read 35.3 ps, as run release-1-1 did, and tried the
sizes::

  clock gate u_writeback_steer.u_skid.g_entry\[1\].u_gate.u_icg as ICGx8DC_ASAP7_75t_L: strip spread 35.3 ps
  clock gate u_writeback_steer.u_skid.g_entry\[1\].u_gate.u_icg as ICGx8DC_ASAP7_75t_R: strip spread 30.5 ps
  clock gate u_writeback_steer.u_skid.g_entry\[1\].u_gate.u_icg as ICGx5_ASAP7_75t_L: strip spread 32.6 ps
  clock gate u_writeback_steer.u_skid.g_entry\[1\].u_gate.u_icg as ICGx2_ASAP7_75t_R: strip spread 115.1 ps
  clock gate u_writeback_steer.u_skid.g_entry\[1\].u_gate.u_icg kept as ICGx8DC_ASAP7_75t_R: strip spread 30.5 ps

The RVT gate of the same size and footprint was kept, the ECO rerouted 30 changed cells' nets with no violation, and
the second round found 30.3 ps and changed nothing. The project's checks on that layout::

  CLOCK TREE PASS: eider_ha func slow, 0 of 38 figures outside budget        (strip skew 30.3 ps, was 35.3)
  CLOCK TREE PASS: eider_ha func fast / shift slow / shift fast, 0 of 38 figures outside budget
  FLAT TIMING PASS: eider_ha func slow, setup WNS 44.0 ps, hold WNS 29.7 ps   (44.8 and 29.7 in release-1-1)
  FLAT TIMING PASS: eider_ha func fast, setup WNS 299.1 ps, hold WNS 8.9 ps

A0 reads 28.8 ps in the flow's measure and is left as it is. Not run: a whole sign-off of either level with the
trim, and ``make signoff`` from a clean clone; release 1.1 (fc79531) stands without it.

The same B0 layout rebuilt in the working checkout, while a sign-off run loaded the machine, read 31.5 ps without any
trim. Its A0 clock stage had given a slightly different tree from the clean run's on the same placement (the netlist
after the clock stage differs; mc_clk's mean latency 318.7 against 318.5 ps), so the top's clock stage did not repeat
exactly there, and B0's spread lies between about 31 and 35 ps from run to run. The trim is meant to hold it under
the budget either way.
