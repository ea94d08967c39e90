Run 49: the compact derivative's first floorplan and placement
==============================================================

The derivative is built by the mainline flow with the settings of
flow/compact/settings.tcl (``make VARIANT=compact``), from release 2.1's
synthesized netlist. This run took the architecture plan's first floorplan as
it stands and placed it, to see whether it holds before anything was tuned.

The outline came out as planned: 301 rows of 3,800 sites, a core of 1,824.00
x 1,137.78 µm (aspect 1.603) and a die of 1,844.16 x 1,160.46 µm,
2,140,074 µm² against the specification's 2,150,000 µm². The tables stack
from the top with six rows over the column, each coefficient table on the
first row boundary 90 µm above its residual table's top (a channel of
90.62 µm), 73 rows a pair, and the lowest residual table lands on the core's
south edge. The floorplan check passed::

   Die 1844.16 x 1160.46 um (2140074 um2), core 1824.00 x 1137.78 um (301 rows), aspect 1.603
   Utilization 60.0% now and 65.8% with the tree and repairs
   Scan chains: 8, 4598 flops (7 clk, 1 ring_clk)
   Spare cells: 1072 in 72 groups (56 east of the column, 16 west of it), 72 spare flops
   Registers east of the column: 3494, the farthest 142.9 um from a group
   Registers in the pin channels: 1104, the farthest 136.2 um from a group

The regions the script derived from the cells' areas (µm):

.. list-table::
   :header-rows: 1

   * - region
     - x
     - y
   * - free strip at the channel mouths
     - 819.72 to 879.72
     - full height
   * - ring node (south)
     - 819.72 to 1,029.72
     - 11.34 to 111.34
   * - interpolator and arbiter
     - 879.72 to 1,029.72
     - 111.34 to 1,088.64
   * - LMS unit
     - 1,029.72 to 1,209.72
     - full height
   * - lanes 0 to 2
     - 156 µm each from 1,209.72
     - full height
   * - lane 3
     - 1,677.72 to 1,834.08
     - 11.34 to 1,088.64
   * - waveform stage 1, stage 2
     - 879.72 to 1,019.72, 1,694.08 to 1,834.08
     - 1,088.64 to 1,149.12

At placement the setup WNS was -1.138 ns (TNS -56.5 ns) on lane 3's S4
products, the class that the mainline's placement also shows at this stage
(-0.844 ns, TNS -65.8 ns), with a placer overflow of 0.0964. Early sign-off
passed. The rest of the flow ran through without a change:

.. list-table::
   :header-rows: 1

   * - figure
     - run 49
   * - global route overflow, before and after repair
     - 245 and 156 tracks (limit 500)
   * - tightest area
     - (835.2, 432.0) to (864.0, 460.8) µm, 116 %; 4.9 % of the die over 100 %
   * - flow's final setup and hold (slow, fast)
     - +0.127 ns, +0.082 ns
   * - router violations
     - 0
   * - cells and SRAMs
     - 1,296,200 µm², 62 %
   * - clock insertion and skew, own script
     - 1.436 ns, 0.558 ns
   * - SRAM advance, own script
     - 0.360 to 0.555 ns (fails: table 3's pair 0.368 and 0.360 ns)

The congestion map (doc/images/compact_congestion.png, from the final
layout's first global route, which has the same floorplan) puts every gcell
over capacity at the channel mouths of pairs 2 and 3 and in the corridor
beside the ring node, where the read buses, the write trunks and the
reference and ring buses meet. The overflow stays within the layer
reserves, and the detailed router ended with no violation, so the plan's
column, reserves and region order were kept. The Metal5 crossings over the
tables routed without a reserve of their own.

What failed was the SRAM clock advance (run 50).
