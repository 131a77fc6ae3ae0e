c1: floorplan of mamey_tex_compact
==================================

The derivative's outline is fixed at 158.652 x 122.040 um. Its synthesis on the updated kit gave
43,264 instances and 11,212.8 um2 with the macros (0 banned instances), which the floorplan
reports as 62.3% starting utilization. The macro block keeps release 1.0's arrangement, two rows of
four with two 15.12 um channels and 1.2 um between the rows, because the channels carry the bank
read data and release 1.0's channel width routed clean. What had to be decided was where the block
sits in the smaller core.

The first placements all stopped in the detailed placer's check (DPL-0033, 50 cells not in rows).
Every one of them was a tap cell inside a channel-mouth blockage. The taps stand in columns
24.948 um apart from x = 2.16 um, and with the block centred in x (lower left corner at x =
30.672 um) one column ran through each mouth. Release 1.0's block starts at x = 36.288 um, where
both mouths fall between tap columns. The block's x is therefore chosen from the two windows
that keep every mouth clear of a column, about 10.8 to 21.3 um and 35.7 to 46.2 um.

Three positions were then placed and, for the first two, globally routed without a clock tree
(``flow/floorplan_probe.tcl``, the routing stage's layer adjustments). Setup is at SS with the
updated RC set-up, on placement and on global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Variant
     - Block corner (um)
     - Bands north / south (um)
     - Setup after placement (ps)
     - Setup at global route (ps)
     - Overflow
     - Wire length (um)
   * - A
     - 36.288, 25.920
     - 8.8 / 23.8
     - +34.0
     - +6.5
     - 0
     - 300,103
   * - B
     - 36.288, 19.440
     - 15.3 / 17.3
     - +44.1
     - +4.7
     - 0
     - 300,978
   * - C
     - 19.008, 25.920
     - 8.8 / 23.8
     - +1.1
     - not run
     - not run
     - not run

C, with the block against the west band, cost 33 ps of setup at placement and was dropped. A and B
both routed globally without overflow after one extra iteration, with M2 at 42% and M3 at 34 to
35% of capacity. In B the southern units fill the south band and both side bands down to the
south edge, and the congestion map is hottest in the north band above the west pair of banks,
where the texel bus meets the matrix. A moves the block north by 6.5 um, which gives the
southern units (about twice the northern cells) a band of 23.8 um. Its worst paths at placement are
in the matrix (``u_color_matrix/s5_rgb``, +34.0 ps), which now spreads into the upper side bands,
and its global-route setup is 1.8 ps better than B's. A was taken for the derivative.

Both density pictures show the south-west corner and a strip along the east edge nearly empty,
as in release 1.0, while most 5 um bins hold 60 to 80% cells. The placer packs to its target
density of 0.70 and nothing pulls cells into those corners. A run at a lower target density was
not made, so whether it evens the core out is open.

Pictures: ``c1_probe_A_density.jpg``, ``c1_probe_A_congestion.jpg``, ``c1_probe_B_density.jpg`` and
``c1_probe_B_congestion.jpg`` (placement density in 5 um bins, global-route usage with the blocked
tracks and layer adjustments counted as used).
