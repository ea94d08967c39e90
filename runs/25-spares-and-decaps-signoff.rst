Run 25: whole sign-off of the base with spare cells and decaps
==============================================================

The base was rebuilt from floorplan to GDS with the 81 spare groups placed
before the first global placement and the decap fill in the finishing stage,
and revision B was applied to it with its unchanged ECO steps (the fill step
now puts the base's decaps back). Both layouts are those of commit
``ca6fa0b``. Both whole sign-off runs passed, the base's with ``--record``
(revision B's record was written by a second whole run on the same layouts):

::

   SIGNOFF PASS gavdos_lin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gavdos_lin-revb: 31 passed; not applicable: rebuilt, levels, faults
   PASS  drc          3 of 3 items passed
   PASS  frozen       9 of 9 items passed
   PASS  goals        eco_cells_touched = 0 (at most 1,435)
   drop/VDD  0.297 % (at most 3), 3.56 mV at _37039_ (831.395, 695.962)
   drop/VSS  0.12358 % (at most 3), 1.48 mV at clkbuf_1_0_0_clk (873.337, 698.871)
   rtl  not a full proof: 671 of 16185 compare points rest on 20000 random cycles

The decap-first fill passed the deck as the trial of run 24 had, so no decap
is kept from any neighbour. The finishing report:

::

   filler cells 15670
   decap cells 88321
   decap capacitance 3027.5 pF at typical

The spare groups cost the placed layout 0.56 ns of ideal-clock slack on one
lane multiplier path (run 24), which the repairs after the tree took back.
Sign-off's setup slack rose by 71 ps, and the rebuilt clock tree came out
with less insertion delay. Revision B keeps the new base's tree cell for cell
(its frozen check).

The static drop on VDD rose from 1.40 to 3.56 mV. All nodes below 1.1975 V
lie on one rail piece of row 181 (y 695.5 µm) from x 820 to 878 µm, in the
free strip east of the SRAM column, and all at the same voltage, so the drop
comes from the path that feeds that piece, not from the current along it.
The same nodes were within 0.35 mV of the supply in release 1.0. We have not
found the cause. The figure is a tenth of the 3 % limit, and VSS is
unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (runs 20, 21)
     - release 1.1 base
     - release 1.1 revision B
   * - setup, slow (ns)
     - +0.811
     - +0.882
     - +0.882
   * - hold, fast (ns)
     - +0.104
     - +0.106
     - +0.106
   * - scan shift setup (ns)
     - +5.168
     - +5.178
     - +5.178
   * - clock insertion and skew, own script (ns)
     - 1.451, 0.473
     - 1.357, 0.476
     - same tree
   * - placed cells, fill and decaps aside
     - 47,421
     - 47,851
     - 47,851
   * - cell area (µm²)
     - 694,347
     - 700,041
     - 700,041
   * - utilization
     - 50.1 %
     - 50.3 %
     - 50.3 %
   * - die area (µm²)
     - 2,606,716
     - 2,606,716
     - 2,606,716
   * - power, typical (mW)
     - 49.2
     - 48.6
     - 48.7
   * - static drop VDD / VSS (mV)
     - 1.40 / 1.45
     - 3.56 / 1.48
     - 3.56 / 1.48
   * - DRC violations
     - 0
     - 0
     - 0
   * - decap capacitance, typical (nF)
     - none
     - 3.03
     - 3.03
   * - hold cells of the hold ECO
     - 59
     - 105
     - (base's)
   * - ECO cells touched, nets rerouted
     - 0, 72
     -
     - 0, 72

The placed cells of release 1.0 come from its ECO summary (47,429 instances
less its eight SRAMs). The bench, coverage and mutant checks of this run used
the bench before its saturation and test-mode runs were added. Those ran in a
sign-off run of their own on the new bench (design, bench, coverage,
mutants, all passed) and in the clean checkout of run 26.
