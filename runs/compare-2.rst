=================================
Compare 2: A0 and B0 side by side
=================================

``make check-revisions`` compared A0's final layouts (built from 86cd1e8, the layout that run clean-5 rebuilt from a
clean checkout) with B0's (``make b0-layout`` at 3460855, B0's netlists laid out in the frame read from those A0
layouts). Pins with their layer, shape, edge and order, macros with master, place and orientation, die and core,
and every supply wire and via of the grid were listed from each final DEF and compared. There is no difference at
either level::

  REVISION COMPARISON ha_slice
    class           A0        B0  differences
    area             2         2            0
    pin            987       987            0
    macro            4         4            0
    wire          5180      5180            0
    via          15508     15508            0
    viatype         10        10            0
  REVISION COMPARISON ha_slice PASSED: 0 differences, 0 faults
  REVISION COMPARISON eider_ha
    class           A0        B0  differences
    area             2         2            0
    pin           1342      1342            0
    macro           12        12            0
    wire         14924     14924            0
    via          43573     43573            0
    viatype         19        19            0
  REVISION COMPARISON eider_ha PASSED: 0 differences, 0 faults

The check was seen to fail on a moved pin, a moved register file and a removed supply via (run compare-1). Signal
wiring and standard-cell places are not compared, since B0 replaces every standard cell.
