Run 09: one pin channel per table
=================================

Run 08 stopped at global routing with 34,694 tracks of overflow, 90 % of it
in the SRAM column. Two wrappers shared each 60 µm channel, so about 280 nets
had to leave through one mouth, and the placer filled the channels with logic
of other units. We changed the column so that every table has a channel of
its own and fenced each wrapper into it.

Column
------

All eight tables now stand pins down (R0), flush with the west core edge,
from the wave band down in the order coef0, resid0, coef1 and so on to
resid3. Each table faces a pin channel directly below it, and the channel
ends at the top of the next table.

The channel height follows from the nets that leave a wrapper. At the
floorplan a coefficient wrapper has 143 signal nets to the rest of the block
and a residual wrapper 141 (64 write data, 64 read data, the address and the
enables). Clock, scan and reset add about 7, so about 150 nets leave each
channel, all through its east end on Metal3 and Metal5. With the layer
adjustments of the flow (Metal3 0.50, Metal5 0.15) a channel offers about
3.2 horizontal tracks per µm, and a core Metal5 strap can take 6 tracks. At
90 % of that capacity a channel needs 150 / 0.9 / 3.2 + 2 = 54 µm, which is
``pin_channel``. Because each table sits on a row boundary, the channels come
out at 55.10 µm under the upper three residual tables and 56.60 to 56.70 µm
under the others.

.. list-table::
   :header-rows: 1

   * - item
     - height (µm)
   * - wave band, 16 rows
     - 60.48
   * - four coefficient and four residual tables
     - 732.56
   * - eight pin channels
     - 448.40
   * - row snapping above coef0
     - 2.18
   * - south strip
     - 68.04
   * - core
     - 1,311.66

The south strip must hold the ring node and its 111 west-edge ports, which
need about 47 µm of edge on Metal3 tracks plus the end margins. The plan stops
with an error below 60 µm (``south_strip``). The core outline is unchanged.

Fences and the cells of no region
---------------------------------

Each channel is an exclusive region whose group holds the wrapper's flops
(138 for a coefficient table, 136 for a residual table). Their fan-in stays
out, because a write multiplexer in the channel brings its two or three
inputs through the mouth. The regions are still dropped at the start of the
tree stage.

The legalizer keeps every cell that is not a member out of all regions. In
run 08 the only space left for such cells was the channels, which is why they
filled up: 1,978 netlist cells (37,041 µm²) of no region, mainly the ring
core and the table write multiplexers, and about 3,600 buffers and ties that
placement adds. About 2,300 of those buffers connect only to cells of one
lane, the interpolator or the LMS unit. We made two changes so that these cells still find a place:

- A free strip of 60 µm lies between the column and the interpolator, at the
  channel mouths. It is sized like a region, from the area of the cells of no
  region at density 0.55. The interpolator, LMS and lane boxes move east by
  60 µm, and each lane narrows from 245 to 235 µm.
- After each placement and repair step, a new cell (buffer, inverter or tie)
  joins a group when all its neighbours belong to that group. The tie cells
  of the SRAM pins join their channel this way.

A first version let a new cell join the only group among its neighbours even
when some of them had no group. It drew the buffers of the ring core read
multiplexer into the south strip and the interpolator, and placement setup
fell to -3.918 ns. Requiring all neighbours to agree gave +0.432 ns.

Result
------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          198655         56045           28.21%             0 / 10 / 1491
   Metal3          348403        149742           42.98%            11 /  0 / 3151
   Metal4          573235        142647           24.88%             0 /  3 / 338
   Metal5          633534        184804           29.17%             4 /  0 / 996
   Total          1753827        533238           30.40%            15 / 13 / 5976
   [INFO GRT-9011] Tightest area (763.2, 1267.2) (792.0, 1296.0) um: 133% of what detailed routing can fill; 1.1% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 09
   * - global route overflow (tracks)
     - 34,694
     - 5,976
   * - die above capacity
     - 16.4 %
     - 1.1 %
   * - slow setup WNS at placement (ns)
     - +0.291
     - +0.432
   * - slow setup WNS / TNS after the tree (ns)
     - +0.355 / 0
     - +0.514 / 0
   * - slow setup WNS / TNS at global route (ns)
     - -0.919 / -3.04
     - -0.501 / -5.18
   * - fast hold WNS at global route (ns)
     - -0.054
     - +0.005

The overflow left was mapped by area from the congestion report:

.. list-table::
   :header-rows: 1

   * - area
     - overflow (tracks)
   * - eight pin channels, mostly the east 100 µm
     - 2,352
   * - wave band over the column
     - 1,777
   * - free strip
     - 967
   * - logic east of the strip
     - 462
   * - core margin west of the tables
     - 377
   * - south strip
     - 41

Each channel boundary was crossed by 209 to 225 nets after the tree, not
150. About 74 were write data, address and enables, 63 read data, 30 reset
nets and 23 scan enable nets, and 10 to 19 clock nets. The reset and scan
enable trees are built by placement outside the channel, and each leaf buffer
drives about six wrapper flops through a net of its own. The wave band over
the column, which belongs to no region, received 479 cells of no region, and
their wires crowded the wave_in bus. Run 10 acts on both.
