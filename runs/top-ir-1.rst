=======================================
Top IR 1: drop at the write-data buffer
=======================================

The first sign-off of the top's IR drop (``signoff run --only timing,layout`` on top-final-2) fed each rail at
90 points on its M9 straps, one on every strap each 43.2 um along it, as the configuration's source model
states. Power came out at 191.9 mW, with each slice at the 32.06 mW of its own run. The drop missed the 2.5%
limit by six times::

  FAIL  ir           0 of 2 items passed, 1496 s
          fail drop/VDD: 15.924 % (at most 2.5), 111 mV at u_write_data_buffer.g_macro[3].u_regfile.u_macro (383.044, 180.288)
          fail drop/VSS: 16.284 % (at most 2.5), 114 mV at u_write_data_buffer.g_macro[3].u_regfile.u_macro (383.044, 180.288)

The drop is not spread evenly. In 40 um squares of the die the worst VDD drop of the strip's upper half rises from
0.8% in the west to 8.5% over the read-data buffer and 15.9% at the east end, where the write-data buffer
stands, while the slices' channels and the south channel stay near 3%. The worst standard cell sits beside the
write-data buffer at 9.8%. The median over all supply pins is 1.6%.

The first guess was the register files' own joint: their current runs along M4 bars that the top's 10.8 um M5
straps cross once at most. Each register file got M5 straps of its own (1.08 um and 0.864 um apart, up to M6), as
the slice has, in a layout built beside the main one (build/eider_ha-next) and judged with
``--only power,ir -D final=build/eider_ha-next/final``. The drop grew instead:

.. list-table:: Worst static drop, VDD
   :header-rows: 1

   * - Layout
     - Register files
     - Worst (macro)
     - Worst standard cell
     - Strip, east end
   * - top-final-2
     - on the 10.8 um M5 straps
     - 15.92% (111 mV)
     - 9.8%
     - 15.9%
   * - build/eider_ha-next
     - own M5 straps to M6
     - 18.34% (128 mV)
     - 11.1% (375.4, 192.5)
     - 18.3%

So the joint is not the limit. The rows between the register files and the macros themselves hang on the
strip's M5 and M6 straps at 10.8 um, which stop at each macro's halo, and the current of the whole
memory-controller corner runs along them from the M7 to M9 straps. The change was taken back. The next steps
are denser M6 and M7 straps over the register-file columns (at a cost to the strip's M6 tracks, which the cut
count must then show), and a check of the source model against the integration notes. Neither was run.

Not checked: the drop's sensitivity to the source pitch, and current density (the kit has no limits).
