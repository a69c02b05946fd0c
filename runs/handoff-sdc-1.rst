=====================================
Hand-off SDC 1: the helper as numbers
=====================================

The SDCs that ``make views`` copied into the views sourced the sign-off helper for ``at_mean_arrival``, which an
SoC's timer does not have. ``make views`` now writes one SDC for each level, mode and corner with the mean clock
arrival of each clock written in as a number, and ``make views-check-sdc`` holds each to the project's constraints
port by port. Both ran at commit fb58d1f on release-1's build of both revisions, which was only read, with the views
written into a build folder of their own and 4 threads::

  make views BUILD=<own folder> VIEWS_FROM=<release-1's build>
  make views BUILD=<own folder> VIEWS_FROM=<release-1's build>/b0/layout VIEWS_REVISION=B0

Each took a little over 2 minutes and passed all three checks (pins, the top's Liberty and the SDCs).

Cause
-----

We first wrote the budgets against the mean alone (an input's ``-max`` as budget + mean). On A0's slice at the slow
corner every port's slack then differed from the project's constraints by -20.6 to +21.4 ps. The timer reads the
helper's ``-reference_pin`` as the clock at that register with the on-chip variation derates applied, so an input's
latest data counts from the register's late arrival (271.79 ps) and its earliest from the early one (229.03 ps),
21.4 ps either side of the mean of 250.41 ps. The hand-off SDC therefore also carries the spread, half the
difference between late and early at the register nearest the mean, and counts each delay from mean plus or minus
spread as Eider-HA integration notes, section Hand-off SDC, tabulates.

That matched every input within 0.011 ps, but outputs stayed lower by up to 46 ps. At an output the reference
register is the capturing clock path, and the timer credits the clock reconvergence pessimism of the part of the
tree that it shares with the launching register. Per port, the difference was that credit to within 0.011 ps, and
no single number can carry it because it depends on the launching register. The check therefore compares the slacks twice: without the
credit they must agree within 1 ps, and with it (as the sign-off times) the hand-off may be lower but never higher.

Figures
-------

Mean arrival and spread at the registers, as written into the SDCs (ps); the shift mode gave the same numbers::

  A0 ha_slice core_clk  slow 250.41 / 21.38   typical 178.45 / 14.77   fast 137.85 / 11.15
  A0 eider_ha core_clk  slow 420.50 / 29.89   typical 300.57 / 20.99   fast 231.82 / 15.68
  A0 eider_ha mc_clk    slow 292.62 / 20.30   typical 209.83 / 15.16   fast 161.87 / 11.06
  B0 ha_slice core_clk  slow 280.60 / 23.12   typical 197.52 / 16.13   fast 150.84 / 11.49
  B0 eider_ha core_clk  slow 419.33 / 30.52   typical 298.50 / 19.87   fast 229.34 / 15.57
  B0 eider_ha mc_clk    slow 312.64 / 20.76   typical 224.06 / 14.95   fast 172.97 / 11.39

The register nearest the mean lay at most 0.004 ps from it. The check's lines for A0::

  HAND-OFF SDC PASS: ha_slice func slow, 984 ports, largest difference 0.002 ps without the credit; with it the
    hand-off is lower by at most 0.002 ps at inputs and 42.000 ps at outputs (tolerance 1.0 ps)
  HAND-OFF SDC PASS: eider_ha func fast, 1338 ports, largest difference 0.011 ps without the credit; with it the
    hand-off is lower by at most 0.005 ps at inputs and 23.868 ps at outputs (tolerance 1.0 ps)

.. list-table:: Hand-off less project slack (ps), func and shift alike
   :header-rows: 1

   * - Level, revision and corner
     - Ports
     - Largest difference without the credit
     - Inputs with the credit
     - Outputs with the credit
   * - ``ha_slice`` A0 slow
     - 984
     - 0.003
     - within 0.002
     - -42.0 to -15.0
   * - ``ha_slice`` A0 fast
     - 984
     - 0.010
     - within 0.010
     - -14.9 to -7.4
   * - ``ha_slice`` B0 slow
     - 984
     - 0.005
     - within 0.005
     - -46.0 to -15.9
   * - ``ha_slice`` B0 fast
     - 984
     - 0.005
     - within 0.005
     - -10.8 to -7.6
   * - ``eider_ha`` A0 slow
     - 1,338
     - 0.005
     - within 0.005
     - -36.7 to 0.0
   * - ``eider_ha`` A0 fast
     - 1,338
     - 0.011
     - within 0.011
     - -23.9 to 0.0
   * - ``eider_ha`` B0 slow
     - 1,338
     - 0.005
     - within 0.005
     - -42.3 to 0.0
   * - ``eider_ha`` B0 fast
     - 1,338
     - 0.003
     - within 0.003
     - -21.2 to 0.0

The ports are every port but the clock pins. In both files alike, the top's reset pins have no hold check (a false
path) and ``scan_en`` has no path where case analysis holds it (the top in both modes, the slice in shift).

Failures seen
-------------

In A0's views, ``core_clk_mean`` of ``ha_slice.func.slow.sdc`` was raised by 20 ps (250.41 to 270.41) and
``mc_clk_mean`` of ``eider_ha.shift.fast.sdc`` lowered by 20 ps (161.87 to 141.87) with sed, and
``make views-check-sdc`` ran again. It failed those two and passed the other six::

  core_rst_n: hold slack 48.021, hand-off 68.019 (higher, with the credit)
  core_rst_n: setup slack 87.039, hand-off 67.037 (without the credit)
  core_rst_n: hold slack 48.021, hand-off 68.019 (without the credit)
  (7 lines)
  ... 2896 more in .../views/A0/work/sdc/ha_slice.func.slow.compare.txt
  HAND-OFF SDC FAIL: ha_slice func slow, 984 ports, largest difference 20.002 ps without the credit; with it the
    hand-off is lower by at most 20.002 ps at inputs and 62.000 ps at outputs (tolerance 1.0 ps)
  (six PASS lines)
  mc_rst_n: setup slack 872.432, hand-off 892.442 (higher, with the credit)
  mc_rst_n: setup slack 872.432, hand-off 892.442 (without the credit)
  mcrd_data[0]: setup slack 5870.371, hand-off 5890.381 (higher, with the credit)
  mcrd_data[0]: setup slack 5870.371, hand-off 5890.381 (without the credit)
  mcrd_data[0]: hold slack 13.469, hand-off -6.534 (without the credit)
  (5 lines)
  ... 1702 more in .../views/A0/work/sdc/eider_ha.shift.fast.compare.txt
  HAND-OFF SDC FAIL: eider_ha shift fast, 1338 ports, largest difference 20.011 ps without the credit; with it the
    hand-off is lower by at most 20.003 ps at inputs and 30.705 ps at outputs (tolerance 1.0 ps)
  make: *** [mk/views.mk:150: views-check-sdc] Error 1

The views were then written again with ``make views``, which passed as above.

The comparison was also run by hand on copies of a slack file: with the line of ``out_wd_data[7]`` taken out it printed
``out_wd_data[7]: timed with one constraint file only`` and FAIL, with a slack replaced by a word it stopped on
``unread line``, and with the file absent on ``no slacks``, each with exit code 1. While the writer was being made, a
line of the top's constraints that uses ``$mc_chain`` stopped it with ``unread use of $mc``, the guard against any use
of the helper's result that it cannot rewrite; the match was then limited to whole names.

Not checked
-----------

- The typical corner's SDCs are written but not compared, as the sign-off times only the slow and fast corners.
- The SDCs keep the project's Tcl (``foreach``, ``expr``, ``get_ports -filter``), which the flow's timer reads. No
  other timer has read them.
- The numbers hold for the layout they were measured on. Views of a new layout need ``make views`` again.
