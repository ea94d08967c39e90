Run 10: fewer nets through the channel mouths
=============================================

Run 09 gave each table its own pin channel and left 5,976 tracks of
overflow. Each channel was crossed by 209 to 225 nets against about 170
horizontal tracks at its mouth, and the wave band over the column had filled
with cells of no region. We made two changes and judged them at global route.

Changes
-------

- A new cell whose loads all lie in one channel now joins that channel,
  whatever drives it, and the rule is applied until nothing changes. The leaf
  buffers of the reset and scan enable trees then sit in the channel, and each
  tree enters it through a few nets instead of about 50. The rule applies to
  cells that placement and repair add, never to netlist cells. A first version
  without that limit drew write multiplexers into the channels, and the
  overflow stayed at 2,848 tracks.
- A placement blockage covers the wave band over the column, from the top of
  coef0 to the core edge, so that its tracks stay free for the wave_in bus.
  The cells of no region now sit in the free strip.

Result
------

::

   [INFO GRT-9010] 1590 gcell edges exceed the adjusted capacity by 2750 tracks; all have free tracks.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          198655         50392           25.37%             0 / 10 / 1295
   Metal3          348403        122586           35.19%             5 /  0 / 870
   Metal4          573235        130075           22.69%             0 /  3 / 331
   Metal5          633534        160802           25.38%             3 /  0 / 254
   Total          1753827        463855           26.45%             8 / 13 / 2750
   [INFO GRT-9011] Tightest area (0.0, 849.6) (28.8, 878.4) um: 134% of what detailed routing can fill; 0.3% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - overflow by area (tracks)
     - run 09
     - run 10
   * - eight pin channels
     - 2,352
     - 1,808
   * - wave band over the column
     - 1,777
     - 0
   * - free strip
     - 967
     - 417
   * - logic east of the strip
     - 462
     - 176
   * - core margin west of the tables
     - 377
     - 325
   * - south strip
     - 41
     - 24
   * - total
     - 5,976
     - 2,750

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 10
   * - nets crossing a channel boundary after the tree
     - 209 to 225
     - 165 to 202
   * - die above capacity
     - 1.1 %
     - 0.3 %
   * - slow setup WNS at placement (ns)
     - +0.432
     - +0.224
   * - slow setup WNS / TNS after the tree (ns)
     - +0.514 / 0
     - +0.405 / 0
   * - slow setup WNS / TNS at global route (ns)
     - -0.501 / -5.18
     - -0.834 / -3.74
   * - fast hold WNS at global route (ns)
     - +0.005
     - -0.041

Hold repair in the tree stage added 1,132 cells, and cell and SRAM area is
1,261,674 µm² (46 %). With global-route parasitics the clock figures are
1.717 ns insertion and 0.583 ns skew for clk, with the SRAM clock pins at
1.134 to 1.191 ns, and 0.502 ns and 0.010 ns for ring_clk.

What is left
------------

We stopped here, after two changes, without detailed routing. The remaining
overflow has three causes:

- The mouths are still full. A channel offers about 22 horizontal tracks per
  7.2 µm gcell after the layer adjustments, about 170 in all, and 165 to 202
  nets cross it: about 70 write data, address and enable nets, about 60 read
  data nets, up to 12 reset nets, about 10 clock nets and some buffers. The
  tree stage, which drops the fences, also moves up to 9 netlist cells into
  each channel.
- The write data of the four phases is one net per bit (``wdata_q[i]`` of
  phases 0 to 3 share a driver), so each of these nets reaches four channels.
  The router takes the 10 µm core margin west of the tables as a vertical
  path between channels, which accounts for the 325 tracks there and for the
  tightest gcell of the die.
- All overflowing edges still have free tracks (GRT-9010). The overflow lies
  within the reserves of the layer adjustments, 1,295 tracks on Metal2
  (adjustment 0.65) and 870 on Metal3 (0.50), which the channels need less
  than the standard-cell rows because they hold few pins on those layers.

The worst setup paths at global route end at ``u_ring_core.xrsp_data`` and
``u_ring_core.read_half``, behind the ring core's read multiplexer over
registers all across the block. These are the endpoints of run 08, and the
route stage does not reach its repair while the route overflows.

Suggested next changes, not run:

- Keep the Metal2 and Metal3 reserves only where standard-cell rows are
  dense. Lower the two layer adjustments and restore them east of the column
  with region adjustments. At a Metal3 adjustment of 0.2 in the column a
  mouth gains about 39 tracks.
- Close the core margin west of the tables to signal routing, so that the
  write data nets enter each channel through its mouth and the count above
  holds.

Not run
-------

Detailed routing, antenna repair, fill, the GDS, the routed picture, the
final extraction and timing, and sign-off were not run. The placed picture in
the README still shows the column of run 07.
