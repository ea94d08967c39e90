Run 14: whole sign-off
======================

The whole sign-off ran twice on the routed layout, both modes at the slow,
typical and fast corners. The first run, on the layout of run 13, failed one
clock pin:

::

   FAIL  clocks       14 of 16 items passed, 140 s
           fail slew/func/typ_1p20V_25C: 154.89 ps (at most 150), g_table[2].u_resid.rdata[12]$_DFF_P_/CLK; 1 of 4590 pins over
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL gavdos_lin (not signed off): 28 passed; failed: clocks, record

The tree had been built without a bound on sink slew, and one leaf in a pin
channel drove a long net. The tree builder now bounds sink slew at 0.16 ns at
the slow corner. That tree has more buffers, and global route then left 708
tracks over at the edge of the SRAM column, above the flow's limit of 500,
so the Metal2 and Metal3 reserves outside the column went from 0.30 to 0.20
(147 tracks over after repair, detailed route clean). The record check needs
a stored run, so the second run was made with ``--record``, which wrote
runs/signoff.csv.

::

   PASS  slack        36 of 36 items passed, 112 s
   PASS  clocks       16 of 16 items passed, 175 s
   PASS  routing      6 of 6 items passed, 275 s
   PASS  ir           2 of 2 items passed, 384 s
   PASS  lvs          11 of 11 items passed, 461 s
   PASS  drc          3 of 3 items passed, 1217 s
   SIGNOFF PASS gavdos_lin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - worst setup slack (ns)
     - +0.887
     - +0.820
   * - worst hold slack (ns)
     - +0.063
     - +0.066
   * - setup slack in shift (ns)
     - +5.122
     - +5.090
   * - clock pin slew, typical (ps)
     - 154.89
     - 65.53
   * - clock latency and skew, registers only (ns)
     - 1.560, 0.314
     - 1.455, 0.225
   * - static IR drop
     - 0.11 %
     - 0.13 %
   * - power, workload run (mW)
     - 49.56
     - 49.65
   * - cell area without fill (µm²)
     - 695,817
     - 693,349
   * - DRC violations
     - 0
     - 0

The clock figures over every register and SRAM clock pin, from the project's
own script on the second layout: 1.498 ns insertion and 0.484 ns skew at the
slow corner (targets 2.7 and 0.6 ns), with the SRAM clock pins early as
planned. Hold on the 1,112 SRAM input pins, with the flow's extraction: worst
+0.396 ns at the slow corner and +0.168 ns at the fast one (design review row
R8). The scan shift through all eight chains of the routed netlist, the
four-state reset check and the floorplan check on the final layout pass.

Notes the run printed and that stay open: the kit's extraction rules are
nominal, and sign-off scales them by 1.12 and 0.88 for the corners; the router
checker skips some LEF58 enclosure rules, which the DRC deck covers; the
density rules were not checked by the deck; 671 of 16,185 compare points of
the RTL check rest on random simulation rather than proof (lane multiplier
outputs), while the equivalence check against the synthesized netlist is a
full proof.

A third run, ``make signoff`` from a clean checkout of commit a32dd82, rebuilt
every stage from synthesis to GDS and ended the same way, now with the stored
figures compared as well:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gavdos_lin: 30 passed; not applicable: frozen, rebuilt, levels, faults
   5 passed, 0 failed

The five steps are the sign-off run, the scan shift through the routed
netlist, the four-state reset check, the clock figures and the floorplan
check on the final layout.
