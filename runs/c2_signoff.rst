c2: release 1.1, the clean-checkout sign-off of mamey_tex_compact
=================================================================

Run c2 is ``make signoff-compact`` from a clean clone with an empty build folder and an empty
``HOME``, on 8 threads. It started at 18:56 on commit baf7542 and the clone was moved to 85f63d9
at 19:57, during the routing stage; no stage input differs between the two commits. It ran beside
run r9, with which it shared the memory lock. The floorplan is the one chosen in "c1: floorplan of
mamey_tex_compact". The routing ECO stage ran with a setup margin of 0, so it made no
delay-buffer pass.

Synthesis on the updated kit
----------------------------

The derivative's synthesis has its own work folder and a dont-use list built from the kit-update
script's list, with every scan flop added. It mapped 43,264 instances in 11,212.8 um2 with the
macros, against 43,819 and 11,281 um2 for release 1.0, and no banned master: the 4,659 INVx1 of
release 1.0 became INVx2 and other inverters and buffers.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Note
   * - floorplan
     - -
     - -
     - die 158.652 x 122.040 um, 62.3% starting utilization
   * - detailed placement
     - +34.0
     - 0.0
     - 42,415 cells, 5,940.6 um2, SLVT 25.0%
   * - clock tree
     - -49.2
     - -38.9
     - insertion 282.7 to 340.9 ps, skew 58.2 ps (placement parasitics)
   * - timing repair
     - +12.4
     - +8.4
     -
   * - global-route repair
     - +19.2
     - +10.1
     - 0 overflow
   * - detailed route
     - +19.2
     - +10.1
     - 0 markers, five passes
   * - routing ECO stage, extracted, before its repair
     - +35.4
     - +3.8
     - hold -0.3 ps at SS on one endpoint
   * - routing ECO stage, after its repair and route
     - +35.6
     - +6.2
     - one hold buffer, 262 router markers left
   * - finishing, extracted
     - +35.6
     - +6.2
     - 0 slew and capacitance violations; router check after fillers 420 markers, 1 off the tile lines

The routing ECO stage found one hold miss of 0.3 ps at SS on the extracted database, added one
hold buffer and routed its net again. The router stopped after an hour with DRT-1231 (no access
point on the SE pin of ``u_core_registers/command_reg[5]``, a net the ECO had not touched). The
stage took up that net's wires and routed again, and the second route took an hour again: 550, 532 and 532 markers over its first three passes,
then 262 from the fourth pass to the twentieth, where the stage stops the router. Every one of the
262 markers is a metal spacing marker on M1 or M2 that involves a clock net (a clock gate's output
or a tree net below it), 211 of them against a supply rail. The router check after fillers, which
judges the technology rules alone, does not find them: of its 420 markers only one lies off its
tile lines (a Lef58EolKeepOut on M5 at (83.832, 5.795) um on ``clknet_3_1_0`` of a sample-queue
entry clock). Whether the 262 are the clock nets' non-default spacing, which the router keeps and
the technology rules do not ask for, was not established in this session. The routing stage itself
had ended with 0 markers after seven passes (8,808, 920, 567, 18, 1, 1, 0), so it is the ECO's
whole-die reroute that left them.

Sign-off
--------

``signoff run signoff/mamey_tex_compact.toml`` gave **SIGNOFF FAIL mamey_tex_compact**: 26 checks
passed and one failed, static IR drop on VSS::

   FAIL  ir           1 of 2 items passed, 909 s
     drop/VDD  2.0208 % (at most 3), 12.7 mV at clkbuf_3_3_0_core_clk (66.312, 68.31)
     drop/VSS  3.9514 % (at most 3), 24.9 mV at clkbuf_0_u_lattice_gather/s7_low_clk (85.428, 24.84)
   SIGNOFF FAIL mamey_tex_compact (not signed off): 26 passed; failed: ir; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a clone with nothing beside it; in the project's checkout it
passes (3 of 3). Routing passed with 0 router violations, so the 262 markers that the ECO's router
kept are not violations of the rules that sign-off judges. The own checks all passed: 0 banned
instances in the synthesized netlist (43,264 instances) and in the final database, scan shift
through nine chains, the four-state reset check on the RTL and on the final netlist, the clock
report, the threshold-flavour report and the floorplan check at the derivative's outline (10 of
10).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - c2
   * - setup, worst of both modes and three corners
     - 0
     - +35.6 ps
   * - hold, worst
     - 0
     - +6.2 ps
   * - core clock insertion, flops and SRAM clock pins
     - 350 ps
     - 262.7 to 324.2 ps
   * - core clock skew
     - 80 ps
     - 61.6 ps
   * - SLVT share
     - 28%
     - 24.8% of 45,457 cells
   * - static IR drop, VDD / VSS
     - 3%
     - 2.02% / 3.95%
   * - die
     - 19,400 um2
     - 19,361.9 um2, 1.300
   * - utilization, floorplan / routed
     - 62.1% (plan)
     - 62.3% / 65.7%
   * - power at SS on the workload stream
     - -
     - 68.3 mW, 48.9 mW of it in the SRAMs
   * - banned instances, synthesis and final
     - 0
     - 0 and 0

The VSS drop peaks under the south row of banks, at a root clock buffer of a lattice-gather
gate in the first row below the halo of bank column 2, 3.8 um above the nearest feed point row
(y = 21.02 um). VDD peaks at 2.02% at the core clock's root buffer. With the die 8.6 um lower
than release 1.0's, each M9 stripe has three feed points where release 1.0 has four, 21 um in
from the stripe's ends, and the cells are packed denser around the macro block. The drop was not
analysed further and no second attempt was made in this session; the item stands on the pending
list.

Timing
------

The run took from 18:56 to 00:06. Synthesis with the kit files took 7 minutes, floorplan to placement 12, the clock
tree 4, routing 1 h 55 min (the detailed router in seven passes), the routing ECO stage 2 h
18 min (two whole-die routes of about an hour each), finishing and the router check 7 minutes, and
the hand-off set, the sign-off run and the own checks 26 minutes. Part of it ran beside run r9.

