Run 08: clock tree and global route
===================================

The clock tree, the repairs at both corners and global routing were run on
the placement of run 07. The tree meets its targets, but global routing
overflows in the SRAM column, so the route stops before detailed routing.

Clock tree
----------

The first tree had 2.4 ns of skew and 308 mm of clock wire. The lane
registers were driven by leaf buffers placed near x = 956 µm, west of the LMS
strip, and no clock buffer at all stood between x = 1,000 and 1,800 µm. The
unit regions keep every cell that is not a member out of the legalizer's
reach, clock buffers included. The regions are therefore dropped at the start
of the tree stage, once placement no longer needs them.

::

   regions kept:    Latency 994.7 - 3406.1 ps, skew 2411.4 ps, wire 308324 um
   regions dropped: Latency 838.0 - 1360.8 ps, skew 522.8 ps, wire 100076 um

The tree builder hangs the SRAMs on a short tree of their own, about 0.5 ns
ahead of the registers. With the global-route estimate that put the clock
skew at 0.675 ns, over the 0.6 ns target. One sg13g2_buf_4 in front of each
A_CLK, kept from repair, now clocks the SRAMs 0.49 to 0.53 ns ahead of the
latest register. The SRAM input hold that this offset leaves is repaired with
hold cells, at a margin of 0.1 ns into the SRAMs and 0.03 ns elsewhere.

.. list-table::
   :header-rows: 1

   * - tree
     - clk insertion (ns)
     - clk skew (ns)
     - SRAM A_CLK (ns)
   * - SRAMs on their own tree
     - 1.671
     - 0.675
     - 0.996 to 1.067
   * - one buffer before each A_CLK
     - 1.666
     - 0.534
     - 1.132 to 1.176

The figures are from the clock figures script, with slow corner and
global-route parasitics. ring_clk has 0.472 ns of insertion delay and 8 ps of
skew. Trunk nets (174) carry a rule of double width and spacing on Metal4 and
Metal5. The global router dropped that rule on 35 of them to reduce
congestion (GRT-0273).

Timing after the tree
---------------------

Repair ran with both corners loaded, setup without downsizing and then hold.
Recovery and removal were checked after each repair, and both were met.

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - slow setup WNS / TNS (ns)
     - slow hold WNS / TNS (ns)
     - fast setup WNS (ns)
     - fast hold WNS / TNS (ns)
   * - tree, before repair
     - placement
     - +0.228 / 0
     - -0.511 / -154.2
     - +2.047
     - -0.201 / -63.6
   * - tree, after repair
     - placement
     - +0.355 / 0
     - +0.254 / 0
     - +2.571
     - +0.064 / 0
   * - global route
     - global routes
     - -0.919 / -3.04
     - -0.049 / -0.05
     - +2.577
     - -0.054 / -0.07

Hold repair added 942 cells, most of them between the wrapper registers and
the SRAM inputs. Cell and SRAM area is 1,267,807 µm² (46 % utilization). The
tree stage takes about 25 s and global routing 10 s. The worst setup paths at
global route end at u_ring_core.read_half, whose nets cross the SRAM column.
They were not repaired, since the route does not converge.

Global route
------------

::

   Total          1754554        511613           29.16%            18 / 17 / 34694
   [WARNING GRT-9012] 16% of the die asks for more than detailed routing can fill, ...
   [INFO GRT-9011] Tightest area (648.0, 921.6) (676.8, 950.4) um: 387% of what detailed routing can fill

About 90 % of the overflow (31,300 of 34,694 tracks) lies in the SRAM column,
west of x = 795 µm. There are two causes:

- The SRAMs block Metal1 to Metal4, so a net in a pin channel can leave only
  through the channel's east end on Metal3 and Metal5. A 60 µm channel has
  143 tracks per layer there, so 286 tracks before adjustments and straps.
  The two wrappers of a pair alone need about 280 nets to leave the channel
  (64 data in and 64 data out for each SRAM, the addresses and the enables).
- The placer filled the channels with other logic. Pair 3's channel held
  1,350 cells that are not its own (ring core words, LMS write words,
  rebuffers), and pair 2's channel held part of pair 3's wrapper registers.
  Nets between channels then need vertical tracks over SRAM bodies, where
  there are none. That accounts for 11,800 tracks of overflow, mostly on
  rdata, xreq_data, read_half and write_word nets.

We tried three fixes and judged each at global route:

.. list-table::
   :header-rows: 1

   * - change
     - overflow (tracks)
     - die above capacity
     - slow setup WNS at global route (ns)
   * - none
     - 34,694
     - 16.4 %
     - -0.919
   * - other cells pushed out of the channels by a fence in the tree stage
     - 37,860
     - 18.0 %
     - -1.686
   * - each pair's wrapper fenced in its channel, gaps blocked, placed again
     - 24,810
     - 7.0 %
     - -2.321
   * - as before, with 90 µm channels and 15 µm gaps
     - 39,452
     - 10.0 %
     - -2.475

The push-out piled the cells up at the channel mouths and was taken out of
the flow. The placement fences help, but neither they nor the wider channels
converge, and both cost timing. The last two rows were run on copies of the
floorplan and placement scripts outside the flow. The column needs a
floorplan change that gives each SRAM's pins a mouth of their own, or keeps
the channels short. Routing settings alone cannot close it.

Trial detailed route
--------------------

To try the later steps, the overflowing global route was passed to detailed
routing once in a scratch folder, with one iteration and a 7 minute limit.
The first pass left 78,297 markers, 46,142 of them shorts on Metal5, which
matches the overflow over the SRAM column. The finishing stage then placed
the fillers, and extraction refused the shorted layout (RCX-0577). The GDS
merge of that DEF gave wires and vias on every routing layer. On the unrouted
tree database the merge gave the SRAMs exactly the shape counts of the kit's
GDS.

Not run
-------

A clean detailed route, antenna repair on it, the final extraction and timing,
the GDS of a routed design, the routed picture and sign-off were not run.
Shift-mode hold was not checked.
