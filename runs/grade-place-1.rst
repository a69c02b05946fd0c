=====================================================================
Grade place 1: B0's paths at 1000 ps and the grade's first layouts
=====================================================================

The 1 GHz grade places and routes B0's synthesized netlists again in B0's frame. Before any change we timed B0's own
layouts with the grade's constraints, to see which paths lose the 111 ps of the shorter period and why. We then laid
the grade out five times, each run changing what the one before had shown. Every run was on the working build. The
last run (grade-5) used the flow of commit 87d7473, and the clean-checkout sign-off of release 1.2 builds the same.

B0's paths at 1000 ps
=====================

``make grade-path-classes`` times a level at the slow corner (SS, 0.63 V, 100 C) with the grade's functional
constraints: scan flops and clock gates in the netlist, 5% OCV on cells and nets, 10% on the macros, 35 ps setup
uncertainty on ``core_clk`` and 40 ps on ``mc_clk``, and the specification's port budgets in picoseconds. The placed
databases (3_place) have ideal clocks and the placement's wire estimate, and the routed ones (final) their tree and
their extracted SPEF. B0's layouts are those of run release-1-1-1, which this build repeated byte for byte.

.. list-table:: Worst setup slack of each class of B0 at 1000 ps (ps, with the failing endpoints)
   :header-rows: 1

   * - Level
     - Class
     - Placed
     - Routed
     - Worst path when routed
   * - slice
     - ports in
     - +20.1
     - +5.7
     - ``in_req_addr[23]`` through the bucket hash into ``u_ingress.g_entry[0].fields[3]``
   * - slice
     - ports out
     - +110.3
     - +56.0
     - ``u_data.out_wd_data[96]`` to its port
   * - slice
     - bucket loop
     - +109.4
     - +59.4
     - ``u_bucket.s1_bucket[0]`` to ``u_bucket.bucket_valid[23]``
   * - slice
     - registers
     - -15.7 (5)
     - -43.3 (182)
     - ``u_entries.write_sent[1]`` to ``u_entries.comp_queued[47]``
   * - slice
     - macros out
     - +6.5
     - -16.7 (6)
     - the bucket table's read data to ``u_entries.forward_hold[19]``
   * - slice
     - macros in
     - +50.0
     - +14.6
     - ``u_data.wb_index[0]`` to the line buffer's address
   * - top
     - core ports in
     - -26.7 (1)
     - -64.8 (12)
     - ``req_addr[24]`` through the slice-select fold into ``u_request_input.u_skid.count[0]``
   * - top
     - core ports out
     - +190.1
     - +187.5
     - ``u_snoop_merge.snp_req_addr[17]`` to its port
   * - top
     - MC ports in and out
     - +199.5, +258.4
     - +168.4, +223.8
     - ``mcwd_ready`` into the write-data sender's line count
   * - top
     - slice ports in and out
     - +203.2, -24.7 (1)
     - +38.1, +62.8
     - ``u_request_input.u_skid.out_payload[50]`` to ``u_slice3/in_req_addr[4]``
   * - top
     - registers
     - -24.7 (1)
     - -10.5 (3)
     - ``u_mc_request_arbiter.g_queue[2].read_pointer[1]`` to ``g_lines[2].owed[4]``
   * - top
     - register files out and in
     - +424.0, +26.5
     - +390.0, +27.8
     - ``rsp_ready`` into the read-data buffer's read enable
   * - top
     - crossings core to MC, MC to core
     - +699.2, +377.3
     - +632.4, +405.4
     - ``u_record_crossing.entry[1][1]`` to ``u_answer_steer.mc_error``

Two classes carry the loss. Paths between the slice's registers (the entries' state and the bucket table's read
data) miss by up to 43 ps on 188 endpoints, and the top's request inputs miss by up to 65 ps through the
slice-select fold. The bucket loop keeps 59 ps, the crossings keep hundreds, and no MC-domain path is near. B0 uses
RVT and LVT cells only, so every failing class has SLVT swaps of its own cells as a first lever, which keep the
footprint and the placement. No class needed sizing beyond what the repair does, a new placement region for the
bucket loop or a change of the RTL.

The grade's runs
================

Setup repair may choose SLVT cells after placement, after the tree, on the global routes and in the ECO rounds, and
only on endpoints with negative slack. Hold repair takes RVT cells alone. Slack figures are the flow's, on extracted
wires, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from the run before
     - Result
   * - grade-1
     - first layout
     - Slice closed (+63.2 / +1.3 ps). The top stopped in its tree stage (ODB-0372): lifting the bar on SLVT cells
       for setup repair had lifted the platform's bars on them too, so the repair had made an output buffer an
       SLVT ``HB1xp67``, which the scan reorder did not take for a buffer.
   * - grade-2
     - the platform's bars kept during setup repair
     - Slice +102.9 / +10.0 ps, SLVT 8.8%. Top -8.0 / +8.5 ps: ``req_opcode[1]`` into ``u_request_input.u_skid.count[0]``
       behind three hold buffers, with that register clocked 82 ps before the mean. The reset bound missed by 21.9 ps
       (see below).
   * - grade-3
     - reset synchronizers held in the south channel beside their pins
     - Reset +0.1 ps, core setup +28.0 ps, but the tree reached down to the die's edge for the two synchronizers and
       every register's latency rose by about 30 ps (mean 497 ps at the tree stage, against 466 ps for B0, whose
       check read 444 ps against the 450 ps budget). We did not run the check on it.
   * - grade-4
     - top register trees in LVT, synchronizers at the strip's foot above their pins
     - Mean latency 351 ps, reset +84.4 ps, top +24.4 / +11.2 ps. The clock tree check failed on two figures: slices 1
       and 2 came 12.1 and 11.5 ps after the strip's registers at SS and 11.0 and 10.6 ps before them at FF (budget
       10 ps), because the slices' RVT trees slow down more with the corner than the strip's LVT tree.
   * - grade-5
     - slice tree in LVT as well
     - Slice insertion 167.0 ps at SS and 102.1 ps at FF (216.4 and 120.3 in RVT), slice +28.7 / +5.6 ps, top
       +32.0 / +9.6 ps. Clock tree check 0 of 38 figures outside budget in both modes at both corners, strip
       insertion 295.1 ps at SS.

The reset bound. The reset pins keep their domain's 500 ps budget, counted from the register with the mean clock
arrival, and their bound of one core period ignores clock latency, as the sign-off asks of an asynchronous input.
With the strip's tree at 474 ps, the pin's arrival is 974 ps, which leaves 26 ps and the synchronizer's recovery time
(about 20 ps) for the wire. In grade-2 the synchronizers stood in the strip 145 um from the pin, behind 70 ps of wire
and buffers. Moving them to the pin (grade-3) cost every register 30 ps of latency, so grade-4 shortened the tree
instead, which is what sets the pin's arrival, and held the synchronizers only at the strip's foot. At 900 MHz the
same bound leaves 137 ps, which is why B0 met it with the synchronizers anywhere in the strip.

The grade's placement
=====================

.. list-table:: Worst setup slack of each class at the grade's placement (grade-5, ps)
   :header-rows: 1

   * - Level
     - Class
     - Slack
     - Worst path
   * - slice
     - ports in, ports out
     - +84.6, +154.3
     - ``core_rst_n`` into ``u_issue.out_mcreq_addr[22]``
   * - slice
     - bucket loop
     - +130.1
     - the bucket table's read data to ``u_bucket.bucket_valid[125]``
   * - slice
     - registers, macros out, macros in
     - +67.2, +69.5, +112.7
     - ``u_data.wd_credits[0]`` to ``u_data.job_index[0]``
   * - top
     - core ports in, out
     - +60.8, +225.2
     - ``req_addr[5]`` into ``u_request_input.u_skid.count[0]``
   * - top
     - MC ports in, out
     - +176.2, +269.0
     - ``mcreq_ready`` into the write-data sender's line entries
   * - top
     - slice ports in, out
     - +229.5, +115.8
     - ``u_slice3/out_snp_valid`` into the snoop merge's queue
   * - top
     - registers
     - +43.2
     - ``u_config.requests[0]`` to ``u_config.requests[29]``
   * - top
     - crossings core to MC, MC to core
     - +642.4, +358.3
     - ``u_record_crossing.entry[0][7]`` to ``u_answer_steer.slice_valid[0]``

No class misses at placement; the slice's placement needed no SLVT cell at all.

Strip and global route
======================

The strip's cut count (Eider-HA plan, section Strip height) ran after every placement and would have stopped the
flow above 100%. The worst cut used 1,680 of 1,815 usable tracks (93%) in grade-1, 1,705 (94%) in grade-4 and 1,644
(91%) in grade-5 (grade-2 and grade-3 were not counted), at x = 237 to 243 um, against 1,716 (95%) in release 1.1. Counted the same way on grade-5's final
layout it is 1,666 (92%) at x = 241 um. The final global route of both levels ended with no overflow (the top's
stage stops on any), and the detailed route left no violation.

SLVT share
==========

.. list-table:: Cells by threshold voltage at each stage of grade-5
   :header-rows: 1

   * - Level and stage
     - Cells
     - RVT
     - LVT
     - SLVT
     - SLVT share
   * - slice, placement
     - 22,569
     - 14,425
     - 8,144
     - 0
     - 0.00%
   * - slice, tree
     - 23,245
     - 20,114
     - 2,559
     - 572
     - 2.46%
   * - slice, route (final)
     - 23,665
     - 21,173
     - 2,182
     - 310
     - 1.31%
   * - top, placement
     - 36,405
     - 33,644
     - 2,056
     - 705
     - 1.94%
   * - top, tree
     - 36,939
     - 33,819
     - 2,511
     - 609
     - 1.65%
   * - top, route and ECO (final)
     - 38,189
     - 34,774
     - 2,847
     - 568
     - 1.49%

The share falls after the tree stage in both levels; we did not trace which later repair changed those cells. In
grade-2, with the slice's tree in RVT, the slice ended at 8.8%.

Not checked here
================

These are the flow's figures on the working build. The sign-off figures of the grade come from the clean-checkout
run of release 1.2. The class report times each level alone, so paths across the slice boundary are seen from one
side at a time.
