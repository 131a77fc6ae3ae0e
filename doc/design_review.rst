MAMEY-TEX design review
=======================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and every fault below was shown with a failing case and fixed in the plan. Bench runs are runs of the top-level testbench, named by their plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Converting 10-bit narrow range to 12-bit full range in 10-bit code units needs a Cb to B gain of 8.48 (BT.709) or 8.60 (BT.2020), above the s3.12 limit of 7.9998, so pure blue (Y 127, Cb 960) saturates at B = 3878 or wraps to 0.
     - serious
     - The matrix works in 12-bit code units, with luma shifted by two and chroma carrying two fraction bits, which brings the largest gain to about 2.15. The reference model checks every reset value against the register format.
     - ``test=vectors`` and ``test=extremes`` through both reset sets, and the reference model's check of the reset values
   * - R2
     - A command held across a core reset is executed again after it at the cleared lattice index, so a write meant for lattice 1 lands on vertex (0, 0, 0) of the lattice in use.
     - serious
     - A request already high when a core reset ends is answered busy and not applied. The reset clears the lattice index, and software rewrites it. The testbench then found the same fault for a write that the ring node held when the reset began but raised to the core side only after it ended, so a data access after a core reset is now answered busy until the index has been written.
     - ``test=core_reset``, with a reset in each handshake phase of a lattice write and the lattice read back; ``test=ring`` checks the busy answer before the first index write
   * - R3
     - Clock gates on every stage put gated flops at 350 to 380 ps of insertion against the cap of 350 ps, or leave about 150 ps of skew against 80 ps.
     - serious
     - SLVT clock buffers and gates with LVT flops, gates beside their registers with one buffer level below, and a trial tree at floorplan time.
     - trial clock tree, and insertion and skew on every routed run
   * - R4
     - The filter weight 1.0 (u = v = 0) needs 17 bits. With 8-bit complements the four weights sum to 65025, and a white quad reads 65025.
     - moderate
     - Complements 256 - u and 256 - v in 9 bits and weights in 17 bits with 1.0 = 65536, so the weights of a quad sum to exactly 65536.
     - ``test=extremes`` with u and v at 0 and 255, white and black quads, and ``test=vectors``
   * - R5
     - A master that fills every ring slot starves the node's answer, because its requests come back busy and no empty slot reaches the node.
     - moderate
     - A request that meets a waiting answer carries the answer away in its slot and becomes the next command. The master also leaves one empty slot in every revolution.
     - ``test=ring``, with a full ring and back-to-back requests to this node
   * - R6
     - A registered ``tex_ready`` with a synchronous reset accepts one texel at the edge after ``core_rst_n`` falls, and gated registers miss a synchronous reset, so a half-summed quad leaks into the first sample after reset.
     - moderate
     - ``tex_ready`` and ``smp_valid`` gated by the synchronizer output, synchronous resets from a registered copy, the reset in the gate enable of gated registers that need it, and the accumulator started from a flag.
     - ``test=core_reset``, with a reset in mid-traffic at each quad position and a texel in the first cycle after it
   * - R7
     - Ring words that arrive while ``ring_rst_n`` is low, or while the synchronizer releases, are lost without an answer.
     - moderate
     - ``ring_out_valid`` is low and words are dropped in reset and for three ``ring_clk`` edges after it. The ring is reset as a whole and the master sends nothing in that window.
     - ``test=ring_reset``, with a reset in mid-traffic, a request just after the window and one inside it that gets no answer
   * - R8
     - With repeated closing texels and ``smp_ready`` low, the registered ``tex_ready`` admits two closing texels after the credit check, so five samples meet four free places and one is lost.
     - moderate
     - The credit for the next cycle counts the texel accepted in the current cycle.
     - ``test=backpressure``, with repeated closing texels under full backpressure
   * - R9
     - Chroma reconstruction in one stage takes about 965 ps at SS with uncertainty and OCV, against 909 ps.
     - moderate
     - Two upsampler stages, the siting phase decoded ahead of the S0 register (latency 17 of 22, 18 after the S13 sample register was added at timing closure), and carry-save pairs out of multiplier stages.
     - placed timing at SS
   * - R10
     - One stock M5 strap per macro drops 22 mV (3.5%) on its own with 3 mW per macro.
     - moderate
     - At least two M5 straps per macro, M6 and M8 crossings every 10 um or less over the macros, and the 3% shared out between the layers in "MAMEY-TEX design plan", section Power plan.
     - signoff ir at SS with the macro budget, per rail
   * - R11
     - The kit update adds 10% capacitance on M1 to M3, where the multiplier cones route, so endpoints closed within 15 ps of zero fail and their repair spends the 6% change budget.
     - moderate
     - The frozen block is closed with about 20 ps of setup margin at SS, and the update is applied to a copy of the frozen database before sign-off to count the changed cells.
     - trial ECO

The cases below came from a second reading of the plan and were fixed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A master that retries a busy request after sending later ones, or sends a data access while an earlier one is unanswered, lets the auto-incremented lattice index step in a different order, so the lattice is permuted.
     - serious
     - The master rule in "MAMEY-TEX interface", section Requests that meet on one resource.
     - ``test=ring``
   * - S2
     - An asynchronous reset assertion reached ``tex_ready``, ``smp_valid`` and the registered reset copy without timing, so a port could change in the middle of its neighbor's cycle and flops could enter reset at different edges.
     - serious
     - Both reset edges are sampled by the two-flop synchronizer, which has no asynchronous clear, and the ports are gated by the synchronizer's output flop.
     - ``test=core_reset`` and the reset crossing check
   * - S3
     - A quad of many bright texels wraps a finite accumulator, so the sample comes out dark instead of 65535.
     - moderate
     - The accumulator saturates, and the specification defines the sample from the exact sum.
     - ``test=extremes`` and the vectors case ``filter_edges``
