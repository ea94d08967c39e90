Run 61: first floorplan and placement of the derivative with one residual table
================================================================================

The derivative (``make VARIANT=single``) was synthesized from its own file set
and laid out with the plan's first floorplan, the compact derivative's
settings read first. The locked bench passed on its RTL before any layout
(16 of 16 items, 64 s). Synthesis gave 41,284 cells, 4,384 flops, 48 clock
gates and five SRAMs (release 3.1: 40,964 cells, 4,598 flops, 54 gates,
eight SRAMs), with the FLOW-040 estimate at 5.61 ns against the 5.882 ns
clock.

Outline. 290 rows of 3,654 sites give a core of 1,753.92 x 1,096.20 µm
(1.600:1) and a die of 1,984,983 µm² against the specification's
2,000,000 µm². The column is stacked from the south edge (pairs 2 and 3, then
0 and 1, each channel 92.90 µm, then the residual table with a 40 µm
channel) and reaches 835.38 µm, which leaves the LMS strip 260.82 µm of
height over 809.64 µm. The regions that the script derived:

.. list-table::
   :header-rows: 1

   * - region
     - x (µm)
     - y (µm)
   * - LMS strip
     - 10.08 to 819.72
     - 846.72 to 1,107.54
   * - free strip at the mouths
     - 819.72 to 889.72
     - full height
   * - interpolator and arbiter
     - 889.72 to 1,079.72
     - 91.34 to 1,047.06
   * - ring node
     - 819.72 to 1,079.72
     - 11.34 to 91.34
   * - lanes 0 to 3
     - 170.88 µm each from 1,079.72
     - full height

Global route of the first layout (congestion picture
doc/images/single_congestion.png, made from this layout)::

   Total          1463710        432491           29.55%             7 /  9 / 495
   [INFO GRT-9011] Tightest area (878.4, 806.4) (907.2, 835.2) um: 122% of what detailed routing can fill; 4.2% of the die is above 100%.
   after repair:
   Total          1463710        436137           29.80%             7 /  8 / 331

The 162 gcells over capacity lie at the mouth of the residual table's
channel and the south-east corner of the LMS strip, where the 256 outputs of
the residual wrapper's registers leave the channel for the interpolator and
the ring core. The router ended with no violation.

Local standard-cell density by region on the placed layout (cells without
fill and decaps, before the tree and repairs; own count from the DEF):

.. list-table::
   :header-rows: 1

   * - region
     - density
   * - LMS strip
     - 54.8 %
   * - residual table's channel
     - 70.0 %
   * - channels of the coefficient pairs
     - 30.2 % and 30.3 %
   * - free strip at the mouths
     - 66.8 %
   * - interpolator and arbiter
     - 49.8 %
   * - lanes 0 to 3
     - 41.3 %
   * - everything east of the column
     - 45.0 %

The plan estimated about 57 % east of the column and in the strip. The
derivative came to 45 % east of the column and 55 % in the strip, so the
outline was kept and not enlarged. The flow's final timing was setup +0.057 ns and hold
+0.077 ns, and a whole sign-off run of this layout passed every check but
the record, which had no row yet (setup +0.099 ns, hold +0.098 ns,
40.5 mW). The clock figures script failed it on its own limits (run 62).

Two changes were made on the first placement before the layout above. The
worst path at placement was the recovery from the LMS unit's reset copy to
its accumulators (-0.944 ns), with the copy outside the strip. The copy was
put into the LMS region, as each unit's copy stands with its unit. At
placement the same path then read -2.537 ns through a chain of repair
buffers, and the tree stage's repair closed it (+0.247 ns on the
asynchronous group). The interpolator also took the full height under the
waveform box instead of the column's, which gave the lanes 171 µm instead of
161 µm. The boxes above are those of the layout that was routed.
