r9: release 1.0 built again, and its shift-mode path
====================================================

Release 1.1 changed stage inputs of release 1.0: the floorplan and placement scripts take the
derivative's outline, macro block and density through variables (release 1.0's defaults unchanged),
the Liberty files are read by a procedure shared with the view script, and the blocks that the
routing ECO stage, the ECO scripts, the finishing script and the clock report repeated moved into
``flow/routed.tcl``. Run r9 builds release 1.0 again from a clean clone to show that its results
do not move. It started at 18:31 on commit 20f965d with an empty build folder and an empty
``HOME`` on 8 threads (``make signoff``). The clone was moved to baf7542 at 18:58, during the clock
tree stage, and to 85f63d9 at 19:57, during routing. The stage inputs that differ between 20f965d
and baf7542 are the routing ECO stage's, the finishing script's and the ECO stages'
(``flow/eco.tcl``, ``flow/finish.tcl``, ``flow/routed.tcl``, ``eco/*.tcl``), which had not run yet;
85f63d9 changed no stage input. The derivative's clean run shared the machine.

Figures against run r8
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - r8
     - r9
   * - floorplan
     - die 169.884 x 130.680 um, 53.9%
     - die 169.884 x 130.680 um, 53.9%
   * - detailed placement
     - 43,001 cells, +59.9 ps, hold -0.2 ps
     - 43,001 cells, +59.9 ps, hold -0.2 ps
   * - routing, global-route repair
     - +21.8 ps, hold +9.8 ps
     - +21.8 ps, hold +9.8 ps
   * - detailed route
     - 0 markers
     - 0 markers
   * - routing ECO stage, one delay buffer
     - ``s4_sum[78]`` 19.9 to 36.4 ps
     - ``s4_sum[78]`` 19.9 to 36.4 ps
   * - after the ECO stage, SS / FF
     - +35.3 ps, hold +11.2 ps / hold +4.1 ps
     - +35.3 ps, hold +11.2 ps / hold +4.1 ps
   * - finishing, SS / FF
     - +35.3 ps / hold +3.5 ps
     - +35.3 ps / hold +3.5 ps

Every figure that the stages print is the same as in r8, to the tenth of a picosecond.

What went wrong in the run
--------------------------

At 22:04 a second make, started in the clone for the ECO's first stages while the first make
waited to run the router check, found the key of the routing ECO stage changed and started that
stage again beside the running make. The running make had computed the key with the rule it read
at 18:31, before ``flow/routed.tcl`` was added to it, so the two rules disagreed although the
inputs were the same. The second start was stopped before it wrote a database, but it had already
overwritten the stage's log (``6_eco.log``) and the router report, so the figures above for that
stage are the lines that make printed from the first log. The keys of the routing ECO and finishing
stages were then written with the current rule, with the databases left as they were. Stopping the
first make to hand the memory lock to the derivative made make delete ``final.odb``, which the
finishing stage then built again.

The ECO level was not built again in this session: its whole-die detailed route takes 77 minutes
and needs the memory lock alone, which the derivative's routing held, so the session ended first.

The shift-mode setup path
-------------------------

Sign-off reads the worst setup in shift mode as +430.2 ps (r8), and the ECO's ``before`` stage
read +753.2 ps there. r9's final database, timed in OpenROAD with ``flow/trace_shift.tcl`` and the
same SPEF, gives the two figures apart. In functional mode the path with 430.2 ps is::

   Startpoint: u_core_registers/ack_busy$_DFF_P_ (core_clk)
   Endpoint: u_ring_node/held_word[47]$_DFFE_PP_ (ring_clk)
     71.3   71.3 v u_core_registers/ack_busy$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...
     30.1  458.8 v hold4443/Y (BUFx2_ASAP7_75t_R)
    909.0  909.0   max_delay
    -19.9  889.1   library setup time
           430.2   slack (MET)

It is the qualified crossing of the ring answer, bound by ``set_max_delay 909
-ignore_clock_latency -from $ack_word -to $held_word``, which both SDCs give. In shift mode
OpenROAD reports no path from ``ack_busy`` to ``held_word`` (its timing of ``held_word``'s D pin
from ``ring_rst_n`` shows the pin is still checked), so its worst shift-mode setup is the next
crossing, ``u_core_registers/ack`` to ``u_ring_node/u_ack_sync/stage1`` under the same bound, at
+756.6 ps (+753.2 ps on r8's ECO). Sign-off times the same path in shift mode as in functional
mode and reads 430.2 ps there. Why OpenROAD's case analysis in shift mode (``scan_en`` and
``test_mode`` at 1) cuts this one path was not traced further.

The constraint is not wrong. In shift mode the flops capture through their scan inputs, so the
bound on the functional D path asks nothing that shift needs, but it repeats the functional bound,
which the same wires must meet anyway, and it is met with 430 ps. It stays.
