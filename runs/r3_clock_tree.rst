r1 to r5: trial clock tree against review finding R3
====================================================

Review finding R3 predicted that clock gates on every stage would push gated flops past the 350 ps insertion cap or leave about 150 ps of skew. The trial tree at placement time checks it. Figures are the late arrival at every flop and SRAM clock pin of core_clk at SS, with clock gate CLK pins listed apart.

The stock tree missed both limits::

   clock tree: 3969 core_clk sinks, insertion 129.8 to 522.1 ps at SS, skew 392.2 ps

Three causes were read from the tree. The 73 ungated flops (the valid and slot bits of every stage and the register block's state) shared eight long leaves across the die at 428 to 452 ps. The SRAM clock pins hung on those leaves reached 508 to 522 ps, with 547 ps of slew and 242 ps of wire delay on bank 1. The tool's own latency balancing misjudged the gate branches by up to 90 ps, putting 13 delay buffers under one gate.

The tree script now gives the ungated flops SLVT local buffers in 36 um squares, turns the tool's balancing off, gives every SRAM its own buffer fed from the register tree, and balances each branch's mean arrival to the latest in four measured rounds of LVT buffers ahead of the gate. Leaving the x8 and x4 buffers out of the tree took the latest sink from 352 to 317 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Flops and SRAMs (ps)
     - Skew (ps)
     - Gate CLK pins (ps)
   * - r1
     - stock
     - 130 to 522
     - 392
     - 130 to 260
   * - r1
     - local buffers for the ungated flops, SLVT gates
     - 239 to 417
     - 178
     - 119 to 267
   * - r1
     - own branch balancing, own SRAM clock buffers
     - 294.5 to 369.1
     - 74.5
     - 180 to 278
   * - r3
     - x12f and x16f buffers only
     - 253.5 to 316.9
     - 63.4
     - 161 to 249
   * - r5
     - same script
     - 270.3 to 332.8
     - 62.5
     -

R3 is answered at placement: the tree meets 350 ps and 80 ps with SLVT gates and buffers and LVT flops. Hold was not repaired in the trial (-67.6 ps at FF in r5) and setup after the tree reads -48.1 ps, with the worst paths on the S12 to S13 rounding into the sample queue. Both repairs belong to the routing stage, which has not run to completion yet.
