=====================================================
Reconvergence credit at B0's ``scan_out[25]``
=====================================================

The hand-off SDC check of release 1.1.1 found B0's top lower than the project's constraints at ``scan_out[25]`` by
54.7 ps at the slow corner, against 20.6 ps at the same port in release 1.1. The whole difference is the credit for
clock reconvergence pessimism, which the project's constraints earn at an output and the hand-off SDC cannot carry.
Release 1.1.1 changed B0's top only by the clock gate trim of its ECO rounds, and the trimmed gate's subtree does not
drive the port, so we timed the port again on both releases to find where the credit is taken.

What was run
============

``make views-port-crpr`` times one port of a level with the project's constraints exactly as
``make views-check-sdc`` does: the final layout and the slice abstract of ``VIEWS_FROM``, the views' SPEF of the
corner, ``constraints/eider_ha.MODE.sdc`` and 4 threads. It reports the worst setup and hold paths to the port with
``-format full_clock_expanded``, then reads the setup report and prints the launching register, the register at the
end of the capture clock path (the reference register of the port's budget) and the last pin that both clock paths
pass, with the launch path's late and the capture path's early arrival there. It stops when late less early at that
pin differs from the credit in the report by more than 0.01 ps. Both releases' builds were read in place (release 1.1
at fc79531, release 1.1.1 at 4457cae), with the reports written into a build folder of our own::

  make views-port-crpr VIEWS_REVISION=B0 VIEWS_FROM=<release build>/b0/layout \
      VIEWS_DIR=<release build>/views/B0 CRPR_MODE=shift     (and CRPR_MODE=func)

Each call took about 5 s for the slow and fast corners together, in under 0.8 GB. The constraints and the timing
scripts are the same at both commits. We also listed the clock arrival of every rising-edge core register at the slow
corner in a scratch script, as the hand-off SDC writer measures them, to see how the reference register is chosen.

Paths
=====

Both modes give the same path, the same reference register and the same credit at each corner (shift only adds the
longer period and the 4,000 ps budget). The launching register is
``u_response_mux.g_queue[2].u_queue.g_entry[0].value[260]`` in both releases, with the same clock path and the same
data path through ``rebuffer10975`` and ``output8582``. Its clock reaches the register at 481.33 ps late in release
1.1 and 481.35 ps in 1.1.1, and the data reaches the port at 834.8 and 835.7 ps. Only the capture clock path changed.
Its end, in the functional mode at the slow corner::

  release 1.1
     2   62.156 1243.646 ^ clkbuf_1_0_0_core_clk/Y (BUFx8_ASAP7_75t_R)
     3   57.089 1309.334 ^ clkbuf_2_0_0_core_clk/Y (BUFx12_ASAP7_75t_R)
     ...
     6   31.986 1480.912 ^ u_request_input.u_skid.g_entry[1].u_gate.u_icg/GCLK (ICGx5_ASAP7_75t_L)
    15   41.580 1523.286 ^ clkbuf_leaf_2__15248_/Y (BUFx8_ASAP7_75t_R)
          0.484 1523.770 ^ u_request_input.u_skid.g_entry[1].payload[78]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        -35.000 1488.770   clock uncertainty
         20.650 1509.420   clock reconvergence pessimism
                 174.629   slack (MET)

  release 1.1.1
     7   54.247 1369.182 ^ clkbuf_leaf_1_core_clk/Y (BUFx12_ASAP7_75t_R)
     4   39.397 1413.372 ^ u_response_mux.g_queue[2].u_queue.g_entry[0].g_gated.u_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_R)
     7   52.585 1472.605 ^ clkbuf_2_3__f__15256_/Y (BUFx8_ASAP7_75t_R)
    11   44.373 1518.104 ^ clkbuf_leaf_21__15256_/Y (BUFx8_ASAP7_75t_R)
          1.296 1519.400 ^ u_response_mux.g_queue[2].u_queue.g_entry[0].value[199]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        -35.000 1484.400   clock uncertainty
         54.711 1539.111   clock reconvergence pessimism
                 203.457   slack (MET)

and the target's summary of the same runs::

  release 1.1    COMMON clkbuf_1_0_0_core_clk/Y late 153.296 early 132.646 credit 20.650 ps (20.650 ps in the report)
  release 1.1.1  COMMON u_response_mux.g_queue[2].u_queue.g_entry[0].g_gated.u_gate.u_icg/GCLK late 357.084
                 early 302.372 credit 54.711 ps (54.711 ps in the report)

.. list-table:: ``scan_out[25]`` on B0's top, both modes alike (ps)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.1.1
   * - Mean clock arrival of the core registers, SS
     - 443.601
     - 444.037
   * - Reference register, SS (distance of its arrival from the mean)
     - ``u_request_input.u_skid.g_entry[1].payload[78]`` (0.0001)
     - ``u_response_mux.g_queue[2].u_queue.g_entry[0].value[199]`` (0.0012)
   * - Common pin, SS
     - ``clkbuf_1_0_0_core_clk/Y``
     - ``u_response_mux.g_queue[2].u_queue.g_entry[0].g_gated.u_gate.u_icg/GCLK``
   * - Late / early arrival at the common pin, SS
     - 153.296 / 132.646
     - 357.084 / 302.372
   * - Credit, SS (setup and hold)
     - 20.650
     - 54.711
   * - Setup slack, func SS: project with credit / without / hand-off SDC
     - 174.629 / 153.979 / 153.979
     - 203.457 / 148.746 / 148.745
   * - Hold slack, func SS: project with credit / without / hand-off SDC
     - 248.191 / 227.541 / 227.543
     - 277.715 / 223.004 / 222.996
   * - Reference register, FF
     - ``u_write_data_intake.bus_data[78]``
     - ``u_response_mux.rsp_data[25]``
   * - Common pin and credit, FF
     - ``clkbuf_leaf_1_core_clk/Y``, 21.163
     - ``clkbuf_2_1__f_core_clk/Y``, 14.990

Cause
=====

The project's constraints count every core port budget from one reference register, the one whose clock arrival
(midway between early and late) lies nearest the mean of all 11,295 rising-edge core registers. At an output that
register ends the capture clock path, so the credit is the late less the early arrival at the last pin that it shares
with the launching register. The registers crowd around the mean: 755 lay within 0.5 ps of it in release 1.1 and 838
in release 1.1.1, the nearest ten within 0.011 ps. The clock gate trim, ``u_writeback_steer.u_skid.g_entry[1]``'s
gate from ``ICGx8DC_ASAP7_75t_L`` to ``ICGx8DC_ASAP7_75t_R``, delayed the subtree that held the earliest register (run outline-1), and with the rerouted nets
the mean at SS rose by 0.436 ps. That was enough to move the choice from the request input skid's ``payload[78]`` to
``value[199]`` of response queue 2's entry 0.

``value[199]`` is clocked through the same clock gate as the launching ``value[260]``. The two clock paths therefore
part only after that gate's GCLK output, 357 ps into the tree, where late and early differ by 54.7 ps, against
``clkbuf_1_0_0_core_clk/Y`` at 153 ps in release 1.1. The launching register and its clock and data paths stayed as
they were (the launch clock moved by at most 0.04 ps at any pin, the arrival at the port by 0.9 ps). The next ports follow the same
pattern: ``scan_out[28]`` is launched by ``u_write_data_intake.bus_data[12]``, whose tree meets that of ``value[199]``
at ``clkbuf_leaf_1_core_clk/Y``, the buffer that feeds the response queue's gate, for 43.171 ps. At FF the reference
register moved as well, and there the credit at ``scan_out[25]`` fell from 21.2 to 15.0 ps.

Conclusion
==========

The change is expected. The credit at an output measures how much tree the launching register shares with a reference
register that the mean arrival picks out, and a sub-picosecond shift of that mean, from any change of the tree, can move
the pick across gated subtrees, so the credit of one port can grow or shrink by tens of picoseconds. The hand-off SDC
is the conservative side: its slack equals the project's slack without the credit (within 0.008 ps at this port), and
a capturing register in the SoC shares none of the tree inside the block, so it could not earn a credit of
this size. Note that the project's own slack at this port rests on the 54.7 ps credit. Without it the port still has
148.7 ps of setup and 223.0 ps of hold slack in the functional mode at SS.

Failures seen
=============

With ``CRPR_PORT='scan_in[0]'``, an input that ends no path, the target stopped with ``no clock paths to scan_in[0]``
and make failed with exit code 2. The guard against a wrong common pin, which compares the late less early arrival
there with the reported credit, agreed within 0.002 ps in all ten runs and was not seen to fail.

Not checked
===========

- Only ``scan_out[25]`` (both modes, SS and FF) and ``scan_out[28]`` (functional mode) were traced. The credits of
  other ports were read from the check's comparison files only.
- How much of the 0.436 ps shift of the mean comes from the gate itself and how much from the 371 rerouted nets was
  not separated. The old reference register's own arrival moved by 0.21 ps, so the rerouting moved arrivals too.
- The typical corner, and the sign-off's own timing of the port, were not run.
