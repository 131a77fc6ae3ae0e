Runs
====

Every run is the full design at WEIGHT_BITS 9, on 8 threads. Setup is at SS and hold at FF, from placement parasitics with the flow SDC (5% OCV, 27 ps setup and 8 ps hold uncertainty), ideal clocks before the tree and propagated after it. Cells exclude taps, end caps and the eight macros. Overflow is the global placer's density overflow and its routability congestion. DRC is the detailed router's marker count.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Std-cell area (um2)
     - SLVT
   * - r1
     - 06:11
     - detailed placement
     - +34.7
     - 0
     - -0.2
     - 0.0997 / 0.947
     - -
     - 42,461
     - 5,811
     - 31.2%
   * - r1
     - 06:11
     - trial tree, stock
     - -168.5
     - -1,183.9
     - -225.1
     -
     - -
     -
     -
     -
   * - r2
     - 06:15
     - detailed placement
     - +19.8
     - 0
     - -0.1
     -
     - -
     - 42,508
     - 5,814
     - 25.0%
   * - r3
     - 06:47
     - detailed placement
     - +14.3
     - 0
     - -0.1
     - 0.0992 / 0.947
     - -
     - 42,961
     - 5,852
     - 25.0%
   * - r3
     - 06:47
     - trial tree, balanced
     - -38.0
     - -792.2
     - -78.8
     -
     - -
     -
     -
     -
   * - r5
     - 08:01
     - detailed placement
     - +8.6
     - 0
     - -0.1
     - 0.099 / 0.94
     - -
     - 42,884
     - 
     - 25.0%
   * - r5
     - 08:01
     - trial tree, balanced
     - -48.1
     - -3,078
     - -67.6
     -
     - -
     - 43,995
     -
     - 26.2%

   * - d1
     - 06:47
     - detailed route
     - +10.2
     - 0
     - +2.6
     - 0 (global route)
     - 4
     - 48,799
     -
     - 23.7%
   * - r5
     - 08:01
     - global route, repaired
     - +11.5
     - 0
     - +7.7
     - 0 (global route)
     - -
     - 48,551
     -
     - 23.9%

   * - r6
     - a23014b
     - detailed placement
     - +59.9
     - 0
     - -0.2
     -
     - -
     - 43,001
     - 5,891
     - 25.0%
   * - r6
     - a23014b
     - global route, repaired
     - +16.5
     - 0
     - +15.5
     - 0 (global route)
     - -
     - 51,360
     -
     - 22.3%
   * - r6
     - a23014b
     - detailed route, extracted
     - +27.8
     - 0
     - +10.1
     - 0 (global route)
     - 0
     - 51,360
     - 6,658
     - 22.3%
   * - r6
     - a23014b
     - ECO stage, extracted (development)
     - +27.6
     - 0
     - +10.1
     -
     - 0
     - 51,363
     - 6,659
     - 22.3%
   * - r7
     - a23014b
     - detailed placement
     - +59.9
     - 0
     - -0.2
     -
     - -
     - 43,001
     - 5,891
     - 25.0%
   * - r7
     - a23014b
     - global route, repaired
     - +21.8
     - 0
     - +9.8
     - 0 (global route)
     - -
     - 45,816
     -
     - 25.1%
   * - r7
     - a23014b
     - detailed route, extracted
     - +19.9
     - 0
     - +3.6
     - 0 (global route)
     - 0
     - 45,816
     - 6,257
     - 25.1%
   * - r7 ECO
     - a23014b
     - kit-update ECO, routed, updated extraction
     - +7.1
     - 0
     - +3.2
     - 0 (global route)
     - 0
     - 45,824
     -
     - 25.1%
   * - r8
     - a23014b
     - ECO stage with the setup margin, extracted
     - +35.3
     - 0
     - +4.1
     - 0 (global route)
     - 0
     - 45,817
     - 6,257
     - 25.1%
   * - r8 ECO
     - a23014b
     - kit-update ECO, routed, updated extraction
     - +16.5
     - 0
     - +3.0
     - 0 (global route)
     - 0
     - 45,825
     -
     - 25.1%

   * - c2
     - a23014b
     - mamey_tex_compact, updated kit, routed, extracted
     - +35.6
     - 0
     - +6.2
     - 0 (global route)
     - 262 (ECO route); 0 in sign-off
     - 45,457
     - 6,320
     - 24.8%
   * - r10
     - a23014b
     - release 1.0 signed off again, both levels, from r9's databases
     - +35.3 / +16.5 (ECO)
     - 0
     - +4.3 / +3.0 (ECO)
     - 0 (global route)
     - 0
     - 45,817 / 45,825 (ECO)
     -
     - 25.1%
   * - c3
     - a23014b
     - mamey_tex_compact, supply-grid halo 0.81 um, routed, extracted, signed off
     - +36.8
     - 0
     - +7.4
     - 0 (global route)
     - 257 (ECO route); 0 in sign-off
     - 45,440
     - 6,319
     - 24.8%
   * - r11
     - a3eabbc
     - release 1.2 frozen block, ECO stage with the setup margin, extracted, signed off
     - +30.9
     - 0
     - +2.3
     - 0 (global route)
     - 0
     - 45,739
     - 6,239
     - 25.0%
   * - r11 ECO
     - a3eabbc
     - release 1.2 kit-update ECO, routed, updated extraction, signed off
     - +12.3
     - 0
     - +4.5
     - 0 (global route)
     - 0
     - 45,741
     - 6,307
     - 25.0%
   * - c4
     - a3eabbc
     - release 1.2 mamey_tex_compact, routed, extracted, signed off
     - +29.2
     - 0
     - +2.7
     - 0 (global route)
     - 249 (ECO route); 0 in sign-off
     - 45,300
     - 6,310
     - 25.0%

Run d1 ended with 4 router markers (M4 spacing at the abutted macro rows); r5 was stopped in detailed routing. Runs up to r5 give the time of day of their RTL, and later runs its commit. Run r6 is the first routed run of the current RTL and carries the first full sign-off run. Run r7 is the first that passes sign-off, and the row r7 ECO is the kit-update ECO on its final database. Run r8 is the clean-checkout ``make signoff`` of release 1.0: r7's stages, byte for byte up to routing, and the routing ECO stage with the setup margin for the kit update; the row r8 ECO is its kit-update ECO, described in "MAMEY-TEX kit-update ECO". Run r9 built release 1.0 again with release 1.1's scripts, and its stage figures equal r8's up to the finished database. Run c1 placed three macro-block positions of the derivative mamey_tex_compact, run c2 is its first clean-checkout sign-off run, which missed VSS IR drop, and run c3 the clean-checkout run that signed it off as release 1.1. Run r10 signed off release 1.0's two levels again with release 1.1's scripts, from r9's databases. Runs r11 and c4 are the clean-checkout builds of release 1.2, whose RTL mends two reset faults of the register crossing: r11 the frozen block and its kit-update ECO, c4 the derivative.

Records: ``r11_release12.rst`` (release 1.2's frozen block and kit-update ECO), ``c4_release12.rst`` (release 1.2's derivative and its clock-pin slew fix), ``c3_signoff.rst`` (the derivative's supply-grid fix and release 1.1 sign-off), ``r10_release10.rst`` (release 1.0 signed off again, and its router-check markers off the tile lines), ``c2_signoff.rst`` (the derivative's clean-checkout sign-off and its IR miss), ``c1_floorplan.rst`` (the derivative's floorplan probes and pictures), ``r9_release10.rst`` (release 1.0 built again, and the shift-mode path), ``r8_signoff.rst`` (the setup margin by useful skew, its trial on r7, and the clean-checkout sign-off of both levels), ``r7_route.rst`` (the routing stage with measured margins and the chains restitched by clock leaf), ``r6_margins.rst`` (the estimate errors, hold buffers and kit-update trial measured on r6, and two rejected skew attempts), ``r6_route.rst`` (the first routed run of the current RTL, its clock slew fix and the first full sign-off run), ``d1_route.rst`` (the first detailed route and its four markers), ``r5_route.rst`` (the routing stage on the RTL before the S13 sample register), ``r1_placement.rst`` (first placement and the SLVT share), ``r3_clock_tree.rst`` (the trial tree against review finding R3), ``size.rst`` (the cell counts behind WEIGHT_BITS).

``signoff.csv`` holds the main sign-off figures of run r11 for mamey_tex and mamey_tex_eco and of run c4 for mamey_tex_compact, each written by its sign-off run (``--record``). Later sign-off runs compare their figures with it.
