Run 52: whole sign-off of the compact derivative
================================================

The layouts of commit 6779b6b (the derivative's base through the hold ECO
with its setup repair, and revision B on it), signed off whole with
``--record``, which wrote the rows of both configurations into
runs/signoff.csv::

   SIGNOFF PASS gavdos_lin_170c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gavdos_lin_170c-revb: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revision B
     - release 2.1 base (run 46)
   * - die
     - 2,140,074 µm²
     - same
     - 2,606,716 µm²
   * - utilization
     - 62.3 %
     - 62.3 %
     - 51.2 %
   * - setup, slow corner (worst endpoint)
     - +0.195 ns (sens_valid to u_interp.sens_code[4])
     - +0.195 ns
     - +0.198 ns
   * - hold, fast corner
     - +0.121 ns
     - +0.121 ns
     - +0.070 ns
   * - SRAM read paths
     - +0.240 ns
     - +0.240 ns
     - +0.261 ns
   * - corr outputs
     - +1.165 ns at 3.2 ns
     - +0.465 ns at 3.9 ns
     - +0.653 ns at 3.2 ns
   * - scan shift, setup
     - +3.616 ns
     - +3.616 ns
     - +3.910 ns
   * - power, workload run, typical corner
     - 39.33 mW
     - 39.38 mW
     - 40.43 mW
   * - clock network power
     - 7.02 mW
     - 7.02 mW
     - 7.2 mW
   * - static drop, VDD and VSS
     - 1.51 mV (0.13 %), 2.01 mV (0.17 %)
     - same
     - 0.15 %, 0.11 %
   * - DRC, LVS
     - 0, matched
     - 0, matched
     - 0, matched
   * - cells placed, registers
     - 49,156, 4,598 in scan
     - the base's
     - 49,675
   * - wire length
     - 3.26 m
     - 3.26 m
     - 3.39 m
   * - ECO cells touched
     -
     - 0 of 1,474 allowed, 72 nets rerouted
     -

The own checks, run on the same layouts:

- clock figures: insertion 1.701 ns, skew 0.497 ns over every register and
  SRAM clock pin, SRAM advance 0.373 to 0.398 ns; ring_clk 0.491 ns, skew
  0.012 ns. Revision B's tree is the base's.
- floorplan, scan and spare check on both: 301 rows, aspect 1.603, die
  2,140,074 µm², utilization 62.3 %, eight chains (4,598 flops, 7 clk and 1
  ring_clk), 72 spare groups, every register within 142.1 µm of one (east of
  the column) and 133.3 µm (in the pin channels). Revision B passes with its
  wave_out in the span, and its bad case (wave_out[0] 20 µm west of it) is
  refused.
- pin plan: 391 pins equal to the tables, 114 lane pins over their lanes,
  none in the reserve in the base, 72 wave_out pins in it in revision B, 12
  buses in bit order; every bad case refused.
- proofs of both final netlists against the RTL, scan shift of the eight
  chains of both, the gate activity check on both (38 gates pass), power
  breakdown of both (the sum equal to power_mw), the revision B pin and
  3.9 ns SDC checks, and the hand-off views of both with their SDC check.
- decap capacitance placed: 53,211 decaps, 1,782 pF at typical.

Against release 2.1 the derivative draws 1.10 mW less. The power breakdown
(``make VARIANT=compact power-breakdown POWER_REFERENCE_DIR=...`` with the
base's run and release 2.1's whole run of run 53 as the reference) puts it
in the buffers:

.. list-table::
   :header-rows: 1

   * - cell kind
     - derivative, cells and mW
     - release 2.1, cells and mW
     - difference (mW)
   * - flip-flops
     - 4,670, 18.913
     - 4,699, 18.982
     - -0.070 (29 spare flops fewer)
   * - leaf clock buffers
     - 663, 4.692
     - 661, 5.330
     - -0.638
   * - other clock buffers and inverters
     - 194, 2.192
     - 208, 1.829
     - +0.362
   * - other buffers and inverters
     - 10,899, 4.571
     - 11,081, 5.227
     - -0.657
   * - other logic
     - 30,552, 8.768
     - 30,772, 8.840
     - -0.072
   * - clock gates, SRAM macros, fill and ties
     - 0.194
     - 0.219
     - -0.025
   * - total
     - 39.329
     - 40.428
     - -1.099

The units' flip-flops draw the same as in release 2.1 (the lanes 12.397
against 12.400 mW), since the RTL and the workload are the same. The leaf
buffers draw 0.64 mW less with two more of them, which we have not traced
further; the clock's upper levels draw 0.36 mW more, and its insertion is
0.25 ns longer (1.701 against 1.456 ns). The tree of
run 50's placement had 1.42 ns; the placement against 3.9 ns corr outputs
(run 51) gave a tree whose top levels came out as x8 buffers where run 50's
had x16, which stays well inside 2.7 ns.
