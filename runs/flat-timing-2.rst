===============================================
Flat timing of the top on the slice's new views
===============================================

The top was built again in a folder of its own with the slice's views timed on wires (insertion
231.3 ps) and with the request input's credit counts taken off ``req_addr``. The checks at the top
were run on that build (``make check-flat-timing check-scan-top check-slvt check-top-floorplan
CHECK_TOP_BUILD=build/eider_ha-next``), with the same routed slice under the four instances::

    FLAT TIMING PASS: eider_ha func slow, setup WNS 28.2 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps, 64596 endpoints
    FLAT TIMING PASS: eider_ha func fast, setup WNS 296.0 ps TNS 0.0 ps, hold WNS 2.3 ps TNS 0.0 ps, 64596 endpoints
    FLAT TIMING PASS: eider_ha shift slow, setup WNS 512.7 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps, 64596 endpoints
    FLAT TIMING PASS: eider_ha shift fast, setup WNS 828.5 ps TNS 0.0 ps, hold WNS 2.3 ps TNS 0.0 ps, 64596 endpoints

.. list-table:: Flat timing, worst of both modes
   :header-rows: 1

   * - Figure
     - First routed top (old views)
     - Top on the new views
   * - Setup WNS, slow corner (ps)
     - -39.5
     - +28.2
   * - Setup TNS (ps)
     - -224.7
     - 0
   * - Hold WNS, slow and fast corners (ps)
     - -14.5, -9.7
     - +10.0, +2.3
   * - Scan shift, chains passed
     - 34 of 34
     - 34 of 34
   * - SLVT cells, top
     - 0 of 51,507
     - 0 of 48,706
   * - Floorplan of the top
     - pass
     - pass (channels 6.34 um, 52,520 routed nets)

The worst hold path at the fast corner (+2.3 ps) runs from the ``scan_in[21]`` pin into
``u_snoop_response_steer.slice_valid[2]`` at the top, not across a slice boundary.

Not checked
===========

The IR drop summed over the levels waits for a sign-off report of this top. The top's own sign-off
of this build was not run here.
