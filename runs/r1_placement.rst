r1: first placement at 909 ps
=============================

The first synthesis of the full RTL gave 43,440 cells and 5,596 um2 of standard cells beside 5,618 um2 of macros. The floorplan sized the core from that area to 53.8% utilization, with a die of 169.5 by 130.4 um. Every flop mapped to DFFHQNx1 in LVT and the scan stage swapped all of them to SDFH cells.

Placement met the clock with room::

   global placement: setup WNS 43.8 ps, TNS 0.0 ps at SS, hold WNS -9.6 ps at FF
   detailed placement: setup WNS 34.7 ps, TNS 0.0 ps

The worst path ran from ``u_bilinear_filter/s12_carry[73]`` to ``u_sample_output/g_entry[6].word[33]``, the S12 rounding and saturation into the sample queue, with 810 ps of arrival.

The SLVT share was 31.2%, over the 28% limit, because synthesis maps for delay with all three flavours. Swapping SLVT cells to LVT by slack took the count from 11,749 to 4 and moved WNS only from +34.7 to +4.7 ps, so the datapath does not depend on SLVT at placement. ``place.tcl`` now swaps the SLVT cells with the most slack until SLVT is 25% of the cells. Run r2 confirmed it at +19.8 ps.

The first ``make ci-flow`` failed on a real fault: ``check failed: supply: output4406/VDD is unconnected`` and 3,771 more, the port and repair buffers added in placement. ``global_connect`` at the end of ``place.tcl`` and ``cts.tcl`` fixed it. The check was also seen to fail on constraints with the sample bus output delays removed (``There are 65 unconstrained endpoints``) and on a pin that does not exist.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS after detailed placement
     - SLVT
   * - r1
     - +34.7 ps
     - 31.2%
   * - r2, with the SLVT recovery
     - +19.8 ps
     - 25.0%

Later RTL changes moved the margin (r3 +14.3 ps, r5 +8.6 ps), and the worst path of r3 was the S4 to S5 colour matrix stage. That stage was changed to select its output offsets one stage earlier; the S12 to S13 rounding path is again the worst in r5.
