Gavdos-LIN integration notes
============================

Release 2.3 of Gavdos-LIN is the 170 MHz grade of the block with clock
gating and metal fill, delivered as one
flat hard block, ``gavdos_lin``, with eight SRAM macros inside, in two
revisions. The base has the waveform exit on the east edge. Revision B has it
on the north edge and a tighter output delay on the corrected samples, and is
otherwise the same layout.

.. list-table::
   :header-rows: 1

   * - layout
     - sign-off configuration
     - waveform exit
     - corr output delay
     - start
   * - base
     - ``gavdos_lin_170``
     - east edge
     - 3.2 ns
     - RTL, through the whole flow
   * - revision B
     - ``gavdos_lin_170-revb``
     - north edge, east end
     - 3.9 ns
     - the routed base

These notes list what the chip top must provide and what it can assume.
Ports, registers and the ring protocol are in *Gavdos-LIN interface*.

Drop-in for release 1.2
-----------------------

The grade drops into the place of the 140 MHz block. Against release 1.2
with its metal revision M1 it keeps:

- the outline (core 2,014.08 x 1,258.74 µm at 1.6:1, die at most
  2,620,000 µm²);
- every pin by name, direction, edge, layer, shape and position, as in
  release 1.2's base, and wave_out of revision B as in release 1.2's
  revision B;
- the behaviour cycle for cycle: latency 7, four samples per cycle and the
  waveform bus delayed by exactly two cycles, as the locked testbench
  measures them;
- M1's function: every corrected sample clipped symmetrically to -32767 to
  +32767 (0x8000 becomes 0x8001, and the identity set gives -32767 for ADC
  code 0x800), and ID 0x4C494E02;
- the power budget: 41.1 mW on the locked testbench's workload run at
  170 MHz, under release 1.2's 48.6 mW at 140 MHz (see Power).

The pins are checked by the project's pin check against tables generated
from release 1.2's final DEFs (``make check-pins``, ``make
check-revb-pins-table``). Only the clock changes: clk runs at 170 MHz
(5.882 ns), and the port budgets keep their values in nanoseconds.

Releases and receivers
----------------------

- The 140 MHz receiver is served by release 1.2 (commit c582ee7), which
  builds from its own commit and keeps its sign-off records (runs 28 to 33).
- Release 2.3 serves the 170 MHz product. It replaces releases 2.0 to 2.2,
  which have the same ports and timing budgets. Release 2.0 (commit d1cd8e8)
  draws 61.5 mW on the workload run against release 2.3's 41.1 mW, and
  releases 2.0 to 2.2 differ from 2.3 only where the LMS unit meets a swap
  (*Gavdos-LIN specification*, LMS unit). Every bar of the
  specification's 140 MHz limits is equal to or looser than the 170 MHz one,
  so the same die also serves a 140 MHz receiver. That is stated, and not
  signed off separately.
- The ID register reads 0x4C494E02 in releases 2.0 to 2.3 as in M1, because
  the function is M1's. It does not tell these dies from a release 1.2 M1
  die or from each other, so the chip tells its dies apart by its own ID.

Outline
-------

The die is 2,034.24 x 1,281.42 µm in both revisions, as in release 1.2,
with a core of 2,014.08 x 1,258.74 µm inside margins of 10.08 µm east and
west and 11.34 µm north and south. Signal wires use Metal2 to Metal5, supply
straps Metal5 and TopMetal1. TopMetal2 and everything above are free for the
chip.

Pins
----

Every pin is where release 1.2 has it. Coordinates are pin centres in die
coordinates (µm), origin at the south-west corner. Pins on the north and
south edges are on Metal2, pins on the east and west edges on Metal3.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - base
     - revision B
   * - south
     - adc_samples[47:0] and adc_frame, under lanes 0 to 3
     - x 1,210.56 to 2,003.04
     - same
   * - south
     - clk at x 915.36, rst_n at x 920.16
     - as listed
     - same
   * - south
     - scan_en, test_mode, scan_in[7:0], scan_out[7:0]
     - x 39.84 to 200.16
     - same
   * - north
     - corr_samples[63:0] and corr_frame
     - x 1,200.00 to 1,728.48
     - same
   * - north
     - wave_out[71:0], bit 0 west-most, 0.96 µm apart
     - none (kept free from x 1,734.24)
     - x 1,950.72 to 2,018.88
   * - east
     - wave_out[71:0], bit 0 lowest, 0.84 µm apart
     - y 1,210.44 to 1,270.08
     - none
   * - west
     - wave_in[71:0], bit 0 lowest, 0.84 µm apart
     - y 1,210.44 to 1,270.08
     - same
   * - west
     - ring_clk, ring_rst_n, ref_*, ring_*, sens_*
     - y 16.38 to 74.34
     - same

Clocks and resets
-----------------

- clk is 170 MHz and ring_clk 50 MHz, asynchronous to each other. In scan
  shift both run at 25 MHz.
- The block's clock trees start at the clk pin on the south edge and at the
  ring_clk pin on the west edge. Taken at the slow corner with the derates,
  as the late arrival at the latest sink and, for skew, that less the early
  arrival at another sink with their common path credited, over every
  register, spare flop and SRAM clock pin with the fill, the mainline's clk
  tree has 1.651 ns of insertion delay and 0.632 ns of skew, against targets
  of 2.7 ns and 0.6 ns, and its ring_clk tree 0.522 ns and 0.037 ns (run
  67). The skew target is missed on every product (open items in the
  README), because the SRAM clock pins lead their read registers by design.
  The clk tree passes through 54 clock gates inside the block. Revision B's
  tree is the base's cell for cell.
- rst_n and ring_rst_n are asynchronous, active low, and synchronized inside on
  both edges. rst_n must be low for at least 16 clk cycles and ring_rst_n for
  at least 4 ring_clk cycles, and both clocks must run during reset.
- After a core reset the sensor must offer a code again, and the interpolator
  stays idle until INTERP_EN is written.

Timing at the boundary
----------------------

Budgets count from the mean clock arrival at the block's registers, so the top
must time the paths to and from the block with the same reference. Each input
is assumed to be driven by an sg13g2_buf_4 and each output to see 20 fF. The
budgets are release 1.2's, unchanged in nanoseconds, so the chip's side of
each path keeps its delay and the block's side is 1.26 ns shorter
(specification, Timing budgets).

.. list-table::
   :header-rows: 1

   * - interface
     - base
     - revision B
   * - adc_samples, adc_frame
     - input 2.9 ns
     - same
   * - corr_samples, corr_frame
     - output 3.2 ns
     - output 3.9 ns
   * - wave_in, wave_out
     - 3.6 ns in and out, exactly two cycles through the block
     - same
   * - ref_*, sens_*
     - 2.9 ns in and out
     - same
   * - ring_*
     - 8 ns in and out, on ring_clk
     - same
   * - every port in shift
     - 10 ns
     - same

Worst slack of each interface at the slow corner in the whole sign-off runs
of run 46:

.. list-table::
   :header-rows: 1

   * - interface
     - base
     - revision B
   * - adc_* inputs
     - +1.179 ns
     - +1.178 ns
   * - corr_* outputs
     - +0.653 ns at 3.2 ns
     - +0.100 ns at 3.9 ns
   * - wave_in, wave_out
     - +0.879 ns, +1.335 ns
     - +0.898 ns, +1.245 ns
   * - ref_* inputs, outputs
     - +0.738 ns, +1.240 ns
     - +0.738 ns, +1.240 ns
   * - sens_* inputs, output
     - +0.549 ns, +1.216 ns
     - +0.549 ns, +1.216 ns
   * - ring_* inputs
     - +5.142 ns
     - +5.142 ns

Power
-----

The block draws 41.1 mW at 170 MHz on the locked testbench's workload run, at
the typical corner (sign-off's power check, run 68): 24.9 mW internal,
16.1 mW switching and 0.08 mW leakage, of which the clock network takes
7.8 mW. The specification's limit on that run is 48.0 mW, the budget that the
chip set for the 140 MHz block.

.. list-table::
   :header-rows: 1

   * - release
     - clock
     - power, workload run, typical corner
     - run
   * - 1.2
     - 140 MHz
     - 48.6 mW
     - 25
   * - 2.0
     - 170 MHz
     - 61.5 mW
     - 40
   * - 2.1, base and revision B
     - 170 MHz
     - 40.4 mW
     - 46
   * - 2.3, base and revision B
     - 170 MHz
     - 41.1 and 41.2 mW
     - 68

The workload run is the locked testbench's sustained stream: four samples
in every cycle with frame markers, the tables loaded over the ring for most
of the run, then the interpolator and LMS unit running, with swaps. The
chip's power budget can take 41.1 mW for that activity at 170 MHz and the
typical corner. The figure rests on the SRAM macros' Liberty power, leaves
out glitches, as sign-off's note says, and scales with the data's activity:
the lanes and the waveform stages, which load in every cycle, draw about
15 mW of it whatever the tables do. In a mode where the LMS unit and the
interpolator run without pause, the gated groups load more often, by at most
the shares that the gate activity check reports for the last part of the run
(under 14 % for every gate).

Mission-mode power. Most of the workload run loads the tables over the
ring. The chip's budget must also take the block's mission, in which the
interpolator and the LMS unit run and the coefficient sets swap on frame
markers. Sign-off's power check on the part of the same run after the table
load gives it, from 673,575 ns, when the ring write that enables the
interpolator has reached the control register, to 706,494 ns, when the
sustained stream ends (32.9 µs, run 68). Release 1.2's base with its
metal revision M1, the 140 MHz block that the grade replaces, was measured
the same way on the same workload test of the same bench, from 692,579 to
731,020 ns at its 7.142 ns period (38.4 µs, run 60). The two grades run at
680 and 560 MS/s, so the energy per corrected sample is given too: the power
times the clock period over four samples a cycle.

.. list-table::
   :header-rows: 1

   * - level
     - workload run, typical
     - mission window, typical
     - energy per corrected sample, mission window, typical
     - mission window, fast corner (1.32 V, -40 °C)
   * - ``gavdos_lin_170``
     - 41.1 mW
     - 49.2 mW
     - 72.3 pJ
     - 60.0 mW
   * - ``gavdos_lin_170-revb``
     - 41.2 mW
     - 49.3 mW
     - 72.4 pJ
     - 60.1 mW
   * - ``gavdos_lin_170c``
     - 39.5 mW
     - 47.6 mW
     - 70.0 pJ
     - 58.1 mW
   * - ``gavdos_lin_170c-revb``
     - 39.6 mW
     - 47.7 mW
     - 70.1 pJ
     - 58.2 mW
   * - ``gavdos_lin_170m``
     - 41.0 mW
     - 49.8 mW
     - 73.2 pJ
     - 60.4 mW
   * - ``gavdos_lin_170m-revb``
     - 41.0 mW
     - 49.8 mW
     - 73.3 pJ
     - 60.4 mW
   * - release 1.2, base with M1, 140 MHz
     - 48.7 mW
     - 54.1 mW
     - 96.6 pJ
     - not run

In the mission window the 170 MHz grade draws less than the 140 MHz block
that it replaces: 49.2 mW against 54.1 mW, and 72.3 pJ against 96.6 pJ per
corrected sample. Release 1.2 has no clock gates; release 2.1 added them.
Release 1.2's workload-run figure of 48.7 mW is that of run 60 on the base
with M1 (run 25 gave 48.6 mW before M1). The mainline's 49.2 mW still lies over
the 48.0 mW that the chip set for the 140 MHz block on the workload run; the
specification's limit applies to the workload run, which the block meets, so
this is a figure for the chip's supply and thermal budget, not a miss of the
block. The windows differ in length because the ring clock stays at 20 ns
while clk changes.

The window starts at the enable's rise because the first update of the
shadow set, the first swaps and the LMS picks follow it. The rest of the
run after the window reads the counters and tables back over the ring.

Current density. The DC current in every wire and via of the VDD and VSS
grid, taken from sign-off's static drop analysis and scaled up to the
mission-mode power, stays under the technology LEF's average limit: at most
0.45 of it, on a 0.25 µm Metal1 supply pin of a buffer cell, 0.33 on a
Metal1 rail, 0.04 on a via and 0.02 on a TopMetal1 strap (run 56). The
kit's process specification states these limits for eleven years at
105 °C. The block's slow timing corner is 125 °C, and the kit gives no
derating for that, so the chip must keep the block at or below 105 °C in
mission or derate the limits itself. The AC current of signal and clock
nets is not judged.

The block's supply pins are its TopMetal1 straps, VDD and VSS, running
north-south the full height of the die, 2.2 µm wide at a pitch of 75.6 µm
between straps of either net. Two more VDD straps of the same kind lie over
the ends of the rows, at x 821.865 to 824.065 µm and x 2,020.86 to
2,023.06 µm (*Gavdos-LIN specification*, Floorplan and clocking). We assume
that the chip's TopMetal2 straps cross the block east-west at a pitch of
75.6 µm, alternating VDD and VSS, and that each crossing with a TopMetal1
strap of the same net carries a via stack. The block's static IR drop
analysis feeds the grid only at those crossings (252 for VDD, 216 for VSS).
The short TopMetal1 pieces over the SRAM column belong to the tables' own
grid and are not supply pins.

Release 2.0 adds these two VDD straps over both ends of the rows east of the
SRAM column. In release 1.2 the east end of those rows was fed from one side,
and so was the west end until M1 added its strap. The new straps are supply
pins beside release 1.2's straps, which stay in place, and the pin check
holds every release 1.2 pin shape. A chip made for release 1.2 therefore
connects to releases 2.0 and 2.1 as they stand. It may add via stacks at the 18
TopMetal2 crossings of the new straps, which the drop figures assume; without
them the worst VDD drop was 1.523 mV against 1.516 mV (run 38).

The specification's limit of 3 % per rail is the block's share of the drop,
from the TopMetal2 crossings down to the cells. The chip's own drop, from its
supply pads down to the TopMetal2 straps over the block, adds to it and must
be budgeted at the top level.

Each row gap of the base that holds a decap cell carries one: 80,340
sg13g2_decap_8 and 6,049 sg13g2_decap_4 in release 2.1, which give 2.96 nF
between VDD and VSS at the typical corner, gate oxide only (run 46; release
2.0 had 2.97 nF and release 1.2 3.03 nF).
Dynamic drop is not checked by the block's sign-off or by its own checks, and
the chip's own decoupling must cover the block's switching current together
with its supply network. Revision B keeps the base's decaps in their places.

Spare cells
-----------

The base carries spare cells for metal-only fixes after tapeout, in 101
fixed groups. 81 stand on a 9 x 9 grid over the logic east of the SRAM
column (133.8 µm by 139.9 µm between group centres), each with two
sg13g2_inv_2, two sg13g2_nand2_2, two sg13g2_nor2_2, one sg13g2_mux2_1, one
sg13g2_a21oi_1, one sg13g2_nand4_1, one sg13g2_nor4_1 and one
sg13g2_dfrbpq_1. West of the column, each pin channel holds four smaller
groups on its split line and the south strip four in its middle row, each
with one sg13g2_inv_2, sg13g2_nand2_2, sg13g2_nor2_2, sg13g2_mux2_1,
sg13g2_nand4_1, sg13g2_nor4_1 and sg13g2_dfrbpq_1. No register of the block
is more than 150 µm of Manhattan distance from a group centre.

.. list-table::
   :header-rows: 1

   * - registers
     - farthest from a group centre
   * - east of the column (lanes, LMS unit, interpolator, wave stages, channel mouths)
     - 134.0 µm
   * - pin channels (table wrappers)
     - 139.0 µm
   * - south strip (ring node)
     - 123.9 µm

Every gate input and each flop's D are tied low by the group's
sg13g2_tielo cells, each flop's RESET_B is tied high by the group's
sg13g2_tiehi, and every output is open. The flop's clock pin sits on a leaf
of the clk tree, so a fix that needs state only rewires D, Q and, if it
needs a reset, RESET_B. The spare flops are in no scan chain.

Cells are named ``spare_GROUP_KIND_N``, where GROUP is ``COLUMN_ROW`` on the
grid (column 0 at the west, row 0 at the south), ``channelPHASE_N`` in a pin
channel and ``south_N`` in the south strip. Ties are
``spare_GROUP_tielo_N`` and ``spare_GROUP_tiehi_0``, with the nets
``spare_GROUP_low_N`` and ``spare_GROUP_high_0``. *Gavdos-LIN spare cells*
lists every cell with its master, place and orientation, and each flop's
clock leaf, generated from the final DEF, and ``make signoff`` fails if the
list no longer matches the layout. A fix disconnects the inputs it needs
from the tie nets, in metal, and wires the output to its load. Revision B
keeps every spare cell in its base place.

Metal revision M1 of release 1.2 used 85 of the 648 spare gates of that
base, in 16 groups: three groups over each lane in the two north rows of the
grid, one beside the ring core's state registers (group 0_4) and four in
the south strip.

Compact derivative (release 3.2)
--------------------------------

The compact derivative, ``gavdos_lin_170c``, is the mainline's block in a
smaller die, for a chip that has room for the block's area but not for the
mainline's outline. Release 3.2 has the pins of releases 3.0 and 3.1. Its
function, ports by name, clocks, budgets, cycle behaviour and test modes are
the mainline's, and so is its revision B, an ECO on its own routed base. It
is not a drop-in for the mainline: outline and pin positions differ, and the
west-edge ports are on Metal5.

.. list-table::
   :header-rows: 1

   * - figure
     - mainline (release 2.3)
     - compact derivative (release 3.2)
   * - die
     - 2,034.24 x 1,281.42 µm, 2,606,716 µm²
     - 1,844.16 x 1,160.46 µm, 2,140,074 µm²
   * - core
     - 2,014.08 x 1,258.74 µm
     - 1,824.00 x 1,137.78 µm
   * - utilization
     - 51.7 %
     - 62.8 %
   * - power, workload run, typical corner
     - 41.1 mW (revision B 41.2 mW)
     - 39.5 mW (revision B 39.6 mW)
   * - static drop, VDD and VSS
     - 0.12 % and 0.13 %
     - 0.11 % and 0.17 %
   * - clock insertion, skew with OCV (every register and SRAM pin, with the
       fill)
     - 1.651 ns, 0.632 ns
     - 1.638 ns, 0.634 ns
   * - sign-off configurations
     - ``gavdos_lin_170``, ``gavdos_lin_170-revb``
     - ``gavdos_lin_170c``, ``gavdos_lin_170c-revb``

The core margins are the mainline's (10.08 µm east and west, 11.34 µm north
and south). Signals use Metal2 to Metal5, supply straps Metal5 and TopMetal1,
and TopMetal2 is the chip's. The supply pins are the TopMetal1 straps at the
mainline's 75.6 µm pitch, with VDD row-end straps at x 821.865 and
1,830.78 µm, and the drop figures assume the chip's TopMetal2 straps of the
section Power at the same pitch and via stacks at their crossings (208 VDD
and 168 VSS points).

Pins of the derivative, centres in die coordinates (µm). The full table is
tests/cases/pins_compact_base.csv and, for revision B,
tests/cases/pins_compact_revb.csv.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - base
     - revision B
   * - south
     - adc_samples[47:0] and adc_frame, under lanes 0 to 3
     - Metal2
     - x 1,225.44 to 1,818.24
     - same
   * - south
     - clk at x 1,051.20, rst_n at x 1,056.00
     - Metal2
     - as listed
     - same
   * - south
     - scan_en, test_mode, scan_in[7:0], scan_out[7:0]
     - Metal2
     - x 829.92 to 989.76
     - same
   * - north
     - corr_samples[63:0] and corr_frame, each lane over itself
     - Metal2
     - x 1,217.76 to 1,716.96
     - same
   * - north
     - wave_out[71:0], bit 0 west-most, 0.96 µm apart
     - Metal2
     - none (kept free from x 1,724.16)
     - x 1,760.64 to 1,828.80
   * - east
     - wave_out[71:0], bit 0 lowest, 0.84 µm apart
     - Metal3
     - y 1,089.48 to 1,149.12
     - none
   * - west
     - wave_in[71:0], bit 0 lowest, 0.84 µm apart off the straps
     - Metal5
     - y 1,085.70 to 1,148.70
     - same
   * - west
     - ring_clk, ring_rst_n, ref_*, ring_*, sens_*
     - Metal5
     - y 12.18 to 114.66
     - same

The west-edge ports cross the SRAM column over the tables, so each is an
unbuffered Metal5 wire of about 800 µm inside the block before its buffer.
Their budgets hold with margin: the sensor inputs at 2.9 ns keep +0.195 ns,
the worst setup slack of the block, and wave_in +0.903 ns at 3.6 ns. ring_clk
reaches the ring node's registers 0.54 ns after its pin at the slow corner.
The corr outputs keep +1.165 ns at 3.2 ns in the base and +0.465 ns at
3.9 ns in revision B.

The hand-off views of the derivative come from ``make VARIANT=compact
handoff`` (in ``make signoff-compact``) into build/compact/handoff/base and
build/compact/handoff/revb, made and checked as those of the mainline.

Derivative with one residual table (release 4.1)
------------------------------------------------

Release 4.1, ``gavdos_lin_170m``, is the compact derivative's block with the
four residual tables in one SRAM, for a chip that wants the block smaller
still. Its ports, clocks, budgets, test modes and cycle behaviour are release
3.2's: every output equals release 3.2's at every edge for the same inputs in
the functional mode, so a chip model or testbench made for release 3.2
serves. Its revision B is the same ECO on its own routed base. It is not a
drop-in for either earlier product: the outline and the pin positions
differ, and the west-edge ports stand beside the north end of the west edge.

.. list-table::
   :header-rows: 1

   * - figure
     - compact derivative (release 3.2)
     - derivative with one residual table (release 4.1)
   * - die
     - 1,844.16 x 1,160.46 µm, 2,140,074 µm²
     - 1,774.08 x 1,118.88 µm, 1,984,983 µm²
   * - core
     - 1,824.00 x 1,137.78 µm
     - 1,753.92 x 1,096.20 µm
   * - SRAMs
     - four 256x64, four 64x64
     - five 256x64
   * - utilization
     - 62.8 %
     - 60.6 %
   * - power, workload run, typical corner
     - 39.5 mW (revision B 39.6 mW)
     - 41.0 mW (revision B 41.0 mW)
   * - mission-mode power, typical and fast corners
     - 47.6 mW, 58.1 mW
     - 49.8 mW, 60.4 mW
   * - clock insertion, skew with OCV (every register and SRAM pin, with the
       fill)
     - 1.638 ns, 0.634 ns
     - 1.757 ns, 0.642 ns
   * - sign-off configurations
     - ``gavdos_lin_170c``, ``gavdos_lin_170c-revb``
     - ``gavdos_lin_170m``, ``gavdos_lin_170m-revb``

The core margins, signal layers, supply straps and TopMetal2 rules are those
of the compact derivative. The supply pins are the TopMetal1 straps at
75.6 µm pitch, and the drop figures assume the chip's TopMetal2 straps of the
section Power with via stacks at their crossings (200 VDD and 168 VSS points,
signoff/power_sources_170m.toml).

Pins, centres in die coordinates (µm). The full tables are
tests/cases/pins_single_base.csv and tests/cases/pins_single_revb.csv.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - base
     - revision B
   * - south
     - adc_samples[47:0] and adc_frame, under lanes 0 to 3
     - Metal2
     - x 1,096.80 to 1,746.72
     - same
   * - south
     - clk at x 878.40, rst_n at x 883.20
     - Metal2
     - as listed
     - same
   * - south
     - scan_en, test_mode, scan_in[7:0], scan_out[7:0]
     - Metal2
     - x 894.72 to 1,054.56
     - same
   * - north
     - corr_samples[63:0] and corr_frame, each lane over itself
     - Metal2
     - x 1,088.16 to 1,646.40
     - same
   * - north
     - wave_out[71:0], bit 0 west-most
     - Metal2
     - none (the east-most 120 µm kept free)
     - x 1,690.56 to 1,758.72
   * - east
     - wave_out[71:0], bit 0 lowest
     - Metal3
     - y 1,047.90 to 1,107.54
     - none
   * - west
     - wave_in[71:0], bit 0 lowest, off the supply straps
     - Metal5
     - y 1,040.76 to 1,107.12
     - same
   * - west
     - ring_clk, ring_rst_n, ref_*, ring_*, sens_*
     - Metal5
     - y 862.68 to 961.80
     - same

Every west-edge port enters beside the LMS strip, north of the table column,
and none crosses the tables. Each input and output buffer of these ports
stands at its pin, within 25 µm, and the wires to the ring node in the
south-west corner of the logic area (about 1.7 mm), the interpolator and
waveform stage 1 run buffered inside the block. Their budgets hold with
margin: the sensor inputs at 2.9 ns keep +0.275 ns, wave_in +0.592 ns at
3.6 ns, the reference inputs +0.738 ns. The corr outputs keep +1.314 ns at
3.2 ns in the base and +0.614 ns at 3.9 ns in revision B (run 68).

Only functional mode is behaviour-equal to release 3.2. Raising scan_en
without test_mode while an update or an LMS apply uses the tables, which no
mode of the specification does, makes the derivative's holding registers
load the last word read, where release 3.2's read registers keep their own
tables' words, so the corrected samples can differ afterwards (verification
note, Derivative with one residual table).

The hand-off views come from ``make VARIANT=single handoff`` (in ``make
signoff-single``) into build/single/handoff/base and build/single/handoff/revb,
made and checked as those of the mainline.

Metal fill and density
----------------------

From releases 2.2 and 3.1 on, every layout is delivered filled. The fill is
the last stage of the layout, the platform's density fill into the database
on Metal1 to TopMetal1 inside the core, with denser shapes than the
platform's own on Metal2 to Metal5 (1 to 5 µm, at least 0.42 µm from a wire).
Wires of paths within 0.25 ns of failing keep it 1.5 µm away on their own
layer and those next to it. Revision B is filled from its own routed
database, and its TopMetal1 fill equals the base's. The GDS carries the fill
on datatype 22 of each layer. TopMetal2 carries none.

The sign-off of record of each level runs the checks of the specification's
limits on the filled GDS and DEF: drc, lvs and the routing check, which
traces the fill for shorts, among them. The kit's density rules run in a
configuration of their own for each level, on the same GDS (``make
signoff``, run 58). Every rule passes there but the global TopMetal2 density
(TM2.c, at least 25 %), which reads 0.00 % on a block without TopMetal2 and
stands open in tb/pending under the density configurations' names alone. The
densities per layer are in *Gavdos-LIN specification*, Metal fill.

Sign-off's extraction leaves the fill out, so sign-off's slacks are those
without it. The fill stage times each layout with the router's extraction
with and without the fill. The effect is small on the worst paths, because
their wires keep the fill away, and larger on paths with slack to spare. The
figures beside each slack are in the README's tables.

Left to the chip
----------------

- TopMetal2 fill over the block, together with the chip's own TopMetal2
  straps, to the kit's TopMetal2 rules (global density 25 to 70 %, shapes 5
  to 10 µm, 3 µm apart and from TopMetal2 wires). The block alone cannot
  meet the global TopMetal2 rule, so its sign-off of record leaves the
  density deck to a configuration of its own.
- No chip fill inside the block's outline on Metal1 to TopMetal1. The
  block's LEF obstructs these layers over the whole die, and the block is
  filled already. Its margin between core and die edge (10.08 µm east and
  west, 11.34 µm north and south) holds pins and wires but no fill.
- Chip fill outside the outline keeps the kit's spacing (0.42 µm on Metal1
  to Metal5, 3 µm on TopMetal1) from the block's pins and from the wires that
  the chip brings to them.
- The kit's density rules on the filled chip. Their 800 µm windows lie
  differently on the chip than on the block alone, and windows that cross
  the block's edge take the chip's fill outside it. The block's own windows,
  anchored at its corner, all pass.
- TopMetal2 and the via stacks down to the block's TopMetal1 straps, at the
  crossings assumed above.
- The drop from the pads to the TopMetal2 straps.

Hand-off views
--------------

``make handoff`` writes the views of both layouts from their filled
databases into build/handoff/base and build/handoff/revb: GDS, LEF, Liberty
(slow, typical and fast), the netlist, SPEF and one SDC for each mode. The
GDS carries the fill. The LEF does not change with it: its obstructions
cover Metal1 to TopMetal1 over the whole die, and the LEF written from the
filled database equals the one from the database without fill, byte for
byte (mainline base, run 56). The SPEF files are written by the router's
extraction of the filled database, so unlike sign-off's they include the
fill. The
chip top reads ``func.sdc`` for timing and ``shift.sdc`` for scan shift.
Each Liberty view is written in a session of its own corner, from the
functional SDC without its driving cells, since the chip top brings its own.
The kit's extraction rules are nominal only, so the three SPEF files of a
revision carry the same parasitics. Each Liberty view is timed with the
block's clock trees propagated and its extraction read back, so an output's
arc runs from the clk pin through the tree, and an input's setup and hold are
taken at the clk pin. The views carry each corner's delays without the
constraints' 5 % derates, clock uncertainty and driving cells, which the chip
applies as it does to its own paths. Against sign-off's timing of the same
layout, a corr output's clock-to-output arc reads 0.05 to 0.25 ns earlier
than sign-off's arrival, an input's setup arc 0.11 to 0.27 ns less than
sign-off asks, and its hold arc within 0.08 ns of sign-off's figure (run 68),
so the views are looser than the block on setup until the chip's derates are
applied. They leave out path exceptions with -through or -to, so they can be
tighter than the block there.

The SDC files ``func.sdc`` and ``shift.sdc`` stand alone. They are generated
from the revision's final database by ``flow/handoff_sdc.tcl``, which says so
in their first lines. They keep the order and the comments of the block's
constraints, and each port budget names its clock and reference pin instead
of calling the sign-off helper. Revision B's files carry the base's
constraints written out in place. The reference pin is the register clock
pin nearest the mean clock arrival at the slow, typical and fast corners
together, on the router's extraction of that layout. Another layout can move
it to another register, so the SDC files must come from the same run as the
netlist. ``gavdos_lin_func.sdc`` is the router's copy of ``func.sdc``,
written out port by port.

Before ``make handoff`` ends, every SDC file of a revision is read in a new
OpenSTA session with that revision's netlist and the slow Liberty files of the
cells and both SRAMs, as the chip top would read it. Any warning or error
fails the target, such as an object that matches nothing or an unknown
command, and so does a line that sources a file or names the sign-off
installation. The same check must then reject three bad files kept in
``tests/cases``: one with a port and a reference pin that the block does not
have, one that still sources the sign-off helper, and one that calls the
helper without it.
