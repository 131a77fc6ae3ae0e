MAMEY-TEX integration notes
===========================

MAMEY-TEX is the color-mapping sampler of one texture unit. It takes texels from the texture cache at the north edge, returns filtered samples to the shader core at the south edge, and is loaded by software over the register ring at the west edge. The ports, words, registers and reset behavior are specified in "MAMEY-TEX interface". These notes give what the surrounding chip must provide.

Ring master
-----------

The ring master must keep the rules below. The node relies on them, and a master that breaks one can lose an answer, corrupt the lattice or hang the ring.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - Reason
   * - Leave at least one empty slot in every revolution of the ring.
     - A node puts its answer into an empty slot. A request can also carry a waiting answer away, but a ring without empty slots can still delay answers without bound.
   * - Send a ``lattice_index`` or ``lattice_data`` access only after the previous request to this node has its final answer (op 2).
     - Every data access increments the lattice index. An access that overtakes another one changes the order in which vertices are visited and permutes the lattice.
   * - Retry a request answered busy (op 3) before sending any later request to this node, except that after a core reset ``lattice_index`` is rewritten first.
     - The same reason. The outcome of each case is listed in "MAMEY-TEX interface", section Requests that meet on one resource.
   * - Rewrite ``lattice_index`` after every core reset and every ring reset before the next data access.
     - A core reset clears the index, and a request that was pending across the reset is answered busy without being applied. A ring reset can discard the answer of a data access that has already moved the index.
   * - Send nothing to any node from the fall of ``ring_rst_n`` until the third ``ring_clk`` edge after it rises has passed.
     - Words in that window are dropped without an answer, as stated in "MAMEY-TEX interface", section Resets. The whole ring is reset together.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each can be asserted alone. Both are sampled by synchronizers, so they act only on edges of their own clock. Each clock must run while its reset is low and may stop while it is high; the crossing then waits, and a held command completes once both clocks run. Both resets must be low from power-up, and they may be released in either order. Each reset must stay low for at least three rising edges of its own clock so that it is sampled cleanly. No flop has an asynchronous clear, so the outputs are undefined from power-up until the reset has been sampled.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Reset
     - Clears
     - Keeps
   * - core reset
     - pipeline, open quad, sample queue, all registers (which return to their reset values), lattice index
     - lattice contents, ring traffic to and through this node
   * - ring reset
     - the node's held command and waiting answer, and words passing through the node
     - registers, lattice, texel stream

A core reset alone leaves the ring running. Requests for this node that arrive meanwhile wait and are then answered busy. A ring reset alone leaves the texel stream running, and a command that the core side has already taken completes there without an answer. Software that resets the core must therefore reload any register that it had changed from its reset value, and rewrite ``lattice_index``.

Clocks
------

``core_clk`` is 1.1 GHz (909 ps) and is taken from the GPU clock leaf that also feeds the texture cache and the shader core. Its pin is at the middle of the north edge. The block's insertion delay from that pin to its registers and macros is at most 350 ps and its skew at most 80 ps at SS, so that the leaf can be balanced with the cache and the shader core. The mean insertion delay of the delivered block is carried in its timing model.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock arrival at SS, extracted
     - Frozen block, run r11
     - ECO'd block (hand-off), run r11
   * - flops and SRAM clock pins, earliest to latest
     - 244.1 to 305.8 ps
     - 248.4 to 311.2 ps
   * - skew
     - 61.7 ps
     - 62.8 ps
   * - clock gate pins, earliest
     - 146.3 ps
     - 149.4 ps

The parent should balance its leaf against the latency in the delivered timing model, which is written from the ECO'd block, rather than against these figures.

``ring_clk`` is 100 MHz and asynchronous to ``core_clk``, with any phase. Its pin is on the west edge. In shift mode both clocks run at 100 MHz.

Ports and timing
----------------

Every budget below is the external delay, counted from the mean clock arrival at the block's registers, at SS with 5% OCV. The minimum external delay is 0. Drivers are assumed to be BUFx4_ASAP7_75t_R and loads 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 36

   * - Ports
     - Edge
     - External delay
     - Neighbor
   * - ``tex_valid``, ``tex_data``, ``tex_ready``
     - north
     - 410 ps
     - texture cache
   * - ``smp_valid``, ``smp_data``, ``smp_ready``
     - south
     - 365 ps
     - shader core
   * - ``ring_*``
     - west
     - 5 ns
     - previous and next ring node
   * - ``core_rst_n``, ``ring_rst_n``
     - west
     - asynchronous
     - reset controller
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - shift mode only
     - test controller

Every data output is driven straight from a register, and ``tex_ready`` and ``smp_valid`` are registers gated only by the reset synchronizer output. ``tex_ready`` does not depend on ``tex_valid``, and no input reaches an output in functional mode. ``ring_node_id`` is a strap and must not change after ``ring_rst_n`` has risen. ``test_mode`` and ``scan_en`` must be held at 0 in functional mode.

Power and IR
------------

The block has one supply pair, VDD and VSS, at 0.7 V nominal and 0.63 V at SS. Its supply pins are the VDD and VSS stripes on M9. Its power at SS on the running stream of the workload test is 68.1 mW for the ECO'd block of run r11 (67.8 mW frozen), of which the eight SRAMs take 48.8 mW. The SRAM figure is their Liberty power plus the budget of 3 mW each, so it is an estimate.

The block keeps static IR drop within 3% per rail, 18.9 mV at SS, measured from the points at which the parent's supply reaches its M9 pins. The ECO'd block of run r11 gives 1.65% on VDD and 2.30% on VSS with those points 40 um apart. The drop in the parent's grid and bumps above those points belongs to the parent's own budget, since the drops of the two levels add. The block's figure assumes that every M9 supply stripe is fed at points no more than about 40 um apart along its length. Fed only at the block edges, one stripe would drop about 23 mV (estimate), which exceeds the block's whole budget.

Supply connection
~~~~~~~~~~~~~~~~~

The pitch of the M9 supply stripes is set by the power grid script. The feed points that the IR analysis uses are four on each stripe, 40 um apart and centred on it (y = 5.34, 45.34, 85.34 and 125.34 um), as listed under ``[power]`` in the sign-off configuration, and the parent must connect to each stripe at least that often.

Test
----

There are nine scan chains. Chains 0 to 7 are on ``core_clk`` and chain 8 is on ``ring_clk``, with ``scan_in[n]`` and ``scan_out[n]`` at chain n. In shift mode ``test_mode`` and ``scan_en`` are 1, every clock gate is open, and the reset synchronizers are bypassed so that the reset ports act directly.

Hand-off views
--------------

The views below are built by ``make handoff`` from the ECO'd database into ``build/mamey_tex_eco/handoff/`` and are delivered with "MAMEY-TEX kit-update ECO", the note of the ECO's changes and of the timing before and after it. Each Liberty model is written in an OpenROAD session of its own with one corner loaded, from a copy of the functional SDC without ``set_driving_cell``, since with both corners loaded the fast model took the slow clock-to-output delay and with the driving cell every arc carried its delay. The SPEF is checked against a fresh extraction of the database with the updated rules before the models are written.

The Liberty models assume an ideal driver on every input, the clock port included: no driving cell, a zero transition at the pin and the clock edge at the ``core_clk`` pin at time 0. Each register's clock arrival in the models is the block's own insertion delay from that pin, with the tree as routed. The constraints, and the flat timing of sign-off, drive every input through ``BUFx4_ASAP7_75t_R``, which adds that cell's delay and output slew at the clock pin and at every data input. The two readings therefore differ slightly. On run r11 the worst hold at FF of the ECO'd block was 4.5 ps in flat timing and 3.5 ps in its FF model. The difference comes from the drivers that the model leaves out. A parent that times the block with these models must put its own clock driver and the arrival of its clock leaf at the ``core_clk`` pin.

Every path that starts or ends at an SRAM rests on the typical-only ``fakeram_256x64`` view, derated by 10% late and early at every corner, so the models' arcs through the gather stage, the SRAM power (their Liberty power plus the budget of 3 mW each) and the IR drop around the macros are estimates. The GDS holds the SRAMs as empty cells.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - layout of the block. The kit has no layout for ``fakeram_256x64``, so the macros appear as empty cells of the right name.
   * - LEF
     - abstract with outline, pins, M9 supply stripes and routing obstructions
   * - Liberty
     - timing model of the ports in functional mode, at SS and FF
   * - netlist
     - Verilog of the routed block, with the scan chains
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints by mode, func and shift

Compact derivative
------------------

mamey_tex_compact is the same RTL, ports, clocks, modes and timing budgets in a smaller outline, built on the updated kit from synthesis on. Everything above holds for it except the figures in this section, which are from run c4, its release 1.2 sign-off. Its hand-off set is built by ``make compact-handoff`` into ``build/mamey_tex_compact/handoff/`` with the same views, written the same way, and its models assume the same ideal drivers.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - mamey_tex_compact, run c4
   * - die
     - 158.652 x 122.040 um (19,361.9 um\ :sup:`2`, 1.300 to 1), core 154.332 x 117.720 um inside a 2.16 um margin
   * - macro block
     - two rows of four ``fakeram_256x64`` with two 15.12 um channels, lower left corner at (36.288, 25.920) um
   * - texel bus and ``core_clk``, north edge on M5
     - 131 pins at a 0.672 um pitch from x = 35.676 to 123.036 um, ``core_clk`` in the middle
   * - sample bus, south edge on M5
     - 66 pins at a 0.672 um pitch from x = 57.516 to 101.196 um
   * - ring, resets, test and scan ports, west edge on M4
     - 157 pins at a 0.576 um pitch from y = 105.948 um (``scan_in[0]``) down to 16.092 um (``ring_out_data[63]``)
   * - supply
     - VDD and VSS stripes on M9, 1.6 um wide at an 8.64 um pitch, the same as release 1.0
   * - feed points used for IR
     - three on each M9 stripe, 40 um apart (y = 21.02, 61.02 and 101.02 um)
   * - clock arrival at SS, extracted, flops and SRAM clock pins
     - 247.7 to 298.8 ps, skew 51.1 ps; clock gate pins from 143.5 ps
   * - worst setup and hold in the models
     - +29.2 ps at SS, +2.7 ps at FF
   * - power at SS, workload stream
     - 68.1 mW, 48.9 mW of it in the SRAMs (estimate, as above)
   * - static IR drop from the feed points
     - 1.85% on VDD and 2.02% on VSS, highest at clock buffers in the west channel

The parent must feed every M9 stripe of the derivative at least at the three points listed, which are 40 um apart as for release 1.0. Its grid keeps the core grid's vias 0.81 um from each macro, where release 1.0 keeps them 1.08 um away, so that the rail below the south row of banks is fed under the banks.
