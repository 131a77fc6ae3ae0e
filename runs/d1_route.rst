d1: first detailed route
========================

The first detailed route ran on a development copy of the clock tree database of 07:34, whose RTL predates the last colour matrix change (the output offsets were then selected between S4 and S5). It is the full design and the full floorplan, and it served to bring up the routing stage. Figures are at SS for setup and FF for hold, from global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - SLVT
   * - clock tree, as read
     - -49.4
     - -1,104.0
     - -90.8
     - 44,258
     - 26.1%
   * - timing repair on placement parasitics
     - +11.1
     - 0
     - +3.4
     - 48,565
     - 23.8%
   * - global route
     - -18.3
     - -473.9
     - -3.2
     -
     -
   * - repair on global-route parasitics
     - +10.2
     - 0
     - +2.6
     - 48,799
     - 23.7%
   * - detailed route
     - +10.2
     - 0
     - +2.6
     -
     -

Global routing had no overflow at 335,972 um of wire with layer adjustments of 0.50 on M2, 0.35 on M3, 0.25 on M4 and M5 and 0.20 on M6 and M7. Antenna checks found nothing, which is expected because the technology LEF states no antenna rules. The routing stage took about 2 h 50 min on 8 threads, beside other runs. Detailed routing went from 8,108 markers after its first pass to 21 after its fourth iteration and ended after its 60th with four left::

   [INFO DRT-0199]   Number of violations = 4.
   violation type: Metal Spacing
     srcs: inst:u_lattice_gather/g_bank\[5\].u_bank/u_ram net:u_lattice_gather/bank_data\[48\]
     bbox = (68.1280, 65.7600) - (68.1520, 65.8080) on Layer M4

Each of the four lies at the line where the two macro rows abutted, on the lowest read-data pin of a north bank (``rd_out[0]``, 48 nm above its edge) against the obstruction of the south bank below it. The count stood at four or five from the sixth iteration on, so more iterations would not have cleared them. The floorplan now stands the rows 1.2 um apart, which also puts the north row on the 2.16 um pin grid. No run has been routed with that floorplan yet.

The finishing stage on this database was stopped once by the kernel's out-of-memory killer, in the router's own checker at 30 GB while another detailed route held 17 GB, and was started again alone. After filler insertion it reported, with OpenRCX parasitics read at each corner::

   finish: 475 router check markers
   finish timing SS: setup WNS 21.2 ps, TNS 0.0 ps, hold WNS -5.4 ps, TNS -6.7 ps
   finish timing FF: setup WNS 272.8 ps, TNS 0.0 ps, hold WNS -5.3 ps, TNS -8.7 ps

The 475 markers of the stand-alone checker are 312 end-of-line keep-out, 86 metal spacing, 36 corner spacing, 34 end-of-line spacing and 7 minimum width, 279 of them on M2 and 146 on M3. The detailed router itself had ended with four, so most of them come either from the fillers placed after routing or from the checker's tile edges, which the sign-off routing check leaves out; that has not been told apart yet. Extracted setup at SS has 21.2 ps of margin, and hold misses by 5.4 ps at both corners, so the next routing run needs a larger hold margin in the repair after global routing. No sign-off run has been made on this database. ``d1_final.jpg`` is the finished layout with its wires.

Sign-off checks on d1
---------------------

The sign-off command was run on this database with a scratch copy of the configuration whose files point at it, in two parts (``--only placement,macros,grid,routing,antenna`` and ``--only timing``). Its own lines::

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M4: 4 ... inst:u_lattice_gather/g_bank[4].u_bank/u_ram and u_lattice_gather/bank_data[0] at 52.996 65.784 um
   N/A   antenna      the kit has no antenna rules
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        30 of 36 items passed
         fail hold/func/SS: -0.005376 ns ... u_lattice_gather/s6_u[4]$_DFF_P_/QN to u_color_matrix/s4_v[2]$_DFF_P_/SI; 4 of 8597 endpoints miss
   PASS  corners      11 of 11 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 93.751 ps (at most 60), u_tetrahedral_interpolator/s8_tag[12]$_DFF_P_/CLK; 68 of 4050 pins over
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed

The sign-off routing check sees only the router's four markers, so the 475 of the stand-alone checker were its tile-edge markers. Setup passes in both modes at every corner. Hold misses by up to 5.4 ps on three to five scan-input endpoints, where one chain's flop feeds the next flop's SI across a short wire; the next run repairs hold with a larger margin. The clock slew limit of 60 ps at TT fails on 68 of 4,050 clock pins, at most 93.8 ps, on leaves of the trial tree that carry too many sinks. Not run on d1: function, logic, power, IR drop, DRC and LVS.
