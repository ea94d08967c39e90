Run 12: detailed route, finishing and GDS
=========================================

Run 11 cleared the pin channels at global routing, but detailed routing ended
on 749 Metal5 spacing markers in the supply grid. We moved the Metal5 straps,
corrected the via resistance that the estimates and the extraction use, and
took the block through detailed routing, fill, extraction and the GDS merge.

Changes
-------

- The Metal5 straps are offset by 13.23 µm (3.5 rows) instead of 13.6 µm, so
  that each strap lies midway between two rails. Between rails 3.78 µm apart
  a 2.2 µm strap then leaves 0.48 µm to the Metal5 pads of the rail via
  stacks, against 0.21 µm needed.
- The platform's RC file gives Via1 to Via4 2 Ω, TopVia1 0.4 Ω and TopVia2
  0.22 Ω, a tenth of the cut resistance in the kit's technology LEF, and the
  databases carry these values on. The route and finish stages now read the
  kit's values from the LEF and put them back after the RC file.
- Design repair at global route keeps a slew margin of 40 %, and hold repair
  there a margin of 0.06 ns (0.03 ns in the tree stage).
- The final timing reads the extraction back from ``5_final.spef``. Without
  that step the timer saw no wires at all.
- The global-route overflow limit is 500 tracks.

Write data nets
---------------

The first routed layout failed the sign-off slew check on three write data
pins of the residual tables, at 2.655 ns against 2.507 ns. The write data
bit of the four phases is one net, and its four flops stand at the west end
of their channels, 40 µm from the die edge and 126 to 1,003 µm apart in y.
The margin cannot take all such nets, so the global router leads some of them
out through each channel mouth and back, and bit 3 of the residual tables
ended with 4.35 mm of Metal5, 1.39 mm of Metal4 and 154 vias. At a tenth of
the kit's via resistance the flow saw 1.59 ns on that pin and did not repair
it.

.. list-table::
   :header-rows: 1

   * - slew at g_table[0].u_resid.wdata_q[3]/D, slow corner
     - platform via resistance (ns)
     - kit via resistance (ns)
   * - global-route estimate
     - 1.90
     - 2.27
   * - flow extraction
     - 1.59
     - 2.44
   * - sign-off extraction
     - 2.73
     - 2.73

Closing the margin to signal routing was tried, with Metal2 and Metal4
obstructions beside the column. It sends every such net through the mouths,
and the overflow rose from 450 to 1,263 tracks (11 to 551 in the channels),
with slow setup at -2.195 ns instead of -1.421 ns before repair. The margin
stays open.

Global route
------------

::

   Total          1868036        472030           25.27%             4 /  3 / 465
   after repair:
   Total          1868036        474865           25.42%             6 /  3 / 406

.. list-table::
   :header-rows: 1

   * - overflow by area (tracks)
     - run 10
     - run 12, after repair
   * - eight pin channels
     - 955
     - 12
   * - core margin west of the tables
     - 1,275
     - 112
   * - free strip
     - 320
     - 23
   * - logic east of the strip
     - 176
     - 258
   * - south strip
     - 24
     - 1
   * - total
     - 2,750
     - 406

Both columns are counted the same way, with the gcells that reach from the
margin over the table edge counted with the margin, so the run 10 figures
differ from its own record. Of the 258 tracks east of the strip, 161 lie in
the first gcell column east of the box (x = 864.0 to 871.2 µm).

Repair at global route sized 623 cells, added 285 buffers and 57 hold cells,
and left recovery and removal at +0.293 and +3.222 ns after each repair.

Detailed route
--------------

The router ran on eight threads and closed in its tenth iteration.

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9 to 12
   * - violations
     - 2,924
     - 307
     - 167
     - 96
     - 61
     - 28
     - 11
     - 10
     - 9
     - 0

Antenna repair on the global routes found 93 violations and added 87 diodes,
which left 6. The router then found 215 on its own routes and cured them with
203 metal bridges and 34 diodes. The finishing stage found 0 router
violations, 0 antenna violations and 0 wiring faults after fill.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 12
   * - global route overflow (tracks)
     - 2,750
     - 465, 406 after repair
   * - router violations
     - not run
     - 0
   * - antenna violations
     - not run
     - 0
   * - slow setup WNS / TNS (ns)
     - -0.834 / -3.74 (global routes)
     - +0.692 / 0
   * - slow hold WNS (ns)
     - +0.060 (global routes)
     - +0.220
   * - fast setup WNS (ns)
     - +2.748 (global routes)
     - +2.905
   * - fast hold WNS / TNS (ns)
     - -0.041 / -0.04 (global routes)
     - +0.020 / 0
   * - recovery / removal (ns)
     - +0.325 / +3.138 (global routes)
     - +0.278 / +3.347
   * - cells without fill, SRAMs included
     - not counted
     - 47,084
   * - fill cells
     - not run
     - 112,690
   * - cell and SRAM area (µm²)
     - 1,261,674 (46 %)
     - 1,267,685 (46 %)

The run 12 slacks are from extracted parasitics at both corners. The GDS
merge wrote 220 cells under ``gavdos_lin``. The clock figures of the routed
layout, with the extraction read back from SPEF, are 1.556 ns insertion and
0.477 ns skew for clk, with the SRAM clock pins at 1.079 to 1.128 ns, and
0.526 ns and 0.008 ns for ring_clk. The clock figures check prints 0.973 ns
and 0.326 ns, because it times the extraction without reading it back and so
sees no wires. Its limits pass either way.

Sign-off
--------

The slack and electrical groups were run on the final layout:

::

   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
   fail setup/shift/slow_1p08V_125C: -5.6107 ns (at least 0), rst_n to u_ring_node.u_core_reset_sync.stage1$_DFF_PP0_/D
   figures: period_ns=7.142 setup_slack_ns=-5.6107 hold_slack_ns=0.052181

Slew, capacitance, fanout and every functional setup and hold item pass. Two
items fail, and neither is caused by routing:

- Each scan output is driven straight from the output gate of its chain
  (``scan_out_gate_0`` and so on). Port buffering in the placement stage
  buffered 175 outputs but none of these, and it is already so in
  ``2_place.v``.
- In shift mode ``rst_n`` belongs to the core inputs with 10 ns of input
  delay, and the 7.142 ns bound between clk and ring_clk then applies to its
  path into the ring node's copy of the core reset. This path cannot meet
  the bound at any layout.

Not run
-------

The full sign-off (DRC, LVS, antenna, IR drop and the rest) was not run, nor
was an equivalence check of the routed netlist. The scan shift check passed
on ``5_final.v``. The tree and placement stages still estimate with the
platform's via resistance.
