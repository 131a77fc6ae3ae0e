MAMEY-TEX interface
===================

MAMEY-TEX is the color-mapping sampler of one GPU texture unit. It accepts one texel per ``core_clk`` cycle from the texture cache, reconstructs the chroma, converts the texel to 12-bit RGB, maps the color through a 9x9x9 lattice with tetrahedral interpolation, and filters each 2x2 quad into one 16-bit RGB sample for the shader core. Software loads the lattice and the conversion matrix over a register ring that runs on its own clock.

This document gives everything that is visible at the ports and in the registers. The bit-exact reference model in ``model/`` follows it, and so does the testbench.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 14 52

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz (909 ps)
   * - ``core_rst_n``
     - in
     - 1
     - none
     - core reset, active low, sampled by a synchronizer
   * - ``tex_valid``
     - in
     - 1
     - core_clk
     - texel offered
   * - ``tex_data``
     - in
     - 128
     - core_clk
     - texel word
   * - ``tex_ready``
     - out
     - 1
     - core_clk
     - texel accepted at this edge if ``tex_valid`` is high
   * - ``smp_valid``
     - out
     - 1
     - core_clk
     - sample offered
   * - ``smp_data``
     - out
     - 64
     - core_clk
     - sample word
   * - ``smp_ready``
     - in
     - 1
     - core_clk
     - sample taken at this edge if ``smp_valid`` is high
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - none
     - ring reset, active low, sampled by a synchronizer
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - ring slot from the previous node holds a word
   * - ``ring_in_data``
     - in
     - 64
     - ring_clk
     - ring word from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - ring slot to the next node holds a word
   * - ``ring_out_data``
     - out
     - 64
     - ring_clk
     - ring word to the next node
   * - ``ring_node_id``
     - in
     - 4
     - ring_clk
     - this node's number, a strap that is static after reset
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects test: reset synchronizers are bypassed
   * - ``scan_en``
     - in
     - 1
     - static in func
     - 1 shifts the scan chains and opens every clock gate
   * - ``scan_in``
     - in
     - 9
     - chain 8 on ring_clk, others on core_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - as ``scan_in``
     - scan chain outputs

Both buses follow the usual valid/ready rule. A transfer happens at a rising edge at which valid and ready are both high. Once ``smp_valid`` is high, ``smp_valid`` and ``smp_data`` hold until the sample is taken. ``tex_ready`` does not depend on ``tex_valid``, and no input reaches an output without passing a register. In functional mode ``test_mode`` and ``scan_en`` are held at 0.

Texel word
----------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - ``y``
     - luma, 10 bits
   * - [49:10]
     - ``cb[0..3]``
     - Cb of the chroma neighborhood, 10 bits each: top-left [19:10], top-right [29:20], bottom-left [39:30], bottom-right [49:40]
   * - [89:50]
     - ``cr[0..3]``
     - Cr in the same order, starting at [59:50]
   * - [91:90]
     - ``phase_h``
     - horizontal chroma siting phase, in quarter chroma samples from the top-left sample
   * - [93:92]
     - ``phase_v``
     - vertical chroma siting phase, in quarter chroma samples
   * - [101:94]
     - ``u``
     - bilinear weight u, an 8-bit fraction (value / 256)
   * - [109:102]
     - ``v``
     - bilinear weight v, an 8-bit fraction
   * - [111:110]
     - ``pos``
     - quad position: 0 top-left, 1 top-right, 2 bottom-left, 3 bottom-right
   * - [127:112]
     - ``tag``
     - tag, returned with the sample of the quad that this texel closes

Sample word
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [15:0]
     - R, 16-bit unsigned
   * - [31:16]
     - G
   * - [47:32]
     - B
   * - [63:48]
     - tag of the texel that closed the quad

Texel processing
----------------

Every accepted texel is processed in the order of acceptance. The steps below define the result bit-exactly. All shifts of signed values are arithmetic (floor), and all widths are large enough that no intermediate value wraps.

Chroma reconstruction
~~~~~~~~~~~~~~~~~~~~~

With ``ph = phase_h`` and ``pv = phase_v`` the four neighbor weights are, in sixteenths::

   w0 = (4 - ph) * (4 - pv)   top-left
   w1 = ph * (4 - pv)         top-right
   w2 = (4 - ph) * pv         bottom-left
   w3 = ph * pv               bottom-right

   cb12 = (w0*cb[0] + w1*cb[1] + w2*cb[2] + w3*cb[3] + 2) >> 2
   cr12 = (w0*cr[0] + w1*cr[1] + w2*cr[2] + w3*cr[3] + 2) >> 2
   y12  = y << 2

The three values are 12-bit code units (0 to 4092), so the chroma keeps two fraction bits of the 10-bit input.

Color matrix
~~~~~~~~~~~~

The active matrix set ``s`` (``control.matrix_set``) gives nine coefficients ``c[i][j]`` (signed s3.12, 16 bits, value / 4096), three input offsets ``ioff[j]`` (12-bit unsigned) and three output offsets ``ooff[i]`` (13-bit signed). Inputs are ordered j = 0 Y, 1 Cb, 2 Cr, and outputs i = 0 R, 1 G, 2 B::

   x[j]   = in[j] - ioff[j]                       in = (y12, cb12, cr12), signed 13 bits
   sum[i] = c[i][0]*x[0] + c[i][1]*x[1] + c[i][2]*x[2]
   out[i] = clamp(((sum[i] + 2048) >> 12) + ooff[i], 0, 4095)

``out`` is the 12-bit color ``(R, G, B)`` that addresses the lattice.

Lattice gather
~~~~~~~~~~~~~~

The lattice has 9 x 9 x 9 vertices ``L[r][g][b]``, each holding three 16-bit unsigned outputs. The cell is ``(R[11:9], G[11:9], B[11:9])``, from 0 to 7 on each axis. The fraction on each axis is the top ``WEIGHT_BITS`` bits of ``[8:0]``::

   fr = R[8:0] >> (9 - WEIGHT_BITS)       and likewise fg, fb

The eight vertices of the cell are ``c(dr, dg, db) = L[R[11:9] + dr][G[11:9] + dg][B[11:9] + db]`` with each ``d`` 0 or 1. The lattice used is ``control.lattice`` as seen by the texel (see Ring writes and texels in flight).

Tetrahedral interpolation
~~~~~~~~~~~~~~~~~~~~~~~~~

The fractions are sorted into ``f1 >= f2 >= f3``. Equal fractions are ordered R, then G, then B, although the result does not depend on the order of equal fractions. ``cA`` is the vertex with the first axis of that order set, ``cB`` the vertex with the first two axes set, ``c000 = c(0,0,0)`` and ``c111 = c(1,1,1)``. For each output component k, with ``W = WEIGHT_BITS``::

   t[k] = (c000[k] << W) + f1*(cA[k] - c000[k]) + f2*(cB[k] - cA[k]) + f3*(c111[k] - cB[k])
   m[k] = (t[k] + (1 << (W - 1))) >> W

The weights ``1 - f1, f1 - f2, f2 - f3, f3`` are never negative, so ``m`` lies between the smallest and largest of the four vertices and always fits 16 bits. For example, with all fractions 0 the result is ``c000`` exactly.

Quad filter
~~~~~~~~~~~

Each texel's weight comes from its own ``u``, ``v`` and ``pos``, with complements formed in 9 bits (1.0 = 256)::

   U = 256 - u        V = 256 - v
   pos 0: w = U * V   pos 1: w = u * V   pos 2: w = U * v   pos 3: w = u * v

A weight is 17 bits with 1.0 = 65536, so the four weights of a quad with equal ``u`` and ``v`` sum to exactly 65536. A quad is the run of texels accepted since the previous closing texel, or since reset, up to and including the next texel with ``pos = 3``, which closes it. Texels in any order and any number are summed: there is no error state. For each component the sample is::

   S = sum over the quad's texels of w * m[k]
   sample[k] = min(65535, (S + 32768) >> 16)

``S`` is the exact sum, so a quad of many bright texels saturates at 65535 and never wraps. The sample's tag is the closing texel's tag. A quad that is left open when a core reset begins is discarded.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With ``smp_ready`` held high and no ring access, ``tex_ready`` stays high and one texel is accepted every cycle, so an ordered stream gives one sample every four cycles. A quad's sample is offered at most 18 cycles after its first texel is accepted, counted from that acceptance edge to the first edge at which ``smp_valid`` is high with the sample, when nothing stalls. ``tex_ready`` is high in the next cycle only if no ring slot is being made and the 17 places of the queue and output register cover the samples held, the closing texels in the pipeline, the texel accepted in this cycle whatever its position, and one more, so no sample is ever lost under backpressure.

Register ring
-------------

The ring is a chain of nodes on ``ring_clk`` in which every cycle carries one slot, empty or holding one word. This node reads ``ring_in_*`` and drives ``ring_out_*`` one cycle later.

.. list-table:: Ring word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [63:62]
     - ``op``
     - 0 write, 1 read, 2 response, 3 busy
   * - [61:58]
     - ``node``
     - destination node of a request
   * - [57:48]
     - ``reg``
     - register number
   * - [47:0]
     - ``data``
     - write data, or read data in a response

A request is a word with op 0 or 1 and ``node = ring_node_id``. Every other word is passed on unchanged with one cycle of delay. Each request gets exactly one answer, a response (op 2) or busy (op 3), in this node's output slots.

.. list-table:: Ring node, for the word in the current input slot
   :header-rows: 1
   :widths: 35 65

   * - Input slot and node state
     - Output slot in the next cycle, and the new state
   * - empty, no response waiting
     - empty
   * - empty, a response waiting
     - the response, which leaves
   * - a word that is not a request for this node
     - the same word
   * - a request, while a command is held
     - the request with op set to 3 (busy)
   * - a request, nothing held, no response waiting
     - empty; the request becomes the held command
   * - a request, nothing held, a response waiting
     - the response; the request becomes the held command

A held command is passed to the core side. It completes once every effect of the command has taken place, so a later read sees a write. At the rated clocks its answer is ready within 8 ``ring_clk`` cycles of the node taking the request, or of the end of a core reset that the request waits through. Its answer then waits for the next empty slot, or leaves in the slot of the next request as above. A response has op 2, ``node = ring_node_id``, the command's ``reg``, and as ``data`` the 48 data bits of a write as they were sent, or the register value of a read. When the core side refuses a command after a core reset (see Resets), the answer is the command word with op 3.

Registers
~~~~~~~~~

Every register reads back what was written, limited to its width, with the unused bits 0 (a signed field is not sign-extended). Unlisted register numbers read as 0 and ignore writes, and are still answered with op 2.

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 34

   * - reg
     - Name
     - Bits
     - Reset value
   * - 0x000 + 3i + j
     - ``mat0_coef[i][j]``, set 0
     - [15:0], s3.12
     - BT.709, below
   * - 0x009 + j
     - ``mat0_ioff[j]``
     - [11:0], unsigned
     - 256, 2048, 2048
   * - 0x00C + i
     - ``mat0_ooff[i]``
     - [12:0], signed
     - 0, 0, 0
   * - 0x010 + 3i + j
     - ``mat1_coef[i][j]``, set 1
     - [15:0], s3.12
     - BT.2020, below
   * - 0x019 + j
     - ``mat1_ioff[j]``
     - [11:0]
     - 256, 2048, 2048
   * - 0x01C + i
     - ``mat1_ooff[i]``
     - [12:0]
     - 0, 0, 0
   * - 0x020
     - ``control``
     - [0] ``matrix_set``, [1] ``lattice``
     - 0
   * - 0x021
     - ``lattice_index``
     - [3:0] r, [7:4] g, [11:8] b, [12] lattice
     - 0
   * - 0x022
     - ``lattice_data``
     - [15:0] R, [31:16] G, [47:32] B
     - none, an SRAM access

Both reset sets convert 10-bit narrow range (luma 64 to 940, chroma 64 to 960) to 12-bit full range. Each coefficient is the standard's value times 4095/3504 for luma or 4095/3584 for chroma, times 4096, rounded to the nearest integer.

.. list-table:: Reset coefficients
   :header-rows: 1

   * - Set
     - R row (Y, Cb, Cr)
     - G row
     - B row
   * - 0, BT.709
     - 4787, 0, 7370
     - 4787, -877, -2191
     - 4787, 8684, 0
   * - 1, BT.2020
     - 4787, 0, 6901
     - 4787, -770, -2674
     - 4787, 8805, 0

A write or read of ``lattice_data`` accesses the vertex ``(r, g, b)`` of lattice ``lattice`` given by ``lattice_index``, and then increments the index: r is incremented, and a coordinate that reaches 9 or more returns to 0 and increments the next one (r, then g, then b, and b wraps to 0). A data access with a coordinate above 8 leaves the SRAMs alone and reads 0, and still increments. The lattice bit does not change. After a core reset, a data access is answered busy (op 3) and is not applied until ``lattice_index`` has been written, so a command that crosses a core reset can never land on the cleared index.

Banking
~~~~~~~

A vertex ``(r, g, b)`` of lattice ``l`` is held in bank ``4*b[0] + 2*g[0] + r[0]`` at address ``128*l + a``, where ``a`` follows equations (18) to (25) of "A VLSI Implementation of Color Gamut Mapping Method for Real-Time Display Quality Enhancement", section 3.2, with ``(x+1)/2`` for an even index and ``x/2`` for an odd one::

   a = ra + nr*ga + nr*ng*ba
   ra = (r+1)/2 if r even, else r/2        nr = 5 if r even, else 4
   ga = (g+1)/2 if g even, else g/2        ng = 5 if g even, else 4
   ba = (b+1)/2 if b even, else b/2

An SRAM word holds R in [15:0], G in [31:16] and B in [47:32], and [63:48] is written 0. Bank 0 holds 125 vertices of each lattice and bank 7 holds 64. Software sees only the index and data registers.

Ring writes and texels in flight
--------------------------------

A command that needs the datapath takes one slot in the texel stream: every write, to any register, and every read of ``lattice_data``. ``tex_ready`` is low for one cycle to make the slot, and the command is applied when the slot reaches the pipeline stage that uses the register. The outcome is fixed: every texel accepted before the slot is processed entirely with the old register values and the old lattice contents, and every texel accepted after it entirely with the new ones. This holds for the coefficients, the offsets, both fields of ``control`` and the lattice words. Reads of any other register take no slot and return the current value.

For software, a matrix or lattice swap is therefore a single write of ``control``, and takes effect between two texels. The lattice that is not selected can be loaded while the other maps.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a write against texels in flight
     - as above: texels before the slot see the old value, texels after it the new one
   * - a request while a command is held
     - answered busy at once, not applied
   * - a request while a response waits
     - the response leaves in that slot; the request is taken as the next command
   * - a data access while another data access of this node is unanswered
     - not allowed: the master sends a ``lattice_index`` or ``lattice_data`` access only after the previous request to this node has its final answer, and retries a busy request before it sends any later one; otherwise the auto-incremented index can permute the lattice
   * - ``control`` written in mid-stream
     - the swap falls between two texels, at the slot
   * - a request high at the core side when a core reset ends
     - answered busy, not applied; software rewrites ``lattice_index`` and retries
   * - a ``lattice_data`` access after a core reset, before ``lattice_index`` is written
     - answered busy, not applied, and the index does not move
   * - a command answered op 2 across a core reset
     - it ran either before the reset, which then returned the register to its reset value, or after it; which one is free, so software rewrites the register after the reset

Resets
------

Each reset is sampled on its own clock by a two-flop synchronizer, so both edges of a reset take effect on clock edges. Count the first rising edge of the clock at which the reset input is sampled at its new level as edge 0.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Behavior
   * - ``core_rst_n`` falls
     - after edge 1, ``tex_ready`` and ``smp_valid`` are low. The pipeline, the open quad, the sample queue, all registers and the lattice index are cleared. The lattice contents are kept.
   * - ``core_rst_n`` rises
     - ``smp_valid`` stays low through edge 2 and ``tex_ready`` through edge 3, so the first texel is accepted at edge 4. A ring request that is already high at the core side is answered busy.
   * - ``ring_rst_n`` falls
     - after edge 1, ``ring_out_valid`` is low and input words are dropped. A held command and a waiting response are dropped. A command that the core side has already taken completes there, and its answer is discarded.
   * - ``ring_rst_n`` rises
     - words sampled at edges 0, 1 and 2 are dropped and ``ring_out_valid`` stays low, so the first word handled is the one sampled at edge 3. The master sends nothing from the fall of ``ring_rst_n`` until edge 3.

A core reset that begins after the core side has answered a command, while the ring side has not yet taken the answer, keeps that answer, so the command is answered once with op 2 and is not run again. A core reset alone leaves the ring working: other nodes' words pass, and a request that arrives meanwhile waits and is then answered busy. A ring reset alone leaves the texel stream running. The registers are in the core domain and keep their values through a ring reset.

In test mode (``test_mode`` = 1) the synchronizers are bypassed and each reset input acts directly on its synchronous resets, so ``tex_ready``, ``smp_valid`` and ``ring_out_valid`` fall as the reset input falls, and after it rises the ring word sampled at edge 0 is handled and the first texel is accepted at edge 1.
