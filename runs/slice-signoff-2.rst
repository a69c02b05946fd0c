===================================
Slice sign-off with its new grid
===================================

The slice was built again with the register-file grids and signed off as a whole
(``signoff run signoff/ha_slice.toml -j 4 --record``). Layout, timing, power and IR drop passed,
with the bench's workload as activity::

    PASS  slack        36 of 36 items passed, 387 s
    PASS  routing      6 of 6 items passed, 518 s
    PASS  ir           2 of 2 items passed, 1364 s
    PASS  drc          3 of 3 items passed, 1804 s
    PASS  gatesim      22 of 22 items passed, 1799 s
    SIGNOFF FAIL ha_slice (not signed off): 25 passed; failed: mutants, rtl

.. list-table:: Whole sign-off of the slice, before and after
   :header-rows: 1

   * - Figure
     - Before (5.4 um grid)
     - After (register-file grids)
   * - Setup slack, func, SS (ps)
     - +61.9
     - +80.4
   * - Hold slack, worst corner (ps)
     - +8.3
     - +10.1
   * - IR drop VDD, VSS
     - 1.00%, 0.91% (alone, power and ir)
     - 0.30%, 0.29%
   * - Power (mW)
     - 32.0
     - 32.0
   * - Router violations, DRC
     - 0, 0
     - 0, 0
   * - Cells placed
     - 23,262
     - 22,937
   * - bench, gatesim, coverage
     - failed with the edited bench
     - pass (14, 22 and 3 items)

Two checks failed, neither of them on the layout:

- ``rtl``: the slice's RTL changed while the run went on, and the check compares the netlist with the
  RTL as it then stood. The new registers ``u_slots.owner_dirty[*]`` have no partner in the netlist,
  and every difference comes through them::

      fail registers: 32 of 4387 registers' next states differ from the RTL: u_slots.answered[0] ...
      note: 16 registers of the RTL have no partner: u_slots.owner_dirty[14], ...

  The slice is rebuilt from the new RTL and signed off again.

- ``mutants``: 21 of 30 mutants drawn over all modules were caught (70%, at least 85% asked). The
  survivors sit in the entries' forwarding holds, the slots' allocation and the data path's reset
  branches, which the testbench reaches but does not tell apart. They are answered with tests.

The run wrote the slice's figures to ``runs/signoff.csv``, against which later runs are compared.

Not checked
===========

Flat timing with the top, the top's scan chains through the slices and the IR drop summed over the
levels wait for the top's routed database.
