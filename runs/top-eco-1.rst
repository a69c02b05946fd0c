================================
Top ECO 1: crosstalk cures again
================================

The ECO stage was first tried on a copy of a routed top (top-route-4's database, four router violations
left), with parasitics extracted from it. The routed top met setup and hold at both corners, so only the
electrical limits sent it into repair. The electrical repair found slews over the limit, but it also cured
crosstalk over the slices again, as at top-route-1::

  [INFO RSZ-0034] Found 274 slew violations.
  [INFO RSZ-9972] Found 3581 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 4041 buffers in 3896 nets.
  [INFO RSZ-0032] Inserted 3534 hold buffers.

The route of the touched nets then ran for 17 minutes and ended with 8,405 violations
(``16672 to 9078 in 16 passes``).

The ECO now turns the crosstalk cures off before its electrical repair (``set_signoff_parts -noise_cures 0``).
On the same database the repair then found 13 slews over the 320 ps limit, most on ``in_req_addr`` of slice 2
and on repeaters of the write-data bus, and mended all of them with 7 buffers and 7 resized cells.

.. list-table:: Electrical repair on the routed top
   :header-rows: 1

   * - Figure
     - With crosstalk cures
     - Limits only
   * - Slew violations before / after
     - 274 counted by the repair / not reached
     - 13 / 0
   * - Buffers added
     - 4,041 and 3,534 for hold
     - 7
   * - Router violations after the ECO route
     - 8,405
     - see the stage's figures on the final database

Not checked in this trial: the route of the small ECO, which runs in the stage itself on the final database.
