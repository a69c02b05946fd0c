=====================================
Release comparison, first runs
=====================================

Release 1.1 moves the frame of both levels, and the integration notes must list every difference from release 1.0.
The revision comparison cannot serve for this, because it fails on any difference and reports them record by
record. ``make compare-releases`` lists the final DEF of each level of two builds in the layout tool (the earlier
release's build named by ``RELEASE_FROM``, the current one by ``BUILD``, each top read with its own build's slice
abstract) and sums up the listings by the categories that the notes need: die and core, north pins by group, south
pins, macro and slice origins, supply straps by net and layer, and the top's power feed points from the sign-off
configuration of each release (``RELEASE_FROM_POWER`` and ``RELEASE_POWER``, each a file or ``REVISION:PATH``). It
writes ``build/checks/releases/releases.report`` and prints each category's count, with the lines of every category
that differs. Differences never fail it. It fails when a file is missing, when the layout tool cannot read a DEF,
and when a listing is cut short (its last line gives the record count), has a line that cannot be read or lists
another level.

The inputs of the first three parts were release 1.0's build of commit aacca8b, read in place, or copies and links
in this build folder. Each run of the target took about 5 s (four listings and the summary).

Release 1.0 A0 against release 1.0 B0
=====================================

B0 is laid out in A0's frame, so no category may differ. ``BUILD`` was a folder of links to B0's final DEFs and
slice abstract, and B0's feed points were read from ``aacca8b:signoff/eider_ha_b0.toml``::

  make compare-releases RELEASE_FROM=<release 1.0 build> BUILD=build/release-test/b0 \
      RELEASE_FROM_NAME=1.0-A0 RELEASE_NAME=1.0-B0 RELEASE_POWER=aacca8b:signoff/eider_ha_b0.toml

  ha_slice DIE AND CORE: 0 differences
  ha_slice PINS BY GROUP (x of pin centres, um): 0 differences
  ha_slice MACRO ORIGINS: 0 differences
  ha_slice SUPPLY STRAPS BY LAYER: 0 differences
  eider_ha DIE AND CORE: 0 differences
  eider_ha PINS BY GROUP (x of pin centres, um): 0 differences
  eider_ha MACRO ORIGINS: 0 differences
  eider_ha SUPPLY STRAPS BY LAYER: 0 differences
  eider_ha POWER FEED POINTS: 0 differences

The report gives 985 slice pins in eleven groups and 1,340 top pins in ten, besides the supply pins of each level, 4 and 12
macros, and the straps of every layer (for example 36 M9 straps of each rail at the top). The four listings are
the same, line for line after the header, as the revision comparison's listings of release 1.0. All 90 feed points
of each rail lie on an M9 strap of their rail in both layouts.

Changed copies
==============

Copies of B0's final DEFs and of release 1.0's top configuration were changed by hand, in the ways that release 1.1
is expected to differ:

- slice: die height cut from 115.290 to 109.620 um with every north pin moved down by 5.670 um, and ``scan_in[0]``
  moved 1.000 um east;
- top: ``req_addr[3]`` moved 2.430 um west, ``u_slice3`` moved 4.860 um west, and the east M9 VDD strap at x
  385.740 removed;
- feed points: the VDD point at (374.94, 10.8) moved to (385.74, 10.8), onto the removed strap, and the VSS point at
  (4.54, 183.6) removed.

The target exits 0 and names every change:

.. list-table:: Changed copies against release 1.0
   :header-rows: 1

   * - Change
     - Report line
   * - slice die
     - ``moved, width +0.000 height -5.670``, the north pins still found on the north edge in their groups
   * - ``scan_in[0]``
     - first x of the scan group 12.540 and 13.540, ``+1.000 (scan_in[0]), 1 of 11 moved``
   * - ``req_addr[3]``
     - first x of ``req_`` 2.604 and 1.134, ``-2.430 (req_addr[3]), 1 of 86 moved`` and ``req_: order along the
       edge changed for 4 pins``
   * - ``u_slice3``
     - origin 294.192 5.400 and 289.332 5.400, ``dx -4.860 dy +0.000``
   * - east M9 VDD strap
     - VDD M9 straps 36 and 35, ``removed at x 385.740``
   * - feed points
     - ``added: M9 385.74 10.8``, ``removed: M9 374.94 10.8``, ``off every VDD strap of tampered's layout: M9 385.74
       10.8``, and for VSS ``89`` points and ``removed: M9 4.54 183.6``

Nothing else was reported: 10 differences in all, the unchanged groups, macros and layers each reported as the same.

Inputs that cannot be compared
==============================

Each of these ends with exit status 1 (the script) or 2 (make) and names the fault:

.. list-table:: Failing inputs
   :header-rows: 1

   * - Input
     - Output
   * - top listing cut at 30,000 lines, no end line
     - ``eider_ha.cut.list is cut short: no end line``
   * - top listing cut at 20,000 lines, end line kept
     - ``eider_ha.gap.list is cut short: 19999 records, the end line gives 59871``
   * - a line of an unknown class in the slice listing
     - ``ha_slice.unknown.list:6: unparsed line 'strap VDD M9 385.740'``
   * - a pin line with a shape of three numbers
     - ``ha_slice.bad.list:101: unparsed pin shape 'M5 12.5 0.000'``
   * - the top's listing given as the slice's
     - ``eider_ha.from.list: lists eider_ha, not ha_slice``
   * - feed points from ``nosuchrevision:signoff/eider_ha.toml``
     - ``fatal: invalid object name 'nosuchrevision'``
   * - feed points from the slice's configuration, which has none
     - ``signoff/ha_slice.toml: no [power] sources``
   * - a feed point of two numbers in a copy of the top's configuration
     - ``sources.VDD holds an entry that is not [layer, x, y]``
   * - ``make compare-releases`` without ``RELEASE_FROM``
     - ``RELEASE_FROM must name the build folder of release 1.0``
   * - ``RELEASE_FROM`` a folder without layouts
     - ``not built:`` with the three missing files
   * - the slice DEF cut at 15 MB
     - the layout tool's error on reading the DEF, and ``no listing of .../ha_slice.def``

The listing faults were given to the script directly, since the target writes its listings afresh on every run. A
failed run removes the report of the run before it, so that no old report is read as new.

Release 1.0 against release 1.1
===============================

The first build of release 1.1 was read from the build folder named for it, with its final DEFs and slice abstracts
of 20 December (A0's slice at 23:39 and top at 23:55, B0's at 23:58 and 00:05 on 21 December); the files were
unchanged between the start and the end of the runs. Its feed points were read at cfa3141, the main line when the
runs were made::

  make compare-releases RELEASE_FROM=<release 1.0 build> BUILD=build/release-1.1/a0 \
      RELEASE_POWER=cfa3141:signoff/eider_ha.toml

  ha_slice DIE AND CORE: 2 differences
  ha_slice PINS BY GROUP (x of pin centres, um): 16 differences
  ha_slice MACRO ORIGINS: 2 differences
  ha_slice SUPPLY STRAPS BY LAYER: 60 differences
  eider_ha DIE AND CORE: 2 differences
  eider_ha PINS BY GROUP (x of pin centres, um): 10 differences
  eider_ha MACRO ORIGINS: 12 differences
  eider_ha SUPPLY STRAPS BY LAYER: 388 differences
  eider_ha POWER FEED POINTS: 0 differences

Some lines of the report, as written::

    die   1.0: 0.000 0.000 389.880 194.940 (389.88 x 194.94)
          1.1: 0.000 0.000 385.020 192.510 (385.02 x 192.51)  moved, width -4.860 height -2.430
    mcwd_                  north  259  259  308.748  304.908  387.276  382.476  -4.800 (mcwd_valid), 259 of 259 moved
    clock                  south    2    2  191.772  187.452  289.116  284.796  -4.320 (mc_clk), 2 of 2 moved
    u_slice0                                             ha_slice                     5.184 5.400 R0         0.864 5.400 R0  dx -4.320 dy +0.000
    VDD  M9    STRIPE       36    35  removed at x 385.740; 35 kept with other extent or segments
    VDD  M6    STRIPE       19    18  added at y 4.872, y 15.672, y 26.472, y 37.272, y 48.072, y 58.872, y 69.672, y 80.472 and 10 more; removed at y 2.896, y 7.437, y 18.237, y 29.037, y 39.837, y 50.637, y 61.437, y 72.237 and 11 more
    the points are the same and every point lies on a strap of its rail in both layouts

The same run on B0 of both releases (``RELEASE_FROM`` release 1.0's B0 layout folder, feed points from
``eider_ha_b0.toml`` at aacca8b and cfa3141) gave a report that differs from A0's only in the folder and file names.
Release 1.1's A0 against its own B0 gave 0 differences in every category, as in release 1.0. The integration notes'
section on the changes from release 1.0 is filled from these reports.

.. list-table:: Release 1.0 against release 1.1, main figures
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - top die (um)
     - 389.88 x 194.94
     - 385.02 x 192.51
   * - slice die (um)
     - 90.00 x 115.29
     - 90.00 x 109.72
   * - largest move of a north pin of the top (um)
     - -
     - -4.800 (``mcwd_valid``), none east
   * - south pins and slices (um)
     - -
     - every one 4.320 west
   * - M9 straps (VDD, VSS)
     - 36, 36
     - 35, 36 (VDD at x = 385.74 removed)
   * - M8 straps (VDD, VSS)
     - 27, 27
     - 26, 27 (VDD at y = 193.34 removed)
   * - M6 straps of the top (each rail)
     - 19
     - 18, all at new places
   * - feed points (each rail)
     - 90
     - 90, the same, all on straps

Not done
========

Signal wiring and standard-cell places are not compared. Straps are matched by centre line, so a strap that keeps
its centre and changes width shows only as a strap kept with another extent, not as a move. The commit that built
release 1.1's layouts was not recorded with them, so the feed points were taken from the main line at the time of
the run, whose power sources have not changed since release 1.0.

Repeated on the build of run release-1-1 (commit fc79531, the release), A0 against release-1's A0 and B0 against
release-1's B0, from the working checkout at 41def29::

  RELEASE COMPARISON 1.0 against 1.1: 492 differences (ha_slice die and core 2, ha_slice pins by group 16,
    ha_slice macro origins 2, ha_slice supply straps by layer 60, eider_ha die and core 2, eider_ha pins by group 10,
    eider_ha macro origins 12, eider_ha supply straps by layer 388, eider_ha power feed points 0)

Both reports equal the ones above line for line, apart from the names of the build folders.

Pins that change layer
======================

The comparison groups pins by prefix and reports the x of their centres; the layers were counted apart. The 462
slice pins that change between M3 and M5 were traced with ``make slice-edge-slots`` (commit 6932dd1), which counts
the free pin slots of the north edge by layer as the floorplan's pin placement finds them. It ran on the slice's
floorplan at main and, with the same script copied in, on a floorplan rebuilt from release 1.0's commit aacca8b
(``make slice-floorplan``, 21 December)::

  release 1.0:  EDGE SLOTS M3: 918 free slots, 519 north pins
                EDGE SLOTS M5: 786 free slots, 453 north pins
                EDGE SLOTS total: 1704
  release 1.1:  EDGE SLOTS M3: 923 free slots, 531 north pins
                EDGE SLOTS M5: 790 free slots, 441 north pins
                EDGE SLOTS total: 1713

The pins are spread evenly, in order, over the slots of both layers together, whose tracks alternate along the edge.
Nine more slots lengthen the spread's step, so pins move by a few slots towards the east, and a pin moved by one
slot stands on the other layer. Both releases route clean with their pins. The script fails when the database
cannot be read (tried on a missing file).
