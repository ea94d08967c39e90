Run 31: whole sign-off of revision B on M1, recorded
====================================================

``make revb-m1`` ran ``eco/revb.tcl`` on a copy of M1 (run 30's layout) with
``REVB_FIXED_CELLS=1``. The pin move left no miss, so the script asked for no
repair and no antenna diode:

::

   added 0, resized 0, moved 0
   touched 0, 0.00 % of the base
   misses after the pin move 0
   antenna diodes 0
   router violations 0
   antenna violations 0
   filler cells 15670
   decap cells 88321

``signoff run signoff/gavdos_lin_revb_m1.toml --record`` then wrote the 17
figures of ``gavdos_lin-revb-m1`` to runs/signoff.csv (commit 972d808):

::

   frozen base_layers 0 changes
   frozen clock_tree 0 changes
   frozen pin_order 0 changes
   frozen layer/TopMetal1 0 changes
   frozen layer/TopVia1 0 changes
   equiv registers 4590 of 4590 registers' next states proved equal to the synthesised netlist
   rtl random 0 differences from the RTL in 64 random runs of 20000 cycles
   ir drop/VDD 0.204 % (at most 3), 2.45 mV at hold12413 (2023.17, 1254.79)
   SIGNOFF PASS gavdos_lin-revb-m1: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check ran against M1's final DEF, with wave_out excepted from the
ports, pins and pin order. Its equiv reference is M1's final netlist, and
its bench, coverage, mutants and rtl checks ran on the patched copy.

.. list-table::
   :header-rows: 1

   * - figure
     - revision B (run 25)
     - revision B on M1
   * - setup slack, slow corner, func
     - +0.882 ns
     - +0.686 ns
   * - hold slack, fast corner
     - +0.106 ns
     - +0.107 ns
   * - power, workload run
     - 48.656 mW
     - 48.719 mW
   * - static drop VDD, VSS
     - 0.30 %
     - 2.45 mV (0.20 %), 1.46 mV (0.12 %)
   * - DRC, LVS
     - 0, matched
     - 0, matched
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0 (against the base)
     - 0, 0, 0, 0 (against M1)
   * - nets rerouted
     - 72 (against the base)
     - 72 (against M1)

The own checks on this variant (``make revb-m1-pins revb-m1-pins-cases
revb-m1-clock-figures revb-m1-xor revb-m1-equivalence``) passed: the 72
wave_out pins on the north edge with the other 319 pins as in M1, clock
insertion 1.352 ns and skew 0.479 ns (M1's), no layer below Metal1 changed
against the base, and the final netlist proved equal to the patched RTL.
