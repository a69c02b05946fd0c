============================
Clock tree across the levels
============================

The new clock tree check (``make check-clock-tree``) was run on the top and slice built from the main branch at
1ee58f4, their final netlists and SPEF copied to the run's own build folder. The top's netlist and SPEF were read
flat with the slice's own under ``u_slice0`` to ``u_slice3``, in both modes at the slow and fast corners, with the
budgets of Eider-HA plan, section Clock tree. It took 26 s on 4 threads for the four sessions::

    CLOCK TREE FAIL: eider_ha func slow, 7 of 38 figures outside budget
    CLOCK TREE FAIL: eider_ha func fast, 2 of 38 figures outside budget
    CLOCK TREE FAIL: eider_ha shift slow, 7 of 38 figures outside budget
    CLOCK TREE FAIL: eider_ha shift fast, 2 of 38 figures outside budget

Shift mode gives the same arrival at every pin as functional mode to 0.1 ps at both corners, because it opens the
clock gates without changing the tree. The table gives both modes.

.. list-table:: Clock arrival by group (ps), with the offset from the mean of the strip's registers of its clock
   :header-rows: 1

   * - Clock, area, group
     - Pins
     - Mean, slow
     - Earliest to latest, slow
     - Offset, slow
     - Mean, fast
     - Earliest to latest, fast
     - Offset, fast
   * - ``core_clk`` strip, registers (plain and gated)
     - 11,291
     - 384.6
     - 362.9 to 445.9
     - 0
     - 209.0
     - 196.1 to 255.6
     - 0
   * - ``core_clk`` strip, plain registers
     - 2,545
     - 377.9
     - 365.3 to 399.6
     - -6.7
     - 202.7
     - 196.4 to 208.7
     - -6.3
   * - ``core_clk`` strip, gated registers
     - 8,746
     - 386.6
     - 362.9 to 445.9
     - +2.0
     - 210.9
     - 196.1 to 255.6
     - +1.8
   * - ``core_clk`` strip, register-file pins
     - 8
     - 361.5
     - 346.4 to 369.3
     - -23.2
     - 204.8
     - 192.0 to 211.3
     - -4.2
   * - ``core_clk`` ``u_slice0``, registers
     - 4,403
     - 379.4
     - 369.4 to 389.1
     - -5.3
     - 209.0
     - 203.0 to 216.9
     - 0.0
   * - ``core_clk`` ``u_slice1``, registers
     - 4,403
     - 395.7
     - 385.7 to 405.4
     - +11.1
     - 210.2
     - 204.1 to 218.1
     - +1.1
   * - ``core_clk`` ``u_slice2``, registers
     - 4,403
     - 397.0
     - 387.1 to 406.8
     - +12.4
     - 211.0
     - 204.9 to 218.9
     - +2.0
   * - ``core_clk`` ``u_slice3``, registers
     - 4,403
     - 381.2
     - 371.2 to 390.9
     - -3.5
     - 210.4
     - 204.3 to 218.3
     - +1.3
   * - ``core_clk`` each slice, register-file pins
     - 4
     - 375.8 to 393.5
     - spread 9.0 in each
     - -8.8 to +8.9
     - 206.4 to 208.4
     - spread 4.9 in each
     - -2.6 to -0.6
   * - ``core_clk`` each slice, RAM pins
     - 2
     - 385.7 to 403.4
     - spread 5.3 in each
     - +1.1 to +18.8
     - 208.9 to 210.9
     - spread 2.7 in each
     - -0.1 to +1.9
   * - ``mc_clk`` strip, registers (plain and gated)
     - 896
     - 274.7
     - 268.2 to 287.1
     - 0
     - 155.7
     - 151.2 to 161.2
     - 0
   * - ``mc_clk`` strip, register-file pins
     - 8
     - 294.0
     - 236.2 to 330.5
     - +19.3
     - 162.5
     - 132.3 to 181.5
     - +6.8

Every slice has 2,375 plain and 2,028 gated registers, whose means lie within 0.5 ps of each other at both corners.
Within each slice the register files sit 3.5 ps (slow) and 2.6 ps (fast) before the slice's registers, and the RAMs
6.4 ps after and 0.1 ps before. These are the figures outside their budgets, from the slow corner's report and then
the fast corner's::

    FAIL core_clk strip registers skew: +83.0 ps, budget 35 ps
    FAIL core_clk strip regfiles from strip registers: -23.2 ps, budget 10 ps
    FAIL core_clk u_slice1 registers from strip registers: +11.1 ps, budget 10 ps
    FAIL core_clk u_slice2 registers from strip registers: +12.4 ps, budget 10 ps
    FAIL core_clk strip registers mean insertion: +384.6 ps, budget 350 ps
    FAIL mc_clk strip regfiles skew: +94.3 ps, budget 40 ps
    FAIL mc_clk strip regfiles from strip registers: +19.3 ps, budget 10 ps
    FAIL core_clk strip registers skew: +59.5 ps, budget 35 ps
    FAIL mc_clk strip regfiles skew: +49.2 ps, budget 40 ps

Every figure inside a slice passes. The top's clock script balanced the slices to within 7 ps of its registers at
the slow corner on placement estimates, and the extracted wires leave slices 1 and 2, nearest the clock pin, 11 and
12 ps late.

Hold repair of the top
======================

The layout carries 10,497 hold buffers. The layout logs count 6,574 from the repair behind the tree and 3,922 from
the repair on global routes. At the fast corner, where hold is closed, the slices sit within 2.0 ps of the strip's
registers and the register files of ``core_clk`` 4.2 ps before them, so neither explains the buffers. Each hold
buffer was followed to the endpoint that it serves, and that endpoint's worst hold path to its startpoint, in a
session like the check's at the fast corner.

.. list-table:: Hold buffers by the path they pad
   :header-rows: 1

   * - Path
     - Buffers
   * - Scan hop into a strip register (``SI``)
     - 6,993
   * - of which into the response mux queues
     - 3,797
   * - of which into write-data staging queues 0 and 1
     - 1,985
   * - Input port to its register (``wb_data`` 1,488, ``mcrd_data`` 583, ``req_`` 259)
     - 2,530
   * - Strip register to strip register, data
     - 716
   * - Slice 1 output to a strip register
     - 258

Most buffers pad scan hops, and the strip's tree causes them in two ways. Write-data staging queues 0 and 1 have
their registers at 229.5 and 242.2 ps mean at the fast corner against 209.0 ps for the strip, and 823 of their 1,036
registers arrive more than 10 ps after the strip's mean. Three of their four clock gates take the clock at 171 to
172 ps and drive subtrees about 60 ps deep, so the 257 registers behind each average 239.5 to 245.5 ps, while the
gates of queues 2 and 3 that take the clock as late drive subtrees of about 29 ps. In the response mux queues the
entries' gates take the clock from different branches (119.8 to 144.8 ps at the gates), so two entries of one queue
share little of the tree. On the worst hop traced, the launching register sees the early edge at 187.7 ps and the
capturing one the late edge at 224.1 ps, of which 12.4 ps come back as shared path, and the hop needs padding. After
the repair these hops show +32 ps of hold slack at the fast corner. The input ports' buffers follow from their zero
minimum input delay counted from the mean, not from the tree.

Failing input
=============

The check was run on a copy of the slice's netlist without one leaf buffer of its tree (``clkbuf_leaf_3_core_clk``),
func mode at the fast corner (``make check-clock-tree CHECK_SLICE_FINAL=build/bad FLAT_MODES=func
FLAT_CORNERS=fast``). It failed with make's exit status 2::

    FAIL 2544 clock pins without a single clock arrival, first u_slice0/u_data.job_index[0]$_DFFE_PP_/CLK (registers, clocks: )
    CLOCK TREE FAIL: eider_ha func fast, 3 of 39 figures outside budget

Not checked
===========

The typical corner was not run. The whole ``make checks`` was not run here, only this check through its loop
(``make checks CHECK_TARGETS=check-clock-tree``). The arrival at the register-file and RAM pins rests on their
typical-only views for the pin load, so those figures are estimates. The budgets were not changed to meet the layout,
and the misses above stand in the pending list under ``clock_tree``.
