=================================
Top ECO 2: hold on the frozen RTL
=================================

The top was laid out again from the frozen RTL and the slice's views of 01:45 (``make top-final top-picture``
into build/eider_ha-frozen, so that the whole sign-off then running on build/eider_ha kept its inputs). The route
left four router violations, the same four at the slices' out_wd_data[106] pins as before. On the extracted
wires the routed database missed hold on the memory-controller clock and three electrical limits, which sent the
ECO stage into its first real repair::

  before_hold_wns_mc_clk_ps -4.4
  before_hold_tns_ps -12.7
  before_electrical_violations 3
  [INFO RSZ-0046] Found 12 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 399 hold buffers.

The repair ran with the crosstalk cures off and to no margin, the unchanged cells locked. It changed 489 cells,
took the wires of 161 nets out and routed them again, and left the four violations where they were.

.. list-table:: Routed top before and after the ECO (extracted, flow timing)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Hold WNS, fast: core_clk / mc_clk (ps)
     - +7.7 / -4.4
     - +10.0 / +8.8
   * - Hold TNS (ps)
     - -12.7
     - 0
   * - Setup WNS, slow: core_clk / mc_clk (ps)
     - +31.6 / +135.9
     - +31.6 / +136.4
   * - Electrical violations
     - 3
     - 0
   * - Router violations
     - 4
     - 4

Not checked: this layout under the sign-off, which had no time left in this session; its final files are in
build/eider_ha-frozen/final and can be judged with ``-D final=build/eider_ha-frozen/final``.
