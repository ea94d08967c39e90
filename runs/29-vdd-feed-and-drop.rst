Run 29: VDD feed east of the SRAM column, and the row-181 step
==============================================================

Metal revision M1 adds a TopMetal1 VDD strap over the west end of the rows
east of the SRAM column, x 820.22 to 822.42 µm, 1.64 µm (the TopMetal1
spacing) east of the strap at x 817.48 µm. ``eco/m1.tcl`` copies the strap
at x 893.08 µm with its via stacks, shifted by -72.86 µm: 167 stacks down to
the VDD rails and 16 TopVia1 arrays onto the Metal5 VDD straps. The strap is
not a pin, so the drop analysis keeps the base's 234 VDD feed points. The
stacks displaced the wires of 306 nets on Metal2 to Metal5 (one clock leaf
net, clknet_leaf_126_clk, among them), which were routed again with the
cone nets (run 28).

The figures are sign-off's ir check on the base (a ``--only power,ir`` run on
the layouts rebuilt on this machine, equal to run 25's) and on M1 (the
second layout of run 28).

::

   base  VDD  Worstcase IR drop: 3.56e-03 V  Percentage drop  : 0.30 %
   base  VSS  Worstcase IR drop: 1.48e-03 V  Percentage drop  : 0.12 %
   M1    VDD  Worstcase IR drop: 2.33e-03 V  Percentage drop  : 0.19 %
   M1    VSS  Worstcase IR drop: 1.46e-03 V  Percentage drop  : 0.12 %

.. list-table::
   :header-rows: 1

   * - node
     - base
     - M1
   * - worst VDD node
     - 3.56 mV, FILLER_181_1687 at x 820.08, y 695.52 µm (row 181)
     - 2.33 mV, hold12413 at x 2,023.17, y 1,254.79 µm (east end of the rows)
   * - first-level clock inverter clkbuf_1_0_0_clk (row 181), VDD
     - 3.52 mV
     - 1.43 mV
   * - worst VSS node
     - 1.48 mV, clkbuf_1_0_0_clk
     - 1.46 mV, DECAP_68837 at x 828.47, y 699.68 µm

The static drop on VDD fell by a third, and the worst node moved to the east
end of the rows, which is fed from one side as well (the last VDD strap is at
x 1,951.48 µm and the rows end at x 2,024.16 µm).

The row-181 step
----------------

Release 1.1 left a 2.55 mV step between neighbouring cells in row 181 not
understood (design review S7). The drop analysis's own files of the base
were read (the script that sign-off ran, its voltage file with one row per
cell supply pin, and its current file with one row per resistor), and the
analysis was run again on a copy with its resistor network written out
(the writer stopped at the current sinks, which were rebuilt from the
script's power list). The voltage and current files of that run were byte
for byte those of sign-off's.

- The analysis cuts the Metal1 rail, merged with the cells' VDD pin shapes,
  into strips at every vertical edge of those shapes, puts nodes at the
  strip centres and joins them along each strip. It takes the strip's width
  in x as the width of a link that runs across the rail.
- Where the VDD fingers of rebuffer5401 (x 877.85 to 878.11 µm) and
  DECAP_68706 (x 878.105 to 878.365 µm) overlap by 5 nm, the strip is 5 nm
  wide. Its two nodes are 1.012 µm apart, so the link is modelled as
  0.135 Ω/sq × 1.012 / 0.005 = 27.3 Ω. Drawn, that overlap is part of a
  continuous 0.44 µm rail and carries the current sideways.
- That link (R218520) is the only connection of the stretch from x 820.08
  to 878.1 µm, with 32 cells, to the rest of the grid, because the strap at
  x 817.48 µm has no via to the rail. The stretch draws 92.69 µA, 77.3 µA of
  it in clkbuf_1_0_0_clk, and 92.69 µA × 27.32 Ω = 2.53 mV is the step
  (1.196491 V to 1.199041 V in the voltage file).
- Row 32 has the same pattern at a 10 nm overlap (R220286, 9.99 Ω, 87.34 µA,
  0.87 mV).

So the step belongs to the analysis's model, not to the drawn grid. The
model holds 462 such single links above 1 Ω, most of them in the one-sided
stretches at both ends of the rows, and 12 of them drop more than 0.5 mV.
With the new strap the stretch in row 181 has its own via stacks, which is
why its drop fell to 1.43 mV. A hand estimate with the drawn rail puts the
clock inverter's real drop at 1.1 to 1.5 mV with or without the strap, so
the feed mostly removes the model's penalty there. The east end of the rows
keeps the pattern, and its worst node (2.33 mV) is the new worst of the
block.

Not checked
-----------

- The corrected network was not solved. The analysis belongs to sign-off,
  and its model was only read, not changed.
- VSS strips were not examined one by one. Its worst node is 1.46 mV.
- Dynamic drop is still not checked.
