r8: setup margin by useful skew, and the clean-checkout sign-off
================================================================

Run r8 is the frozen RTL of commit a23014b built by ``make signoff`` from a clean clone with an
empty build folder and an empty ``HOME``, on 8 threads. It is run r7's flow with one change in the
routing ECO stage (``flow/eco.tcl``), which keeps the setup margin that the kit update needs. Its
two sign-off runs wrote ``signoff.csv``.

The margin that r7 missed
-------------------------

Run r7 kept 19.9 ps of setup at SS where the kit-update trial calls for 28.5 ps (its loss of
18.5 ps on r6 plus 10 ps). On r7's final database only one endpoint lies under 45 ps of setup at
SS; the next ones have 35.9 ps (``s9_rows[172]``) and 36.7 ps (``s5_rgb[13]``)::

   path   19.9 u_color_matrix/s3_x[38]$_DFF_P_/QN -> u_color_matrix/s4_sum[78]$_DFF_P_/D
   path   35.9 u_tetrahedral_interpolator/s8_weight[3]$_DFF_P_/QN -> u_tetrahedral_interpolator/s9_rows[172]$_DFF_P_/D
   path   36.7 u_color_matrix/s4_sum[35]$_DFF_P_/QN -> u_color_matrix/s5_rgb[13]$_SDFF_PP0_/D

The launch flop sits below the S3 matrix gate with its clock at 297.0 ps, the capture flop below
the S4 matrix gate with its clock at 239.1 ps (with the early derate), so the capture clock comes
58 ps early and takes the margin. The capture flop itself has 168.8 ps of setup on its outgoing
paths and 152.8 ps of hold at its data pin, and 20.6 ps of hold at its scan input.

Two tree changes had been tried on r6 and rejected ("Run r6: estimate errors, hold buffers and
the kit-update trial", section Skew attempts). A third change to the whole tree would move every
path's margin to repair one, so the third attempt works on the endpoint: its own clock is made
later.

The step
--------

The routing ECO stage (``make eco``) now takes ``ECO_SETUP_MARGIN``, 30 ps by default (the 28.5 ps
rounded up). After extracting the routed database it lists every endpoint under the margin at SS.
For each scan flop's data pin among them it puts a ``BUFx2_ASAP7_75t_L`` in front of that flop's
``CLK`` pin alone, at the pin, up to three, until the data pin meets the margin. The buffers stay
only if the flop then keeps the margin on its outgoing paths and 5 ps of hold on its data and scan
pins at every corner; otherwise they are taken out and the endpoint is reported. The flop's clock
leaf and the new net lose their wires, and the stage routes them as before. No cell of a data path
changes, and a later clock on an early sink does not widen the tree's spread.

Trial on r7's routed database
-----------------------------

The step ran first on a copy of r7's ``6_route.odb`` in a build folder of its own, on 6 threads,
while the clean run was routing::

   eco: 1 endpoints under the setup margin of 30.0 ps at SS
   eco: u_color_matrix/s4_sum\[78\]$_DFF_P_: setup 19.9 to 34.6 ps, outgoing 168.8 to 152.4 ps, hold 152.8 to 144.2 ps at D and 20.6 to 12.2 ps at SI, 1 delay buffers
   eco: 1 flops clocked later by 1 delay buffers for the setup margin of 30.0 ps
   eco: 1 cells added, 0 resized, 1 nets to route again
   eco after SS: setup WNS 35.3 ps, TNS 0.0 ps, hold WNS 11.2 ps, TNS 0.0 ps
   eco after FF: setup WNS 278.2 ps, TNS 0.0 ps, hold WNS 4.1 ps, TNS 0.0 ps
   eco: u_color_matrix/s4_sum\[78\]$_DFF_P_ after: setup 36.4 ps, outgoing 150.1 ps, hold 141.5 ps at D and 10.4 ps at SI
   eco: 0 slew and 0 capacitance violations after the ECO
   eco: 0 router violations

The detailed router went 300, 289, 289 and 0 markers over four passes in 1 h 15 min, the first
two over the whole die. ``flow/finish.tcl`` on it gave setup +35.3 ps at SS and hold +3.5 ps at
FF with the fillers in. The kit update's ``before`` stage (``eco/before.tcl``, functional mode
only) on that final database measured, with the updated extraction:

.. list-table::
   :header-rows: 1

   * - Item
     - r7
     - r7 with the step
   * - setup at SS, frozen extraction
     - +19.9 ps
     - +35.3 ps
   * - setup at SS, updated extraction
     - +6.9 ps
     - +15.3 ps
   * - loss to the kit update
     - 13.0 ps
     - 20.0 ps
   * - hold at FF, updated extraction
     - +4.8 ps
     - +4.7 ps
   * - flop insertion at SS, updated extraction
     - 257.3 to 328.4 ps
     - 258.0 to 328.7 ps
   * - skew of flops and SRAM clock pins, updated extraction
     - 71.1 ps
     - 70.7 ps
   * - banned instances
     - 4,659 INVx1
     - 4,659 INVx1

The kit update takes 20.0 ps from this database, more than the 18.5 ps measured on r6, and leaves
15.3 ps. The 10 ps over the measured loss held.

The clean-checkout run
----------------------

``make signoff`` was started at 02:58 UTC in a fresh clone of commit 6eb1624 with an empty build
folder. At 04:41, while its routing stage ran, the clone was moved forward to commit 5611e61, the
step above, whose only change to any input of a stage is ``flow/eco.tcl``. The routing ECO stage
started at 04:54 and ran the new script (the SHA-256 in its key file is that of 5611e61's
``flow/eco.tcl``). Every stage before it read the same content under both commits, and its
databases are byte for byte those of r7 (SHA-256 of ``3_scan.odb``, ``4_place.odb``,
``5_cts.odb`` and ``6_route.odb`` compared). The routing ECO stage's database is byte for byte the
trial's, made on 6 threads, so the stage repeated exactly across thread counts.

The routing ECO stage of the clean run printed the same lines as the trial, and the rest of the
frozen level::

   finish timing SS: setup WNS 35.3 ps, TNS 0.0 ps, hold WNS 11.2 ps, TNS 0.0 ps
   finish timing FF: setup WNS 278.9 ps, TNS 0.0 ps, hold WNS 3.5 ps, TNS 0.0 ps
   drc: 413 router check markers, 2 off the checker's tile lines (3.99 um)
   views SS: setup WNS 35.3 ps, hold WNS 11.3 ps
   views FF: setup WNS 282.6 ps, hold WNS 2.7 ps
   SIGNOFF PASS mamey_tex: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   scan shift: passed, 9 chains and 4154 flops shift 64 bits each
   xcheck: passed
   clock report: passed, insertion 165.8 to 322.8 ps (limit 350), skew 68.8 ps (limit 80)
   vt report: passed, SLVT is 25.1% of 45817 cells (limit 28%), utilization 56.8%
   floorplan check: 9 of 9 checks hold
   signoff-frozen: every step passed

The clone has no copy of the locked limits beside it, so the lock check had nothing to compare
there; run in the project's own checkout at 5611e61, ``signoff run signoff/mamey_tex.toml --only
lock`` passed 2 of 2 items. The record check wrote the run's 20 main figures instead of comparing
them. The router check's 413 markers after fillers are those of r7 in count; as on r7 they lie on
the checker's tile lines but two (``runs/r7_route.rst``), and the sign-off routing check found 0
violations, no open and no short. The Liberty model at FF reads 2.7 ps of hold where flat timing
reads 4.3 ps; the model is written without the clock port's driving cell.

.. list-table::
   :header-rows: 1

   * - Item, frozen block
     - r7
     - r8
   * - setup WNS at SS, sign-off
     - +19.9 ps
     - +35.3 ps
   * - hold WNS at FF, sign-off
     - +3.6 ps
     - +4.3 ps
   * - hold WNS at TT, sign-off
     - +7.8 ps
     - +8.35 ps
   * - setup WNS in shift mode at SS, sign-off
     - +430.2 ps
     - +430.2 ps
   * - standard cells, routed
     - 45,816
     - 45,817
   * - cell area
     - 6,257.3 um2
     - 6,257.4 um2
   * - SLVT
     - 25.1%
     - 25.1%
   * - core clock insertion, flops and SRAM clock pins
     - 253.3 to 322.5 ps
     - 254.0 to 322.8 ps
   * - core clock skew, flops and SRAM clock pins
     - 69.2 ps
     - 68.8 ps
   * - IR drop, VDD and VSS
     - 1.86% and 1.94%
     - 1.85% and 1.94%
   * - power at SS, workload
     - 68.0 mW
     - 68.0 mW

Kit-update ECO of r8
--------------------

``make signoff-eco`` then ran the ECO stages on r8's frozen final database::

   before: timing func SS setup_wns_ps 15.3 setup_tns_ps 0.0 hold_wns_ps 12.8 hold_tns_ps 0.0
   before: timing func FF setup_wns_ps 274.9 setup_tns_ps 0.0 hold_wns_ps 4.7 hold_tns_ps 0.0
   swap: 1902 cells moved by legalization, 3786 nets on them lost their wires
   swap: 0 banned cells left
   repair: added 8 BUFx2_ASAP7_75t_R
   repair: 0 cells resized
   route: 3802 nets changed, 8 of them lost their wires here
   route: 5 router passes in 76.7 min, 0 violations, 0 restarts after DRT-1231
   finish timing SS: setup WNS 16.5 ps, TNS 0.0 ps, hold WNS 17.0 ps, TNS 0.0 ps
   finish timing FF: setup WNS 275.5 ps, TNS 0.0 ps, hold WNS 3.0 ps, TNS 0.0 ps
   drc: 431 router check markers, 3 off the checker's tile lines (3.99 um)
   views SS: setup WNS 16.5 ps, hold WNS 14.4 ps
   views FF: setup WNS 279.4 ps, hold WNS 3.0 ps
   SIGNOFF PASS mamey_tex_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   changed share   0 of 45817 frozen standard cells resized or moved, banned ones aside: 0.00% (limit 6%)  PASS
   clock report: passed, insertion 169.0 to 326.7 ps (limit 350), skew 68.8 ps (limit 80)
   vt report: passed, SLVT is 25.1% of 45825 cells (limit 28%), utilization 57.1%
   floorplan check: 9 of 9 checks hold
   signoff-eco: every step passed
   signoff: both levels passed

The whole ``make signoff`` took 5 h 18 min of wall time. Sign-off's worst ECO'd hold at FF,
+3.0 ps, is on ``u_tetrahedral_interpolator/s9_tag[12]`` to ``s10_tag[12]``. Not run: the
four-state reset check on the ECO'd block (``make signoff-eco`` does not call it), and the
router check's 431 markers were not read one by one; sign-off's routing check found 0 violations.
