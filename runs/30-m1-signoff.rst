Run 30: whole sign-off of metal revision M1, recorded
=====================================================

``signoff run signoff/gavdos_lin_m1.toml --record`` on the second layout of
run 28 (commit 972d808, layouts rebuilt on this machine from the committed
files), with the lock beside the checkout. It wrote the 17 figures of
``gavdos_lin-m1`` to runs/signoff.csv.

::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1974 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gavdos_lin-m1: 30 passed; not applicable: rebuilt, levels, faults, record

Items of interest:

- frozen: base_layers, clock_tree, ports, pins, pin_order and outline with 0
  changes against the base's final DEF. Goal eco_cells_changed 0 (cells
  added, removed, resized and moved all 0). nets_rerouted 1,777.
- equiv: 4,590 of 4,590 registers' next states and 175 of 175 outputs proved
  equal to the reference netlist (the base's synthesized netlist with M1's
  cones).
- rtl: 3,920 of 4,590 registers' next states proved equal to the patched
  RTL, the other 670 (the kernel multipliers, as in the base) on 64 random
  runs of 20,000 cycles with 0 differences.
- bench, coverage, mutants and gatesim on the patched copy: 12 of 12 runs,
  lines 97.5 %, branches 96.0 %, 30 of 30 mutants caught.
- ir: VDD 0.194 % (2.33 mV at hold12413, x 2,023.17, y 1,254.79 µm), VSS
  0.122 % (1.46 mV).
- drc: 862 rules of the kit's deck, extra rules included, no marker. LVS
  matched. Metal density was not checked, as in the base.

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 25)
     - M1
   * - setup slack, slow corner, func
     - +0.882 ns
     - +0.686 ns (access_write to xrsp_data[0], through the ID mux)
   * - hold slack, fast corner
     - +0.106 ns
     - +0.107 ns
   * - setup slack, shift
     - +5.178 ns
     - +5.208 ns
   * - power, workload run
     - 48.619 mW
     - 48.682 mW
   * - static drop VDD, VSS
     - 3.56 mV (0.30 %), 1.48 mV (0.12 %)
     - 2.33 mV (0.19 %), 1.46 mV (0.12 %)
   * - DRC, LVS
     - 0, matched
     - 0, matched
   * - placed cells, cell area
     - 47,851, 700,041 µm²
     - 47,851, 700,041 µm²
   * - spare gates used, free
     - 0, 648
     - 85, 563
   * - nets rerouted against the base
     - not applicable
     - 1,777
   * - wire length
     - 3,133,070 µm
     - 3,129,050 µm

The own clock figures of M1 (``make m1-clock-figures``) give an insertion
delay of 1.352 ns and a skew of 0.479 ns at the slow corner, against 1.357
and 0.476 ns for the base. The tree is the base's cell for cell. We put
the difference down to the routing: the feed displaced the wire of one leaf
net (clknet_leaf_126_clk), and the router moved neighbours of the cone nets,
which changes the coupling that extraction gives the clock wires. It was not
traced sink by sink.

Not checked: metal density, dynamic drop, and the drop analysis's model
(run 29).
