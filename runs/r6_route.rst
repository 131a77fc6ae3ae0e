r6: first routed run and first full sign-off run
================================================

Run r6 is the RTL of commit a23014b, in which the rounded quad sample is registered in S13 (latency 18 cycles), taken from synthesis through the floorplan with the 1.2 um gap between the macro rows, scan, placement, the clock tree, routing, the ECO stage, finishing and GDS. Every stage ran on 8 threads. Setup is at SS and hold at FF. Up to detailed routing the figures rest on placement or global-route parasitics, and from the routed database on OpenRCX extraction.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - SLVT
   * - detailed placement
     - +59.9
     - 0
     - -0.2
     - 43,001
     - 25.0%
   * - clock tree, balanced
     - +30.9
     - 0
     - -71.9
     - 43,952
     -
   * - timing repair on placement parasitics
     - +32.0
     - 0
     - +17.5
     - 51,134
     - 22.4%
   * - global route
     - +2.3
     - 0
     - +5.6
     -
     -
   * - repair on global-route parasitics
     - +16.5
     - 0
     - +15.5
     - 51,360
     - 22.3%
   * - detailed route, extracted
     - +27.8
     - 0
     - +10.1
     - 51,360
     - 22.3%

Registering the sample moved the placed slack from +8.6 ps (r5) to +59.9 ps, and the worst path after repair at global route is now in the colour matrix sum (``u_color_matrix/s4_sum``). Hold repair with its 20 ps margin inserted 7,115 buffers after the tree, most of them on scan paths, which is what takes the cell count from 43,952 to 51,134.

Clock tree
----------

Run d1 had failed the sign-off clock slew limit (93.8 ps at TT against 60). The trial tree of this run showed why. The tree builder had put many leaf buffers below the interpolator's clock gates at the west edge of the macro rows, up to 80 um from their flops, with a dummy load beside each::

   clknet_4_10_0_u_tetrahedral_interpolator/s8_diff_clk  sinks 8  bbox 66.7-138.8 x 33.3-66.8  driver 66.6 66.0
      clkload43 INVx3_ASAP7_75t_SL A 66.673 66.825

The tree is now built without dummy loads, every leaf buffer is moved to the centre of its flops, and a leaf wider than 60 um is cut in two. On placement parasitics the worst flop clock slew at SS fell from 105.7 ps to 58.0 ps, while insertion stayed at 272.6 to 335.5 ps::

   clock tree: 65 leaf buffers moved to their flops
   clock tree: 4025 registers on core_clk, insertion 272.6 to 335.5 ps at SS, skew 63.0 ps
   clock tree: worst clock slew 58.0 ps at SS on u_lattice_gather/u_gate_s7_low/u_icg/CLK

On the extracted final database ``make clock-report`` gives 252.8 to 326.4 ps over the flops and 281.4 to 318.4 ps over the eight SRAM clock pins, a skew of 73.6 ps, and sign-off's worst clock slew at TT is 39.6 ps.

Routing
-------

Global routing had no overflow at 338,350 um. The most used layers were M2 at 38.5% and M3 at 32.0%. Detailed routing took 1 h 31 min and ended with no marker, so the gap between the macro rows cured the four M4 spacing markers of d1::

   [INFO DRT-0199]   Number of violations = 7980.
   [INFO DRT-0199]   Number of violations = 763.
   [INFO DRT-0199]   Number of violations = 389.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 0.

After fillers, the router's own checker reports 359 markers, of which one lies off its tile lines. The sign-off routing check finds no violation, open or short.

First full sign-off run
-----------------------

``signoff run signoff/mamey_tex.toml --record`` was run on this database in both modes at every corner. It took 19 minutes and wrote ``runs/signoff.csv``. 27 checks passed, and only electrical failed::

   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 21 pins over; worst u_sample_output/_5548_/C 0.3276 ns (at most 0.32)
         fail slew/func/FF: 7 pins over; worst u_sample_output/_5548_/C 0.3212 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL mamey_tex (not signed off): 27 passed; failed: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of both modes and all corners
     - +27.8 ps
   * - hold slack, worst of both modes and all corners
     - +10.1 ps
   * - clock slew at TT
     - 39.6 ps
   * - power at SS on the workload's running stream
     - 68.3 mW, 48.8 mW of it in the SRAMs
   * - static IR drop, VDD and VSS
     - 1.35% and 1.43% fed along the whole M9 pins, 1.72% and 1.96% fed at points 40 um apart
   * - utilization
     - 59.2%

The 21 slew misses are pins that extraction put up to 7.6 ps past Liberty's 320 ps limit, which the global-route estimate had kept under it. They are mended by the ECO stage (below), which now also checks slew and capacitance on extracted parasitics.

The sign-off notes say what these checks did not cover. The DRC deck ran on 48 of the die's 238 windows, and 33,046 markers lie in 20 rules that stock blocks break too. The kit has no LVS deck, so LVS traced metal and vias to the cells' pins without device extraction. The SRAMs have no layout and only a typical timing view, so the paths through them and their power are estimates. IR drop is static. The full run fed both nets along all 19 of their M9 pin shapes. A second run of power and ir alone, on a copy of the same database, fed them at points 40 um apart on each stripe, as the integration notes require of the parent grid, and that is the figure the README gives. Both leave out the drop in the chip's grid above the pins. Antenna rules are not stated by the kit.

Own checks on the final database
--------------------------------

The project's own scripts ran on the same final database::

   scan shift: passed, 9 chains and 4154 flops shift 64 bits each
   xcheck: 1131 core and 103 ring edges checked, 217 texels, 39 samples, 5 ring answers
   clock report: passed, insertion 167.1 to 326.4 ps (limit 350), skew 73.6 ps (limit 80)
   vt report: passed, SLVT is 22.3% of 51360 cells (limit 28%), utilization 58.7%

The insertion range starts at the clock gates (167.1 ps). Over the flops and the SRAM clock pins alone it is 252.8 to 326.4 ps. The four-state check runs on the RTL. The quad latency of 18 cycles comes from the bench's workload run and is held to 22 by a sign-off goal.

ECO stage
---------

The ECO stage (``make eco``) reads the routed database, extracts it and checks timing, slew, capacitance and router markers. On r6 it found::

   eco routed SS: setup WNS 27.8 ps, TNS 0.0 ps, hold WNS 19.3 ps, TNS 0.0 ps
   eco routed FF: setup WNS 267.3 ps, TNS 0.0 ps, hold WNS 10.1 ps, TNS 0.0 ps
   eco: 21 slew and 0 capacitance violations on extracted parasitics
   eco: 3 cells added, 0 resized, 2 nets to route again

repair_design added three buffers, and the two changed nets lost their wires. The detailed route that followed works over the whole die. It reported 330 markers after its first pass, against none in the routed database, and then converged::

   [INFO DRT-0199]   Number of violations = 330.
   [INFO DRT-0199]   Number of violations = 279.
   [INFO DRT-0199]   Number of violations = 275.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   eco after SS: setup WNS 27.6 ps, TNS 0.0 ps, hold WNS 19.1 ps, TNS 0.0 ps
   eco after FF: setup WNS 267.4 ps, TNS 0.0 ps, hold WNS 10.1 ps, TNS 0.0 ps
   eco: 0 slew and 0 capacitance violations after the ECO
   eco: 0 router violations
   Error: eco.tcl, 220 invalid command name "eco"

The routing took 1 h 12 min. Why the router found 330 markers in a clean database has not been found. The stage wrote 6_eco.odb and printed its report, and then ended with the Tcl error above, which the last lines of the script, run alone on the same database, do not repeat. The script was also edited while the stage ran, so the committed ``flow/eco.tcl`` is not exactly the one that made this database. For both reasons ``make eco`` does not yet rebuild it, and its database is a development result.

Finish, GDS and a full sign-off run were then made on a copy of that database, with a scratch configuration that differs from ``signoff/mamey_tex.toml`` only in its name and file paths. Electrical now passes, and so does every other check except record, which failed only because ``runs/signoff.csv`` has no row under the scratch name::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL eco_final (not signed off): 28 passed; failed: record

Setup is +27.6 ps, hold +10.1 ps, power 68.3 mW and IR drop 1.72% and 1.96%, as before the ECO. Once ``make eco`` rebuilds this database from the committed script, the same run under the project's configuration is expected to sign the block off. That has not been shown yet.
