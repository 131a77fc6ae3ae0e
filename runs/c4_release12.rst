c4: release 1.2, mamey_tex_compact on the mended RTL
====================================================

Run c4 is ``make signoff-compact`` from a clean clone of commit a3eabbc, the RTL change that mends
the two reset faults of the register crossing ("r11: release 1.2, the frozen block and its
kit-update ECO on the mended RTL"), with an empty build folder and an empty ``HOME``, on 8 threads.
It started at 21:55 beside run r11. Its first sign-off run failed on clock slew at one flop. The
routing ECO stage was given a step that buffers such a pin (commit 73c64ff), the clone was moved
to that commit, and ``make signoff-compact`` ran again from the routing ECO stage, the only stage
whose inputs had changed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - c3 (release 1.1)
     - c4
   * - floorplan
     - 62.3%
     - 62.2%
   * - detailed placement
     - +34.0 ps, 42,415 cells
     - +30.4 ps, 42,286 cells
   * - clock tree, before repair
     - -49.2 ps, skew 58.2 ps
     - -133.7 ps, skew 73.6 ps
   * - timing repair
     - +12.4 ps, hold +8.4 ps
     - +10.5 ps, hold +6.8 ps
   * - global-route repair, SS / FF
     - +19.5 ps, hold +10.0 ps
     - +20.5 ps, hold +10.0 ps
   * - detailed route
     - 0 markers, seven passes
     - 0 markers, six passes (8,643, 906, 422, 8, 1, 0)
   * - routing ECO stage, first run
     - one hold buffer
     - nothing to mend, database kept
   * - finishing, SS / FF
     - +36.8 ps / hold +7.4 ps
     - +29.3 ps / hold +4.9 ps

First sign-off
--------------

The first sign-off run passed 26 checks and failed one::

   FAIL  clocks       14 of 16 items passed, 256 s
           fail slew/func/TT: 64.372 ps (at most 60), u_color_matrix/s4_offset[37]$_DFF_P_/CLK; 1 of 4156 pins over
           fail slew/shift/TT: 64.372 ps (at most 60), u_color_matrix/s4_offset[37]$_DFF_P_/CLK; 1 of 4156 pins over
   SIGNOFF FAIL mamey_tex_compact (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clock tree stage had already printed the pin as the worst at SS ("worst clock slew 70.0 ps at
SS on u_color_matrix/s4_offset[37]$_DFF_P_/CLK"). The tree builder had hung that flop straight on a
branch net below the S4 matrix gate, ``clknet_1_0__leaf_u_color_matrix/s4_matrix_clk``, whose other
nine loads are leaf buffers. The net's BUFx12f driver stands at (34.1, 72.9) um and the flop at
(11.0, 45.1) um, at the far end of 29.3 fF of wire, and the flop's clock pin read 74.7 ps at SS
where the leaf buffers' inputs read 63 to 73 ps. The leaf steps of the clock tree stage only
handle nets that drive flops alone, so none of them touched this net. Of the other runs, r11's
frozen block has no flop on a branch net, and its worst register clock pin reads 55.5 ps at SS.

Fix
---

The routing ECO stage (``flow/eco.tcl``) now gives every flop clock pin with more than
``ECO_CLOCK_SLEW`` of slew at SS an SLVT BUFx2 of its own beside it. The session has no TT view,
so the limit is set at SS, 65 ps, from this pin's ratio of 1.16 between SS and TT (74.7 against
64.4 ps), which puts it at about 56 ps at TT against sign-off's 60. The step only reads timing
when no pin is over the limit, so it leaves r11's stage as it was. Run on a copy of c4's routed
database up to its repair step, it took the pin from 74.7 to 10.7 ps at SS, with outgoing setup at
97.6 ps and hold at 56.7 ps on the data pin and 22.6 ps on the scan pin (placement estimate for
the new net).

In the stage's second run the router made two passes over the whole die (281 and 249 markers),
stopped on DRT-1231 on ``u_tetrahedral_interpolator/_16686_/A``, a pin whose net the ECO had not
touched, took up that net's wires and started again: 531, 498, 498, 254 and then 249 markers from
its fifth pass to its twentieth, where the stage stops the router. Every one of the 249 markers
has a clock net among its sources: 247 are M1 and M2 spacing markers between a clock net, which
carries the tree's non-default rule, and a rail or another net, one is on M3 and one is a V4 cut
spacing marker. The stage took 55 minutes.

.. list-table::
   :header-rows: 1

   * - After the routing ECO stage
     - First run
     - Second run
   * - setup at SS
     - +29.3 ps
     - +29.2 ps
   * - hold at FF
     - +4.9 ps
     - +2.7 ps
   * - router markers
     - 0
     - 249, each with a clock net
   * - router check after fillers
     - 446 markers, 1 off the tile lines
     - 446 markers, 1 off the tile lines

The marker off the tile lines is a zero-width end-of-line keep-out marker on M5
(``Lef58EolKeepOut`` at (59.808, 4.587) um, net ``u_sample_output/_1013_``), the rule and shape of
release 1.0's five such markers; it was not read in the DEF.

Sign-off
--------

The second sign-off run and the own checks gave::

   PASS  clocks       16 of 16 items passed, 284 s
   PASS  routing      6 of 6 items passed, 467 s
   SIGNOFF PASS mamey_tex_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   banned: 0 instances of 0 of 29 banned masters among 43127 instances in the netlist .../synth.v, top mamey_tex
   banned: 0 instances of 0 of 29 banned masters among 227393 instances in the database .../final.odb, block mamey_tex
   scan shift: passed, 9 chains and 4156 flops shift 64 bits each
   xcheck: passed
   xcheck: passed
   clock report: passed, insertion 143.5 to 298.8 ps (limit 350), skew 51.1 ps (limit 80)
   vt report: passed, SLVT is 25.0% of 45300 cells (limit 28%), utilization 65.7%
   floorplan check: 10 of 10 checks hold
   signoff-compact: every step passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - c3
     - c4
   * - setup, worst of both modes and three corners
     - 0
     - +36.8 ps
     - +29.2 ps
   * - hold, worst
     - 0
     - +7.4 ps
     - +2.7 ps
   * - core clock insertion, flops and SRAM clock pins
     - 350 ps
     - 263.2 to 324.7 ps
     - 247.7 to 298.8 ps
   * - core clock skew (sign-off's own figure)
     - 80 ps
     - 61.5 ps
     - 51.1 ps (67.3 ps)
   * - clock slew at TT, worst flop
     - 60 ps
     - -
     - 43.6 ps
   * - SLVT share
     - 28%
     - 24.8% of 45,440 cells
     - 25.0% of 45,300 cells
   * - static IR drop, VDD / VSS
     - 3%
     - 2.01% / 2.38%
     - 1.85% / 2.02%
   * - power at SS on the workload stream
     - -
     - 68.2 mW
     - 68.1 mW

The worst hold, 2.7 ps at FF, is on the scan pin of the flop that got its own clock buffer
(``u_core_registers/ack_data[12]`` to ``u_color_matrix/s4_offset[37]``, SI), whose clock the buffer
made later; the estimate before routing had read 22.6 ps there. The worst setup is an S3-to-S4
sum of the colour matrix (``s3_coef[71]`` to ``s4_sum[52]``). The routing check notes that "nets
with a non-default rule were held to the LEF's spacing, not to that rule's", and it and DRC passed
with the 249 markers of the ECO route. The hand-off set's models read +29.2 ps of setup at SS and
+2.7 ps of hold at FF. The lock check is not applicable in a clone; in the project's checkout it
passes. ``runs/signoff.csv`` holds the second sign-off run's figures.

Timing
------

The first build took from 21:55 to 23:31 beside run r11: synthesis 2 minutes, floorplan to
placement 7, the clock tree 2, routing 45 minutes, the routing ECO stage 1, finishing, the router
check, GDS and hand-off set about 30 (the router check waited for the memory lock), and the sign-off
run with the own checks about 12. The second make ran from 00:07 to 01:22, 55 minutes of it in the
routing ECO stage.
