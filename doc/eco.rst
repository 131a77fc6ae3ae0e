MAMEY-TEX kit-update ECO
========================

The foundry's late kit update bans every buffer and inverter below drive 2 in all threshold
voltages and every SLVT scan flop, and raises wire capacitance by 10% on M1 to M3 and by 6% on M4
to M7. The ECO takes the frozen block's final database to the update without a new floorplan. It
keeps the outline, the pins and the macro placement, removes every banned instance, meets the
frozen block's targets, and beyond the banned instances moves or resizes at most 6% of the standard
cells. The frozen RTL, constraints and stage scripts are not changed, so ``make`` still rebuilds the
frozen database, and no RTL or test patch was needed.

The update
----------

``eco/kit_update.py`` reads the installed platform and writes into ``build/mamey_tex_eco/kit/``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Content
   * - ``banned.txt``
     - 29 masters found by rule in the Liberty files: buffers, inverters, clock inverters and delay
       cells of drive under 2, and scan flops (SE and SI pins) in SLVT. They are INVx1, INVxp33,
       INVxp67 and HB1xp67 to HB4xp67 in L, R and SL, and SDFH and SDFL x1 to x4 in SL.
   * - ``dont_use.txt``
     - the frozen list (``flow/dont_use.txt``) and the banned masters. The frozen list already bars
       26 of the 29, so INVx1 in three flavours is the only banned cell the frozen block can hold.
   * - ``rcx_patterns.rules``
     - the platform's OpenRCX rules with the capacitance columns of every OVER, UNDER, DIAGUNDER and
       OVERUNDER table scaled by 1.10 on M1 to M3 and 1.06 on M4 to M7. Resistance tables are kept.
   * - ``setRC.tcl``
     - the platform's RC estimate with the layer capacitances scaled the same way, the flat signal
       value by 1.0732 (the ratio of the M2 to M7 sums) and the clock value by 1.06 (M5).

The script stops at the first line of a rules or RC file that it cannot place in a table of a
routing layer. ``make kit-update-fault`` runs it on five bad files in ``tests/cases/kit_update/``
and checks that each fails at its line. The stage scripts read the kit through the variables
``DONT_USE_FILE``, ``RC_SETUP`` and ``RCX_RULES`` of ``flow/setup.tcl``, and every step that clears
part of the dont-use list (the hold repair that bars SLVT) restores the whole list afterwards.

Stages
------

Each stage is a script under ``eco/`` that reads the database of the stage before it and writes
its own into ``build/mamey_tex_eco/``. ``make eco-finish`` runs them in order.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Work
   * - ``before``
     - extraction of the frozen final database with the updated rules, timing of both modes at SS
       and FF, insertion and skew, electrical violations and the banned count by master
   * - ``swap``
     - fillers removed, and every banned instance replaced by the nearest allowed master of the
       same function and flavour (INVx1 by INVx2, which has the same pin shapes at the same origin
       and is one site wider). A cell that has a free site beside it grows into it. The others are
       legalized with every other cell locked, within 10 sites and 2 rows, and only if that fails
       are their row neighbours freed too. A cell that moves loses the wires of its nets.
   * - ``repair``
     - with the kit's dont-use list and RC estimate and the updated extraction: slew and
       capacitance, setup, hold, and then the tree if skew or insertion is over (delay buffers at
       branch roots from measured arrivals). No pin swapping, gate cloning or buffer removal, so
       every change is a resize, a move or an added cell.
   * - ``route``
     - only nets whose pin shapes moved or whose connections changed lose their wires. Global
       route is incremental, and the detailed router makes one pass over the whole die.
   * - finish
     - ``flow/finish.tcl`` and ``flow/drc.tcl`` of the frozen flow with the kit's files: fillers,
       database, DEF, netlist, extraction with the updated rules, the router's check, then GDS.

Changes on run r11
------------------

The figures below come from the ECO stages that ``make signoff`` ran in run r11, the
clean-checkout build of release 1.2, on its frozen final database. Setup is at SS and hold at FF,
with the updated extraction wherever a net has wires and the updated placement estimate for the
nets that lost theirs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Category
     - Cells
     - Detail
   * - banned and replaced
     - 4,644
     - INVx1_ASAP7_75t_R 4,462, INVx1_ASAP7_75t_SL 137, INVx1_ASAP7_75t_L 45, each by the INVx2 of
       its flavour. 2,685 grew into a free site beside them, and 1,959 had none.
   * - banned and moved
     - 1,926
     - legalized. The 3,836 nets on them lost their wires.
   * - resized, banned ones aside
     - 0
     -
   * - moved, banned ones aside
     - 0
     -
   * - added
     - 2
     - BUFx2_ASAP7_75t_R hold buffers
   * - removed
     - 0
     -

The changed share is therefore 0 of the frozen block's 45,739 standard cells (``make
changed-share`` on the ECO's final database, limit 6%), with no banned instance left and the eight
macros at their frozen places and orientations. The tree needed no repair step, since skew stayed
under 72 ps.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen r11, platform rules
     - Before, updated rules
     - After repair, estimate
   * - func setup WNS at SS
     - +30.9 ps
     - +16.2 ps
     - +21.4 ps
   * - func hold WNS at FF
     - +2.3 ps
     - +2.2 ps
     - +5.2 ps
   * - func setup and hold TNS
     - 0
     - 0
     - 0
   * - shift setup WNS at SS, hold WNS at FF
     - +404.2 ps, +2.3 ps (sign-off)
     - +759.1 ps, +13.8 ps
     - not timed
   * - core clock insertion, flops and SRAM clock pins
     - 244.1 to 305.8 ps
     - 248.0 to 311.6 ps
     - up to 309.4 ps
   * - core clock skew
     - 61.7 ps
     - 63.6 ps
     - 62.5 ps
   * - slew and capacitance violations
     - 0
     - 0
     - 0
   * - static IR drop, VDD and VSS
     - 1.64% and 2.48%
     - not run
     - 1.65% and 2.30% after routing (sign-off)

The frozen column comes from the sign-off run of r11, the others from the ECO's stage reports.
In shift mode sign-off's worst setup path is the crossing from ``ack_busy`` to ``held_word``,
bounded by its maximum delay, at +404.2 ps, while the ECO's report gives +759.1 ps with the
updated rules. That difference has not been traced.

Routing
-------

3,840 nets had changed: 3,836 whose cells the swap moved, and the nets of the new buffers. Only
those lost their wires. The detailed router still made its passes over the whole die, with 3,338,
279, 230, 1, 1 and then 0 markers, in 24.2 minutes on 8 threads, and needed no restart after
DRT-1231.

After routing
-------------

The finished ECO database, extracted with the updated rules (``finish`` lines of
``flow/finish.tcl``, own checks of ``make changed-share``, ``clock-report`` and ``vt-report``):

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen r11, platform rules
     - ECO'd, updated rules
   * - func setup WNS and TNS at SS
     - +30.9 ps, 0
     - +12.3 ps, 0
   * - func hold WNS and TNS at FF
     - +2.4 ps, 0
     - +4.8 ps, 0
   * - slew and capacitance violations
     - 0 and 0
     - 0 and 0
   * - core clock insertion, flops and SRAM clock pins
     - 244.1 to 305.8 ps
     - 248.4 to 311.2 ps
   * - core clock skew
     - 61.7 ps
     - 62.8 ps
   * - SLVT share
     - 25.0% of 45,739
     - 25.0% of 45,741
   * - utilization
     - 56.7%
     - 57.0%
   * - banned instances
     - 4,644
     - 0
   * - changed share, banned cells aside
     -
     - 0 of 45,739 (0.00%)
   * - router check markers after fillers, off the checker's tile lines
     - 376, 0
     - 352, 0

``signoff run signoff/mamey_tex_eco.toml`` on this database, with the updated rules at SS, TT and
FF, gave ``SIGNOFF PASS mamey_tex_eco: 28 passed`` (the lock check is not applicable in a clean
clone). Its [frozen] check found logic, pins, pin order and outline unchanged, its goals counted
1,926 moved cells (the legalized INVx2, limit 2,748) and 63.4 ps of skew, and static IR drop was
1.65% on VDD and 2.30% on VSS at 68.1 mW. The figures that
rest on the typical-only SRAM view are estimates, as for the frozen block.
