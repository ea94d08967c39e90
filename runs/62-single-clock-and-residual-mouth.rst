Run 62: clock skew, residual channel and the first sign-off of record
=====================================================================

The own clock figures of run 61's layout, with the fill::

   clk         4343      5      1.717     0.732  g_table[0].u_coef.rdata[55]$_DFF_P_/CLK
                                                 g_table[3].u_coef.u_sram/A_CLK
   SRAM advance 0.501 to 0.531 ns (coefficient tables)
   FAIL  clk skew 0.732 ns exceeds 0.600 ns
         u_resid has 256 read registers, 64 expected

The script expected one 64-bit read register per SRAM; it now counts the
residual wrapper's read register and its three holding registers, all on
A_DOUT. The skew came from two sides. The coefficient tables' clock pins led
their read registers by 0.50 to 0.53 ns, because the compact derivative's
bound for a delay buffer (0.55 ns) let them, and the read registers of the
upper pair's channel arrived 0.25 ns after the median sink. The clock pin
also stood at 0.57 of the die width, under the compact derivative's
centroid, while this layout's sinks have their centroid at x 878 µm.

Fixes, in flow/single/settings.tcl:

- SRAM clock pins held to at most 0.47 ns of advance at the tree;
- clk and rst_n at 0.495 of the die width, the test ports 75 to 235 µm
  east of the column;
- a residual channel of at least 56 µm, since one trial with the 40 µm
  channel kept 629 tracks over capacity at its mouth.

.. list-table::
   :header-rows: 1

   * - figure
     - run 61
     - run 62
   * - global route overflow after repair
     - 331 tracks
     - 375 tracks
   * - clock insertion, skew (own script, with fill)
     - 1.717 ns, 0.732 ns
     - 1.597 ns, 0.541 ns
   * - SRAM advance
     - 0.501 to 0.531 ns
     - 0.448 to 0.504 ns
   * - LMS strip height
     - 260.82 µm
     - 245.70 µm

Both whole sign-off runs of this layout passed with --record (SIGNOFF PASS,
29 and 30 checks; setup +0.179 ns, hold +0.097 ns, 40.52 and 40.56 mW,
revision B touched no cell). A reading of the layout then showed that the
west-edge ports' buffers stood far from the pins: up to 1.7 mm for the
ring ports (the buffers had gone to the ring node), and about 0.9 mm for the
sensor inputs and wave_in, against the plan's buffers near the pins (run 63).
