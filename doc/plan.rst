MAMEY-TEX design plan
=====================

MAMEY-TEX is the 3D-LUT color-mapping sampler of one GPU texture unit. It is one flat hard block on ASAP7 with eight ``fakeram_256x64`` macros and about 43,000 placed cells, closed at 1.1 GHz on ``core_clk`` (909 ps). Software loads the matrix and the lattice over a register ring on ``ring_clk`` at 100 MHz, asynchronous to the core. What is visible at the ports and registers is specified in "MAMEY-TEX interface". This document specifies the implementation behind it.

Design
------

A texel enters from the texture cache on the 128-bit bus at the north edge. The chroma upsampler forms Cb and Cr at the luma position from the 2x2 chroma neighborhood, and the color matrix converts the texel to 12-bit RGB. The top three bits of each component select a cell of the 9x9x9 lattice. The eight vertices of that cell are read from eight banks in one cycle and put into cube order by the vertex switch. The tetrahedral interpolator combines them with the low bits as weights, the bilinear filter sums each quad, and the sample leaves on the 64-bit bus at the south edge. The pipeline never stalls. Backpressure is applied only at the input, through ``tex_ready``.

The datapath units each own a range of pipeline stages (see Pipeline). The remaining modules are listed below.

============================  ==========  =================================================================================
Module                        Clock       Function
============================  ==========  =================================================================================
``ring_node``                 ring_clk    passes ring words on, takes requests for this node, returns answers
``core_registers``            core_clk    matrix sets, ``control``, lattice index, slot requests, core side of the crossing
``lattice_bank``              core_clk    wrapper of one ``fakeram_256x64``
``vertex_switch``             none        three-level butterfly inside ``lattice_gather``
``reset_sync``, ``sync_2ff``  own domain  reset and level synchronizers
``clock_gate``                core_clk    wrapper of the kit's integrated clock gate
============================  ==========  =================================================================================

Every stage carries a valid bit and a slot bit on the free clock. Data registers load only when their stage is valid, through clock gates placed beside the registers they drive. A wide stage is split into two or three gate groups by field, with one buffer level below each gate.

The size estimate below set the first floorplan. ``WEIGHT_BITS`` was planned at 9, to be set within 6 to 9 after the first synthesis so as to come nearest 50,000 placed cells. At 9 bits, the largest setting the specification accepts, the block has 42,912 placed cells (run r11) and 45,739 after routing. Every smaller setting moves it further from 50,000, so ``WEIGHT_BITS`` stays at 9 and the planned size is corrected to the measured one. The design is neither padded nor cut to reach the earlier figure. The measured counts by run are given in the run record "Size and the choice of WEIGHT_BITS".

================================================  ================
Unit                                              Cells (estimate)
================================================  ================
texel_input                                       700
chroma_upsampler                                  1,500
color_matrix, two coefficient sets                9,000
lattice_gather, switch and cube register          4,500
tetrahedral_interpolator                          9,000
bilinear_filter                                   5,500
sample_output                                     1,500
ring_node, core_registers, crossing               2,500
total after synthesis                             34,000
placed, with clock tree, repair and hold buffers  43,000 to 46,000
================================================  ================

Pipeline
--------

The register of stage k holds the result of the stage k logic. A texel is loaded into S0 at the edge at which it is accepted and advances one stage per cycle.

=====  ========================  =============================================================================================================
Stage  Unit                      Work
=====  ========================  =============================================================================================================
S0     texel_input               input register, with the siting phases decoded into the four chroma weights ahead of it
S1     chroma_upsampler          four weighted chroma products (shift and add), summed in pairs
S2     chroma_upsampler          final sums, rounding to 12-bit code units, luma shifted by two
S3     color_matrix              input offsets subtracted, nine products as carry-save pairs
S4     color_matrix              sum of three products per output
S5     color_matrix              rounding, output offsets, clamp to 12 bits
S6     lattice_gather            bank addresses and the ring access mux into the SRAM input registers, with the fraction order and the filter weight formed beside them
S7     lattice_gather            SRAM read, wire and vertex switch into the cube register (8 x 48 bits)
S8     tetrahedral_interpolator  selection of the two middle vertices, differences
S9     tetrahedral_interpolator  products with the sorted fractions as carry-save pairs
S10    tetrahedral_interpolator  sum and rounding to 16 bits
S11    bilinear_filter           filter weight times the interpolated color, carry-save
S12    bilinear_filter           accumulation per quad, rounding and limit at the closing texel
S13    bilinear_filter           sample register, loaded by the closing texel
S14    sample_output             sample queue and registered ``smp_`` outputs
=====  ========================  =============================================================================================================

The latency is counted as in "MAMEY-TEX interface", section Throughput and latency. The first texel of a quad is accepted at edge a, and in an unstalled ordered stream the closing texel follows at edge a + 3. The closing texel reaches S12 at edge a + 15 and its rounded sample is registered in S13 at edge a + 16. With the queue empty the sample is loaded straight into the output register at edge a + 17, so ``smp_valid`` is high at edge a + 18. The latency is therefore 18 cycles, made of 3 cycles for the rest of the quad, 14 stage advances from S0 to S14, and 1 cycle to the first edge at which the sample is offered. The specification allows 18, and the requirement is 22 because of the shader core's return queue, so a ring slot inside a quad still fits (19 of 22).

The S13 register was added at timing closure. Without it the carry-propagate add, rounding and limit of S12 fed the 16 queue entries and the output register directly, and after repair at global route that path kept 11.5 ps of setup slack at SS, short of the 20 ps that the plan keeps for the kit update.

The sample queue holds 16 samples behind the output register, 17 in all. The next value of ``tex_ready`` is high only if these places cover every sample already held, every closing texel in S0 to S13, the texel accepted in the current cycle, and one reserve place for the texel that the registered ``tex_ready`` may still admit, and no slot is being made. For a stream in which every texel closes a quad, with ``smp_ready`` high, one sample is held at the output, so the count is 1 + 14 + 1 + 1 = 17 of 17 and one texel per cycle is sustained even then.

Arithmetic
----------

The formats below give the full width of every intermediate. They are chosen so that no value wraps, and the rounding is exactly that of "MAMEY-TEX interface", section Texel processing. ``W`` stands for ``WEIGHT_BITS``.

======  ===============================  ======================================  ====================================
Stage   Quantity                         Format                                  Rounding
======  ===============================  ======================================  ====================================
S0      y, cb[0..3], cr[0..3]            10-bit unsigned
S0      chroma weights w0 to w3          5-bit unsigned sixteenths, 0 to 16      exact
S1      weighted chroma pairs            14-bit unsigned (at most 16 x 1023)     exact
S2      y12, cb12, cr12                  12-bit unsigned code units, 0 to 4092   (sum + 2) >> 2
S3      x = in - ioff                    13-bit signed                           exact
S3      coefficient times x              28-bit signed, carry-save               exact
S4      sum of three products            30-bit signed                           exact
S5      R, G, B                          12-bit unsigned                         (sum + 2048) >> 12, plus ooff, clamp
S6      bank address                     8 bits, [7] lattice, [6:0] at most 124
S6      fractions fr, fg, fb             W-bit unsigned                          truncated from [8:0]
S6, S7  filter weight                    17-bit unsigned, 1.0 = 65536            exact
S7      cube, eight vertices             3 x 16-bit unsigned each
S8      vertex differences               17-bit signed                           exact
S9      fraction times difference        (17 + W)-bit signed, carry-save         exact
S10     interpolated color m             16-bit unsigned                         (t + 2^(W-1)) >> W
S11     weight times m                   32-bit unsigned, carry-save             exact
S12     quad accumulator, per component  32-bit unsigned, saturating             min(65535, (A + 32768) >> 16)
======  ===============================  ======================================  ====================================

The coefficients are signed s3.12 in 16 bits. Because the matrix works in 12-bit code units, the largest gain of any standard matrix is about 2.15, well inside the s3.12 range of 7.9998. A product of a coefficient (magnitude at most 32768) and x (magnitude at most 4095) stays below 2^27, so three of them fit 30 signed bits. After rounding, the sum has 18 signed bits and the output offset (13-bit signed) makes 19 before the clamp.

The interpolator sum t is a convex combination of the four vertices scaled by 2^W, so it lies between 0 and 65535 x 2^W. It is formed modulo 2^(16+W) (25 bits for W = 9), which is exact for that range and lets the carry-save products be cut to that width.

A filter product is at most 65536 x 65535, below 2^32. The accumulator saturates at 2^32 - 1 instead of wrapping. It may be kept as a carry-save pair with a sticky overflow bit, which gives the same result. Every term is non-negative, so the sum never falls once saturated, and any exact sum of 65535 x 65536 + 32768 or more rounds to 65535 anyway. The saturated 32-bit sum therefore gives the sample of the exact sum for a quad of any length. The accumulator starts each quad from a flag set by a close or by reset, not from a cleared register.

Ring slots
----------

A ring write, and a read of ``lattice_data``, takes one slot. ``tex_ready`` is low for one cycle and an empty position, with its slot bit set, enters S0 in place of a texel. The slot then advances like a texel. A register that texels read in the logic between stages k and k + 1 is written in the cycle in which the slot is in the stage k register, so the new value is loaded at the edge that ends that cycle.

==============================================  ========================  ===========================
Register                                        Read by texels between    Written when the slot is in
==============================================  ========================  ===========================
coefficients, ``ioff``, ``control.matrix_set``  S2 and S3                 S2
``ooff``, both sets                             S3 and S4                 S3
``control.lattice``                             S4 and S5                 S4
``lattice_data`` (SRAM write or read)           S5 and the SRAM           S5
``lattice_index``                               not read by texels        S5, with the data access
==============================================  ========================  ===========================

Because the pipeline never stalls, no texel passes the slot. When the slot is in stage k, every texel ahead of it has already left stage k and used the old value, and every texel behind it reaches stage k after the write and uses the new one. A register may also be read one stage later, between stages k + 1 and k + 2, because the slot leaves an empty position between the last old texel and the first new one. A value needed later still is carried with the texel. Each texel selects its output offsets by its own matrix-set bit between S3 and S4 and carries the selected offsets to S5, which keeps the set select off the S4 to S5 path. It carries its own lattice bit to S6 as address bit 7.

A lattice data access drives the SRAM inputs from the ring side in the cycle in which the slot is in S5. The bank reads the old or writes the new word at the edge between the last old texel's read and the first new texel's read. Read data returns from the cube path in S7. The command is answered after its last effect, when the slot has passed S5, or S7 for a data read.

Memories
--------

Each of the eight banks is one ``fakeram_256x64`` behind a ``lattice_bank`` wrapper. A vertex (r, g, b) of lattice l is held in bank 4 b[0] + 2 g[0] + r[0] at address 128 l + a, where a follows "A VLSI Implementation of Color Gamut Mapping Method for Real-Time Display Quality Enhancement", section 3.2, equations (18) to (25). A word holds R in [15:0], G in [31:16] and B in [47:32], and [63:48] is written 0. The write data bus is shared by all eight banks.

=======  ======================  ====================
Bank     Index parity (r, g, b)  Vertices per lattice
=======  ======================  ====================
0        even, even, even        125 (words 0 to 124)
1, 2, 4  one index odd           100
3, 5, 6  two indices odd         80
7        odd, odd, odd           64
=======  ======================  ====================

Each lattice therefore uses 729 of 1,024 words, and the highest address is 252. For a cell (R, G, B), bank k holds corner k XOR {B[0], G[0], R[0]}, so a valid texel reads all eight banks at once. The switch puts the words into cube order by three butterfly levels that swap by R[0], then G[0], then B[0].

A bank's chip enable is high only in a cycle in which it is read or written. The kit's simulation model drives ``rd_out`` to X at an edge at which chip enable is low, so read data is used only in the cycle after a read. The cube register loads only for a valid texel, and ``ring_rdata`` is taken only from the bank that the ring read. The same model ORs write data into the stored word and starts with every word unknown. A simulation that uses it is therefore correct only where each word is written once after the array has been set to zero. The physical macro is an abstract, so every SRAM figure in this document is an estimate from the typical-only Liberty model, derated by 10% at every corner.

Clocks
------

``core_clk`` enters at the middle of the north edge. Its tree reaches every flop, every clock gate and the eight macro clock pins within 350 ps of insertion delay and 80 ps of skew at SS. The macros hang on the register tree and have no tree of their own. Their clock pins sit at the north end of their pin edge, so all eight lie in the two channels, at the top of the macro block for the north row and at the row boundary for the south row. Clock wires are routed on M5 to M7.

An LVT tree across this core comes to about 290 ps before the clock gates (estimate). The kit's SS tables give SLVT buffers about 15% less delay than LVT (BUFx4 at light load), so clock buffers and clock gates are SLVT and flops stay LVT. The insertion budget below rests on estimates and is confirmed by a trial clock tree at floorplan time.

==============================================  ======================
Segment                                         Delay at SS (estimate)
==============================================  ======================
north pin to the leaf drivers, SLVT buffers     250 ps
SLVT clock gate                                 40 ps
one buffer level below the gate, and leaf wire  30 ps
total, against the cap of 350 ps                320 ps
==============================================  ======================

The margin is about 30 ps. The wrapper instantiates the kit's RVT gate (``ICGx2_ASAP7_75t_R``), and synthesis keeps it as written. The clock-tree stage swaps every gate to its SLVT twin (``ICGx2_ASAP7_75t_SL``, same footprint and pins) before it builds the tree, because the gate sits in series with the tree on every gated flop's clock path and the SLVT gate's shorter delay keeps those flops inside the 350 ps insertion limit, as the SLVT tree buffers do for the rest. The 50 gates count toward the SLVT share. A gate's enable is split by location so that no gate drives more than one buffer level. Each leaf buffer stands at the centre of its flops and no leaf is wider than 60 um, which keeps clock slew at TT under the 60 ps limit (39.6 ps in run r6).

``ring_clk`` enters on the west edge and has a small tree of its own in the west band. It drives ``ring_node``, the ring side of the crossing, the ring reset synchronizer and chain 8, about 300 flops (estimate).

The crossing is a four-phase handshake. The request level passes a two-flop synchronizer into the core domain with the command word held stable beside it, and the acknowledge level returns the same way with the 48-bit answer. The held words change only while the level that guards them is stable, so every path between the domains is given a datapath-only maximum delay of one period of the receiving clock. No path between the two clocks is cut.

Resets
------

Each reset passes a ``reset_sync`` in its own domain. The reset input is sampled by a two-flop synchronizer with no asynchronous clear, so entry to and exit from reset both fall on timed edges. The synchronizer output is the active-low ``active_n``. A registered copy of its inverse is the synchronous reset of every flop in the domain, so every flop enters and leaves reset at the same timed edge. No ASAP7 scan flop has an asynchronous reset, and none is used.

``tex_ready`` and ``smp_valid`` are ANDed with ``active_n`` of the core domain, and ``ring_out_valid`` with that of the ring domain. A port therefore closes one edge after its reset is sampled, before the flops behind it are reset, and no transfer is accepted or offered while they are in reset. The ``tex_ready`` register is cleared by the synchronous reset. After a reset ends, ``active_n`` rises after edge 1 and the synchronous reset is last applied at edge 2, so ``tex_ready`` rises after edge 3 and the first texel can be accepted at edge 4, as "MAMEY-TEX interface", section Resets, allows. A texel can never be accepted at an edge at which the pipeline is reset, because both would need ``active_n`` at opposite levels in the same cycle.

A register behind a clock gate that must be reset has the reset in its gate enable and loads its reset value then. The quad accumulator starts its sum from a flag instead. After a core reset the core side answers a request level that is already high as busy without applying it. The ring reset also passes a two-flop synchronizer into the core domain, which has no bypass in test mode. The core side takes a request only once it has seen the request level low after that copy has risen, because the ring node runs from its power-up state until it has sampled its own reset and can raise a request from random flop values meanwhile. A lattice access is not applied at an edge at which the core side is reset, because that edge also drops the access's answer and the request is then answered busy. After a ring reset the ring side raises no request until the synchronized acknowledge is low, so an acknowledge left from before the reset is absorbed.

In test mode (``test_mode`` = 1) ``active_n`` follows the reset input and the synchronous reset is its inverse, so the reset ports control the flops directly during test. In functional mode ``test_mode`` is held at 0 by case analysis.

Test
----

The modes are func and shift. In shift mode both clocks run at 100 MHz. The flops are mapped to plain DFF cells by synthesis and swapped to SDFH cells of the same drive and threshold voltage afterwards, then stitched into nine chains by placement, each chain a band of the die walked west to east and back. Once the clock tree is built, each chain is walked again clock leaf by clock leaf, latest leaf first, keeping its flops, its two ends and its synchronizer pairs. A hop between flops of one leaf has 15 to 20 ps of hold slack from the flop's own clock-to-output delay, and a hop from a later to an earlier leaf has more, so the chains need few hold buffers (3,174 of 4,145 hops crossed leaves before this step on run r6, 664 after it).

======  ========  ===================================================================
Chains  Clock     Length (estimate)
======  ========  ===================================================================
0 to 7  core_clk  about 625 each, from about 5,000 flops, balanced to within one flop
8       ring_clk  about 300
======  ========  ===================================================================

No chain mixes clocks, so no lockup latches are needed. Every clock gate is an ICG cell with its SE pin on ``scan_en``, so every gate is open during shift. No chain ends on the first stage of a synchronizer, since that flop can be metastable in functional mode and must drive nothing but its second stage and its scan successor. A shift load at 100 MHz takes about 6.3 us (estimate).

Floorplan
---------

The die is a rectangle 1.3 wide to 1 high, and the core is sized so that the standard cells after synthesis plus the macros fill 54% of it. With about 4,000 um\ :sup:`2` of cells (estimate) and 8 x 16.72 x 42.0 = 5,618 um\ :sup:`2` of macros, the core needs about 17,800 um\ :sup:`2`. The swap to scan flops after synthesis adds about 5,000 x 0.073 = 365 um\ :sup:`2` (estimate), which this start absorbs. The die is inset to the core by 1.08 um on every side. The plan values below follow from that and are reset by the first synthesis.

====================  ==================================================================
Item                  Plan value
====================  ==================================================================
die                   154.44 by 118.80 um (1.3 to 1)
core                  152.28 by 116.64 um, 432 rows of 0.27 um, 17,762 um\ :sup:`2`
starting utilization  54% (estimate)
macro block           96.88 by 84.00 um, lower left corner at (27.70, 22.64) in the core
channels              two, 15 um wide, through both macro rows
final utilization     under about 70%, leaving room for the ECO
====================  ==================================================================

The macros form one block of two rows of four. The north row holds the banks with even b and the south row those with odd b. The west channel serves the banks with even g and the east channel those with odd g. In each channel the bank with even r sits on the west side, flipped (FN) so that its pins face east, and the bank with odd r sits on the east side unflipped (N). Every bank's pin edge therefore faces a channel, and the two middle macros of a row abut back to back. From west to east the north row is [0 FN] [channel] [1 N] [2 FN] [channel] [3 N], and the south row is the same for banks 4 to 7. The rows abut.

The first butterfly level swaps across a channel, so each channel holds the bank address logic and the first level for its four banks. The later levels, the cube register, the interpolator, the filter and the queue sit south of the block, with the cube register directly below the channel mouths. The input, the upsampler and the matrix sit north of the block and in the upper side bands. The ring node and the registers sit in the west band. The block sits 10 um below the core's north edge, leaving 22.6 um to the south, because the units south of it hold about twice as many cells (estimate). It is centred east to west, under the clock pin. A halo of 2 um surrounds the block, and a partial placement blockage keeps the channels and their mouths at low density, so the macro pins keep their tracks.

The channel width follows from the vertical tracks at the south end of a channel. The read data of four banks leave there after the first level (4 x 48 = 192 signals), and local wiring of the address logic and the muxes adds about half again, about 290 signals (estimate). Counting 30% of the M3 tracks (pitch 36 nm), 60% of M5 (48 nm, after the power straps) and 70% of M7 (64 nm) as free (estimate), a channel offers about 32 tracks per um. At 15 um that is about 480 tracks, 1.6 times the need, where 10 um would leave only 1.1. The macro pins are on M4 at 0.288 um pitch along the full 42 um edge, so pin access does not limit the width. The congestion map of the first placement sets the final width.

=====  =====  ======================================================================================================================================================================================================================================================
Edge   Layer  Pins, in order
=====  =====  ======================================================================================================================================================================================================================================================
north  M5     west to east ``tex_valid``, ``tex_ready``, ``tex_data[0]`` to ``tex_data[63]``, ``core_clk`` at the centre, ``tex_data[64]`` to ``tex_data[127]`` (131 pins)
south  M5     west to east ``smp_valid``, ``smp_ready``, ``smp_data[0]`` to ``smp_data[63]`` (66 pins)
west   M4     north to south ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``, ``core_rst_n``, ``ring_rst_n``, ``ring_clk``, ``ring_node_id[3:0]``, ``ring_in_valid``, ``ring_in_data[63:0]``, ``ring_out_valid``, ``ring_out_data[63:0]`` (157 pins)
=====  =====  ======================================================================================================================================================================================================================================================

Power plan
----------

Standard-cell rails are on M1 and M2. Straps run on M5 (vertical) and M6 (horizontal), and a mesh on M8 (horizontal) and M9 (vertical) carries the supply. The block's supply pins are the M9 stripes. M8 connects down to the M5 straps at their crossings by via stacks through M6 and M7.

======  ===============================  ==========================================================================================
Layer   Width, pitch per net             Use
======  ===============================  ==========================================================================================
M1, M2  0.018 um, 0.54 um                cell rails
M5      0.12 um, 2.16 um                 straps over the standard cells
M5      0.504 um, two per net per macro  straps over each macro at a quarter and three quarters of its width, on its M4 supply pins
M6      0.288 um, 4.32 um                straps over the whole core, so they cross the M5 straps over a macro every 4.32 um
M8      1.0 um, 10 um                    mesh, crossing the macros every 10 um
M9      1.0 um, 10 um                    mesh and supply pins
======  ===============================  ==========================================================================================

The IR budget rests on these currents at SS and 0.63 V.

===========================================================  =======  =======
Load                                                         Power    Current
===========================================================  =======  =======
eight macros at 3 mW each                                    24.0 mW  38.1 mA
46,000 cells at 0.4 uW each, clock tree included (estimate)  18.4 mW  29.2 mA
block                                                        42.4 mW  67.3 mA
===========================================================  =======  =======

The macros draw 38.1 mA over 5,618 um\ :sup:`2`, which is 6.8 uA/um\ :sup:`2`. The standard cells are taken at twice their average density in the arithmetic cones, 7.1 uA/um\ :sup:`2` (estimate). The limit of 3% per rail is 18.9 mV at 0.63 V, counted from the feed points on the M9 pins, and it is shared out between the three levels of the grid. The kit's RC set-up gives the resistance of M1 to M7 and of the vias. For M8 and M9 it gives none, and 0.2 ohm per square is assumed (estimate).

====================================  =============  ======================================
Share                                 Budget         Estimate
====================================  =============  ======================================
mesh, M8 and M9 with the feed points  1.0%, 6.3 mV   3.4 mV over the macros
straps, M5 to M7 with vias V4 to V7   1.3%, 8.2 mV   3.4 mV over a macro, 2.9 mV over cells
rails, M1 and M2 with vias V1 to V4   0.7%, 4.4 mV   0.4 mV
total                                 3.0%, 18.9 mV  7.2 mV
====================================  =============  ======================================

The macros' grid keeps the core grid's rails and vias out of a halo round each macro. Rows stop 1.08 um short of a macro, so the rail that bounds the last row below a bank lies on the edge of a 1.08 um halo, and its vias are dropped under the whole bank row. That rail is then fed only from the channels and the ends of the block. Release 1.0's grid has this halo and meets the limit. On the derivative the rail carried the worst VSS drop (3.95%, run c2), so its grid uses a halo of 0.81 um, which keeps those vias, and VSS then read 2.38% (run c3) and 2.02% (run c4).

The estimates are worked out as follows. An M9 stripe collects 6.8 uA/um\ :sup:`2` x 10 um = 68 uA per um of its length and has 0.2 ohm per um. Fed at points 40 um apart it drops 68 uA/um x 0.2 ohm/um x 40\ :sup:`2` / 8 = 2.7 mV. M8 between M9 stripes adds 0.2 mV, and the V8 array at each crossing (0.68 mA through about 0.7 ohm) adds 0.5 mV. Fed only at the north and south edges, the same stripe would drop about 23 mV, so the analysis assumes feed points over the block, as stated in "MAMEY-TEX integration notes", section Power and IR.

Each 0.504 um M5 strap over a macro carries half of the macro's 4.76 mA, 57 uA per um of its length, at 0.92 ohm per um. Between feeds 10 um apart it drops 0.65 mV. The via stack from M8 carries 0.57 mA, which through eight cuts per via layer (about 3.5 ohm) drops 2.0 mV. The macro's own M4 pins carry the current at most 4.2 um from a strap and add 0.5 mV, and V4 adds 0.3 mV. A stock 0.12 um strap over the cells carries 15 uA per um and drops 0.7 mV between feeds plus 2.1 mV in its stack of two cuts per via layer. The rails (M1 and M2 in parallel, 28 ohm per um) carry 3.8 uA per um and drop 0.06 mV between straps 2.16 um apart, and the single-cut stack from M2 to M5 adds 0.4 mV. The rail share is the largest against its estimate because local density, clock buffers and high-drive cells are not resolved by an average. Signoff ir uses the activity of the workload run instead of these figures.

Timing budgets
--------------

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, with 27 ps setup and 8 ps hold uncertainty and 5% OCV on cells and wires. Every port budget counts from the mean clock arrival at the block's registers, with a minimum external delay of 0. The port registers are placed near their pins and their clock arrival is held within 20 ps of the mean (plan value), which the skew check at port registers measures.

===========================  ========  ==============  =====================================================
Ports                        External  Internal at SS  Path
===========================  ========  ==============  =====================================================
``tex_valid``, ``tex_data``  410 ps    452 ps          pin through the phase decode to S0
``tex_ready``                410 ps    472 ps          clock to Q and the ``active_n`` gate to the pin
``smp_valid``, ``smp_data``  365 ps    517 ps          clock to Q (and the ``active_n`` gate) to the pin
``smp_ready``                365 ps    497 ps          pin to the queue pointer and the ``tex_ready`` credit
``ring_*``                   5 ns      about 4.95 ns   ring_clk at 10 ns
===========================  ========  ==============  =====================================================

The internal figure is 909 ps less the external delay, the setup uncertainty and, for inputs, a flop setup of about 20 ps (estimate), and the ring figure the same. Every data output and ``tex_ready`` come from a register, so no input reaches an output. Hold on the input ports is met with BUFx2 hold buffers where a port register's clock arrives after the mean.

A stage of the pipeline has the following budget at SS. The logic target per stage is therefore about 550 ps, leaving about 160 ps for wire.

==================================================================  ======
Item                                                                Delay
==================================================================  ======
clock period                                                        909 ps
setup uncertainty                                                   27 ps
setup margin kept for the kit update                                30 ps
LVT flop clock to Q and setup (estimate)                            75 ps
local skew and OCV on the clock path that is not shared (estimate)  40 ps
5% OCV on the data path                                             35 ps
left for logic and wire                                             702 ps
==================================================================  ======

The gather is one cycle from the SRAM clock edge. The SRAM's own input register is the S6 register, so the address logic has the whole S5 cycle. The read path into the cube register comes to about 584 ps, which leaves about 325 ps for the wire estimate to grow.

=========================================================================  =================
Item                                                                       Delay at SS
=========================================================================  =================
SRAM clock to ``rd_out``, 218 ps derated by 10%                            240 ps (estimate)
wire from the pins through the channel to the cube register, about 100 um  130 ps (estimate)
vertex switch, three levels                                                100 ps (estimate)
5% OCV on wire and switch                                                  12 ps
cube register setup                                                        25 ps (estimate)
setup uncertainty                                                          27 ps
skew between the macro clock pin and the cube register                     50 ps (estimate)
total                                                                      584 ps
=========================================================================  =================

SLVT is limited to 28% of instances, about 12,800 of 46,000. Clock buffers and gates take a few hundred (estimate). Logic is mapped to LVT, and timing repair moves cells to SLVT only on failing paths. The matrix, the interpolator and the filter multipliers compete for the rest, so the SLVT share is reported on every placed run, and a share above 25% (plan value) is answered by restructuring the stage that uses most of it. Flops stay LVT.

Kit update readiness
--------------------

The frozen block uses the kit as released. The update bans every buffer and inverter below drive 2 and every SLVT scan flop, and raises wire capacitance by 10% on M1 to M3 and by 6% on M4 to M7. The ECO keeps the outline, the pins and the macro placement, swaps every banned instance, and moves or resizes at most 6% of the other standard cells, about 3,000 (estimate).

The flow keeps the platform's don't-use list, which already excludes the xp33 and xp67 cells, the hold buffers among them, and flops stay LVT. INVx1 in every threshold voltage is therefore the only banned cell that can appear in the frozen block. Each replacement by INVx2 needs one more site, which the final utilization under about 70% leaves room for.

A stage of 550 ps of logic, in which about a quarter of the load is M1 to M3 wire (estimate), slows by about 0.10 x 0.25 x 550 = 14 ps, and the 6% rise on M4 to M7 adds about 5 ps on its longer nets (estimate). Hold can still change where the launch and capture clock paths differ in wire, so the trial also checks hold at FF. Before the frozen block is signed off, the update is applied by script to the extraction of a copy of the frozen database and the banned instances are swapped there, with timing, insertion and skew read again.

On run r6 the trial lost at most 18.5 ps of setup at SS on the 200 worst endpoints, so the frozen block keeps the measured loss plus 10 ps, 28.5 ps, and its routing stage repairs setup with 20 ps to spare on global-route parasitics, which extraction has so far improved by about 11 ps. Skew grew by 2.0 ps and insertion by 6.1 ps, all of it in wire, and hold at FF fell by 3.7 ps once the INVx1 loads became INVx2. The frozen block held 4,665 INVx1 instances and no other banned master. The figures are in the run record "Run r6: estimate errors, hold buffers and the kit-update trial".
