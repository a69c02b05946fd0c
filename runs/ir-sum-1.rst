===================================
IR drop over the levels, first look
===================================

The drops of the slice and the top add, and the specification allows 3% per rail for the two
together. The slice's last whole sign-off gave 0.38043% (VDD) and 0.35271% (VSS). The top's first
whole sign-off, on its first routed database, was still running at the time of this record; its IR
step had finished with these worst drops, both at the register files of the top's write-data
buffer::

    Percentage drop  : 15.92 %     (VDD, 111 mV, u_write_data_buffer.g_macro[3] at 383.04, 180.29 um)
    Percentage drop  : 16.28 %     (VSS, 114 mV)

.. list-table:: Static IR drop by level (worst node)
   :header-rows: 1

   * - Rail
     - Slice
     - Top
     - Sum
     - Limit
   * - VDD
     - 0.380%
     - 15.92%
     - 16.30%
     - 3%
   * - VSS
     - 0.353%
     - 16.28%
     - 16.63%
     - 3%

The top misses its own 2.5% by far, at the same kind of macro that held the slice over its limit:
the register files draw their current along M4 bars, and the top's 10.8 um straps cross each of
them at most once. The slice's cure (its own M5 straps over each register file's middle, clear of
the pin edge, and V4 kept off the pin edge) applies there too.

Not checked
===========

``make check-ir-sum`` needs the top's ``report.json``, which the running sign-off had not yet
written, so the sum above was taken by hand from the top's IR log. It is to be run again once the
top's grid is changed.
