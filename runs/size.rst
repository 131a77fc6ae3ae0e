Size and the choice of WEIGHT_BITS
==================================

The interpolation weight precision is the parameter that moves the size most, and the specification accepts 6 to 9 bits once trial synthesis gives the area. The design was synthesized at full size with the planned 9 bits from its first synthesis on.

.. list-table::
   :header-rows: 1

   * - Run
     - WEIGHT_BITS
     - Synthesized cells
     - Standard-cell area (um2)
     - Placed cells
   * - r1
     - 9
     - 43,440
     - 5,596
     - 42,461
   * - r3
     - 9
     - 43,643
     - 5,612
     - 42,961

The placed count excludes taps, end caps and the eight macros. The trial clock tree of r3 added about 1,300 cells (44,258 after the tree), and routing repair and hold buffers come on top. At 9 bits the block is below the 50,000 cells the specification estimates, and every smaller setting would move it further away, so WEIGHT_BITS stays at 9. No synthesis at 6 to 8 bits was run for the count. The unit estimate for the interpolator alone, from a yosys and ABC run of the unit at 9 bits, was about 9,200 cells against the plan's 9,000.
