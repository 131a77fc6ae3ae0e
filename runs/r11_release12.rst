r11: release 1.2, the frozen block and its kit-update ECO on the mended RTL
==========================================================================

Run r11 is ``make signoff`` from a clean clone of commit a3eabbc with an empty build folder and an
empty ``HOME``, on 8 threads. It started at 21:55 and shared the machine with the derivative's run
c4. Commit a3eabbc is the RTL change that mends the two reset faults of the register crossing:

- the core side takes a ring request only once it has seen the request low after its own copy of
  the ring reset (``ring_rst_n`` through a two-flop synchronizer into ``core_clk``) has risen, so a
  request that the ring node raises from its power-up state is answered busy and not run;
- a lattice access is not applied at an edge at which the core side is reset, so a
  ``lattice_data`` write answered busy across a core reset leaves its vertex unchanged.

The sign-off bench's ``test=core_reset`` failed on the RTL before the change ("core reset 16.73 ns
after the node took it: vertex 4 1 2 of lattice 1 holds aa10d758e04d after a refused write of
aa10d758e04d over af87a8c382cd") and passes on it, and the power-up check (``make powerup``) failed
138 of its 20,000 power-ups before the change and none after it. Every stage ran again from
synthesis, since the RTL is an input of all of them. The floorplan, the pins and the macro
placement are release 1.0's.

Frozen block
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - r8 (release 1.0)
     - r11
   * - floorplan
     - 53.9%
     - 53.8%
   * - detailed placement
     - 43,001 cells, +59.9 ps, hold -0.2 ps
     - 42,912 cells, -9.6 ps, hold -0.1 ps
   * - clock tree, before repair
     - -
     - -29.9 ps, hold -37.6 ps, skew 56.3 ps
   * - routing, global-route repair
     - +21.8 ps, hold +9.8 ps
     - +19.8 ps, hold +9.9 ps
   * - detailed route
     - 0 markers, four passes
     - 0 markers, five passes (8,588, 795, 324, 6, 0)
   * - routing ECO stage, one delay buffer
     - ``s4_sum[78]`` 19.9 to 36.4 ps
     - ``s5_rgb[24]`` 23.0 to 38.5 ps
   * - after the ECO stage, SS / FF
     - +35.3 ps, hold +11.2 ps / hold +4.1 ps
     - +30.9 ps, hold +17.5 ps / hold +2.4 ps
   * - router check after fillers
     - 413 markers
     - 376 markers, none off the tile lines

Placement ended 9.6 ps short at SS on an S3-to-S4 sum of the colour matrix
(``u_color_matrix/s3_x[38]`` to ``s4_sum[44]``), where r8 had ended with 59.9 ps to spare. The
RTL adds two synchronizer flops and two AND terms, and the placer's result moved with the
netlist. Repair after the tree and at global route brought setup to +19.8 ps, 2 ps under
r8's. The routing ECO stage found one endpoint under the 30 ps setup margin that the kit update
needs, ``u_color_matrix/s5_rgb[24]`` at 23.0 ps, and gave its flop a later clock by one BUFx2; its
hold at SI went from 15.5 to 5.6 ps at FF. The stage's route of that one net made five passes over
the whole die (259, 252, 252, 1, 0 markers) in 24 minutes. The new step of the routing ECO stage
that buffers a flop clock pin with too much slew (commit 73c64ff) came after this run. Its detection, run
with the committed ``flow/eco.tcl`` on r11's ``6_route.odb`` up to the stage's first change, printed
"eco: 0 flop clock pins over 65.0 ps of slew at SS" and the same routed timing and margin
endpoint as r11's stage, so the step leaves this stage's database as it is.

The frozen sign-off gave::

   PASS  clocks       16 of 16 items passed, 281 s
   PASS  ir           2 of 2 items passed, 552 s
   PASS  drc          3 of 3 items passed, 553 s
   PASS  mutants      2 of 2 items passed, 595 s
   SIGNOFF PASS mamey_tex: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   scan shift: passed, 9 chains and 4156 flops shift 64 bits each
   xcheck: passed
   xcheck: passed
   clock report: passed, insertion 146.3 to 305.8 ps (limit 350), skew 61.7 ps (limit 80)
   vt report: passed, SLVT is 25.0% of 45739 cells (limit 28%), utilization 56.7%
   floorplan check: 10 of 10 checks hold
   signoff-frozen: every step passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - r8
     - r11
   * - setup, worst of both modes and three corners
     - 0
     - +35.3 ps
     - +30.9 ps
   * - hold, worst
     - 0
     - +4.3 ps
     - +2.3 ps
   * - core clock insertion, flops and SRAM clock pins
     - 350 ps
     - 254.0 to 322.8 ps
     - 244.1 to 305.8 ps
   * - core clock skew
     - 80 ps
     - 68.8 ps
     - 61.7 ps
   * - clock slew at TT, worst flop
     - 60 ps
     - -
     - 48.1 ps
   * - SLVT share
     - 28%
     - 25.1% of 45,817 cells
     - 25.0% of 45,739 cells
   * - static IR drop, VDD / VSS
     - 3%
     - 1.85% / 1.94%
     - 1.64% / 2.48%
   * - power at SS on the workload stream
     - -
     - 68.0 mW
     - 67.8 mW
   * - coverage of lines and branches, mutants
     - 90%, 85% and 70%
     - 99.6%, 98.2%, 29 of 30, 20 of 20
     - 99.6%, 98.2%, 29 of 30, 20 of 20

Hold at FF is 2.3 ps, on a scan-in port path (``scan_in[7]`` to the SI pin of
``u_sample_output/g_entry[10].word[2]``), as on r8. The
worst VSS drop, 15.6 mV, lies at an interpolator clock buffer in the south channel
(``clkbuf_4_6_0_u_tetrahedral_interpolator/s9_tree_clk``, 79.218, 22.68 um), and VDD's, 10.3 mV, at
another in the west channel. The setup margin that the kit update needs, 28.5 ps, is met with
2.4 ps to spare.

Kit-update ECO
--------------

The ECO stages took r11's frozen final database. The kit update cost 14.7 ps of setup at SS at the
before stage (+30.9 to +16.2 ps), under the 18.5 ps that the r6 trial measured and the 20.0 ps
of r8.

.. list-table::
   :header-rows: 1

   * - Item
     - r8
     - r11
   * - banned INVx1 swapped for INVx2
     - 4,659
     - 4,644 (4,462 RVT, 137 SLVT, 45 LVT)
   * - swapped cells with no free site, moved by legalization
     - 1,928, 1,902 moved
     - 1,959, 1,926 moved
   * - nets that lost their wires
     - 3,786
     - 3,836
   * - repair
     - 8 hold buffers
     - 2 hold buffers, nothing resized
   * - detailed route
     - five passes, 76.7 min, 0 markers
     - six passes (3,338, 279, 230, 1, 1, 0), 24.2 min, no DRT-1231 restart
   * - after finishing, SS / FF
     - +16.5 ps / hold +3.0 ps
     - +12.3 ps / hold +4.8 ps
   * - router check after fillers
     - 431 markers
     - 352 markers, none off the tile lines

The ECO's sign-off and own checks gave::

   PASS  frozen       4 of 4 items passed, 174 s
   SIGNOFF PASS mamey_tex_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   changed share   0 of 45739 frozen standard cells resized or moved, banned ones aside: 0.00% (limit 6%)  PASS
   banned left     0 in the ECO database  PASS
   scan shift: passed, 9 chains and 4156 flops shift 64 bits each
   xcheck: passed
   xcheck: passed
   clock report: passed, insertion 149.4 to 311.2 ps (limit 350), skew 62.8 ps (limit 80)
   vt report: passed, SLVT is 25.0% of 45741 cells (limit 28%), utilization 57.0%
   floorplan check: 10 of 10 checks hold
   signoff-eco: every step passed
   signoff: both levels passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - r8 ECO
     - r11 ECO
   * - setup, worst of both modes and three corners
     - 0
     - +16.5 ps
     - +12.3 ps
   * - hold, worst
     - 0
     - +3.0 ps
     - +4.5 ps
   * - core clock insertion, flops and SRAM clock pins
     - 350 ps
     - 257.8 to 326.7 ps
     - 248.4 to 311.2 ps
   * - core clock skew (sign-off's own figure)
     - 80 ps
     - 68.8 ps (64.5 ps)
     - 62.8 ps (63.4 ps)
   * - moved cells, banned ones included
     - 2,748
     - 1,902
     - 1,926
   * - static IR drop, VDD / VSS
     - 3%
     - 1.82% / 1.95%
     - 1.65% / 2.30%
   * - power at SS on the workload stream
     - -
     - 68.4 mW
     - 68.1 mW

The worst setup path after the ECO is ``u_tetrahedral_interpolator/s8_weight[13]`` to
``s9_rows[21]``, and the worst hold is the scan-in port path of the frozen block. The hand-off set's
Liberty models read +12.3 ps of setup at SS and +3.5 ps of hold at FF.

Timing
------

The frozen level took from 21:55 to 23:32: synthesis 2 minutes, floorplan to placement 7, the clock
tree 1, routing 42 minutes, the routing ECO stage 28, finishing, the router check, GDS and views 6,
and the sign-off run with the own checks 13. The ECO level took from 23:32 to 00:25, 24 minutes of
it in the detailed route. The lock check is not applicable in a clone; in the project's checkout it
passes. ``runs/signoff.csv`` holds the figures of both sign-off runs.
