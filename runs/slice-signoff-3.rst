==============================================
Slice sign-off on the settled credit RTL
==============================================

The slice was built from the RTL with the thermometer-coded credits and the slots' own snoop
results, and signed off as a whole (``signoff run signoff/ha_slice.toml -j 4``). The RTL check,
which the previous run lost to the RTL changing under it, passed, and so did every check of the
layout::

    PASS  rtl          6 of 6 items passed, 1547 s
    PASS  slack        36 of 36 items passed, 645 s
    PASS  ir           2 of 2 items passed, 1641 s
    PASS  drc          3 of 3 items passed, 1904 s
    FAIL  mutants      1 of 2 items passed, 2152 s
            fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
    FAIL  record       16 of 17 items passed, 0 s
            fail synth_cells: 19715, recorded as 18833 (within 377)
    SIGNOFF FAIL ha_slice (not signed off): 26 passed; failed: mutants, record

.. list-table:: Whole sign-off of the slice, two RTL revisions
   :header-rows: 1

   * - Figure
     - Previous run
     - This run
   * - Cells after synthesis
     - 18,833
     - 19,715
   * - Cells placed
     - 22,937
     - 23,415
   * - Setup slack, func, SS (ps)
     - +80.4
     - +90.2
   * - Hold slack, worst corner (ps)
     - +10.1
     - +10.1
   * - IR drop VDD, VSS
     - 0.30%, 0.29% (tracker)
     - 0.38%, 0.35% (clock leaf buffer at 36.6, 98.0 um)
   * - Power (mW)
     - 32.0
     - 32.1
   * - Router violations, DRC
     - 0, 0
     - 0, 0

The record failed only because the RTL grew by 882 cells (4.7%), which the recorded figure did not
know; the size check was run again with ``--record`` to renew it. The mutants check is the
testbench's: the same 21 of 30 are caught as before.

The worst IR drop moved from the tracker to a clock leaf buffer just east of the bucket table's
halo, where the core's straps stop at the table's grid. It stays 0.12% under the limit.

Once the testbench had its entries run, the mutants check alone
(``signoff run signoff/ha_slice.toml --only mutants``) passed on the same RTL: 26 of 30 over all
modules (86.7%, at least 85) and 19 of 20 in control logic (95%, at least 70).

Not checked
===========

The slice's views used by the top in this state were timed without wires (see the flat timing
record). They were written again after this run, from the same routed database. No whole run has
been made with both the new testbench and the renewed record, so the slice has not yet been seen to
give SIGNOFF PASS.
