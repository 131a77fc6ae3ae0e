r5: routing stage on the current RTL
====================================

Run r5 took the current RTL through the clock tree, timing repair and global routing. Its detailed route was stopped at its 11th iteration with four markers left, to free memory for the finishing stage of run d1 and because it could not end before this work had to land. No database was written after global routing.

From the stage log::

   clock tree: setup WNS -48.1 ps, TNS -3077.9 ps at SS, hold WNS -67.6 ps at FF
   threshold flavours: SLVT 24.0% of 48213 cells
   timing repair: setup WNS 11.4 ps, TNS 0.0 ps at SS, hold WNS 8.3 ps at FF
   [INFO GRT-0018] Total wirelength: 330294 um
   global route: setup WNS -18.3 ps, TNS -94.7 ps at SS, hold WNS -7.4 ps at FF
   global route repair: setup WNS 11.5 ps, TNS 0.0 ps at SS, hold WNS 7.7 ps at FF
   [INFO DRT-0199]   Number of violations = 8037.

The repair reaches setup and hold at SS and FF on estimated parasitics, with 11.5 ps of setup margin against the 20 ps the plan keeps for the kit update. The worst paths before repair were the S12 to S13 rounding and saturation into the 16 entries of the sample queue. Registering the rounded sample, which adds one cycle of latency (17 to 18, limit 22), is the RTL change that would restore the margin; it has not been made.
