=====================================
Revision comparison, first runs
=====================================

B0 must keep A0's outline, pin positions, macro placement and power grid. ``make check-revisions``
reads the final DEF of each level from two build folders (``REVISION_A0``, by default ``build``, and
``REVISION_B0``, by default ``build/b0``), lists it in the layout tool with the kit's LEFs (at the
top also that build's slice abstract) and compares the two listings. The comparison covers:

- every pin by name: layer and rectangle of each shape, the die edge it touches and its order
  along that edge;
- every macro (a block master): master, origin and orientation;
- the die and core areas;
- every special wire of the supply nets (layer, rectangle, shape type) and every via (type and
  position), with each via type described by its shapes per layer.

It fails on any difference, on a missing or unreadable DEF, on a listing that is cut short and on a
class with no records in either revision. B0 has no layout yet, so the default run stops with
``not built`` at both levels. The target is not part of ``make checks`` until B0 is laid out.

A0 against itself
=================

Both revisions were taken from copies of A0's built final DEFs and slice abstract. The run took
27 s.

.. list-table:: Records compared, A0 against A0
   :header-rows: 1

   * - Class
     - ha_slice
     - eider_ha
   * - area (die, core)
     - 2
     - 2
   * - pin
     - 987
     - 1342
   * - macro
     - 4
     - 12 (four slices, eight register files)
   * - supply wire
     - 5,180
     - 14,924
   * - supply via
     - 15,508
     - 43,573
   * - via type
     - 10
     - 19
   * - differences
     - 0
     - 0

Failing inputs
==============

Each bad input is a copy of A0's top DEF with one line changed, compared with
``make check-revisions-top REVISION_B0=...``. All three fail with exit 1 and name the change.

.. list-table::
   :header-rows: 1

   * - Change
     - Report
   * - pin ``req_valid`` moved 0.144 um east on the north edge
     - ``pin req_valid#0 differs`` (A0 ``M5 28.608 194.856 28.632 194.940 edge north order
       86``, B0 ``M5 28.752 ... order 87``) and ``pin snp_req_addr[0]#0 differs`` (order 87 to
       86), 2 differences
   * - register file ``u_write_data_buffer.g_macro[3]`` moved 0.864 um west
     - ``macro ... differs``, A0 ``fakeregfile_64x64 378.864 166.368 R0``, B0
       ``fakeregfile_64x64 378.000 166.368 R0``, 1 difference
   * - one VDD via between M7 and M8 removed
     - ``via VDD via7_8_544_2000_26_7_78_78 385.708 186.140 only in A0 (1 of 1)``, vias 43,573
       against 43,572, 1 difference

The other ways to fail were tried on the slice: a DEF cut off after 5 MB stops the layout tool
(``ODB-0421``, ``no listing of ...``), a listing without its last line gives ``is cut short``, a
listing without vias gives ``B0 has no via records``, and a missing listing fails every class.

Not covered
===========

B0 has not been laid out, so no comparison of the two revisions has been made. The check does not
compare signal routing, standard-cell placement or the macros' blockages, which B0's ECO may
change.
