Run 46: whole sign-off of release 2.1, base and revision B
==========================================================

The base was built by make at commit 3836c4c (THREADS 4, the layout of run
45), and revision B by ``make revb`` on it. Both were signed off whole with
``--record``, side by side, revision B two minutes after the base. The base
took 30 minutes, most of it the kit's DRC deck with its extra rules::

   SIGNOFF PASS gavdos_lin_170: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gavdos_lin_170-revb: 30 passed; not applicable: rebuilt, levels, faults, record
   base:  power_mw=40.428 setup_slack_ns=0.19797 hold_slack_ns=0.069684 synth_cells=40956
   revb:  power_mw=40.464 setup_slack_ns=0.10005 hold_slack_ns=0.11864 eco_cells_touched=58
   rtl:   not a full proof: 675 of 16209 compare points rest on 20000 random cycles
   mutants: 29 of 30 caught (2 others proved equivalent); survivor 8 (all):
            rtl/gavdos_resid_ram.sv:21: g_table[1].u_resid.en_q stuck at 1

Revision B's goal count of 58 was taken against the configuration's earlier
bound of 1,492, which was then recounted on this base to 1,490 (commit
after this run); 58 lies far inside both.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 40)
     - base
     - revision B
   * - power, workload run, typical corner
     - 61.50 mW (revision B 61.51)
     - 40.43 mW
     - 40.46 mW
   * - internal, switching, leakage
     - 43.19, 18.23, 0.08 mW
     - 24.34, 16.01, 0.08 mW
     - 24.36, 16.03, 0.08 mW
   * - setup, slow corner, func
     - +0.160 ns (SRAM read)
     - +0.198 ns (ring core register path)
     - +0.100 ns (corr_samples at 3.9 ns)
   * - hold, fast corner
     - +0.115 ns
     - +0.070 ns
     - +0.119 ns
   * - setup, shift
     - +4.099 ns
     - +3.910 ns
     - +3.910 ns
   * - SRAM reads
     - +0.160 ns
     - +0.261 ns
     - +0.261 ns
   * - corr_* outputs
     - +0.460 ns at 3.2 ns
     - +0.653 ns at 3.2 ns
     - +0.100 ns at 3.9 ns
   * - clock insertion, skew (own script)
     - 1.588, 0.576 ns
     - 1.456, 0.527 ns
     - same tree
   * - SRAM advance (own script)
     - 0.424 to 0.524 ns
     - 0.403 to 0.459 ns
     - same tree
   * - cells: synthesized, placed (fill and decaps aside)
     - 40,858; 49,753
     - 40,956; 49,675
     - 37 added, 14 resized, 7 moved
   * - utilization (floorplan check)
     - 51.0 %
     - 51.2 %
     - as the base but the 37 hold buffers
   * - static drop VDD, VSS
     - 1.62 mV (0.13 %), 1.46 mV (0.12 %)
     - 1.82 mV (0.15 %), 1.29 mV (0.11 %)
     - 1.82 mV (0.15 %), 1.35 mV (0.11 %)
   * - decaps
     - 2.97 nF
     - 2.96 nF (80,340 decap_8, 6,049 decap_4)
     - placed again as in the base
   * - coverage, lines and branches
     - 97.5 %, 96.0 %
     - 97.6 %, 93.1 %
     - same RTL
   * - DRC, LVS
     - 0, matched
     - 0, matched
     - 0, matched

Power by cell kind and by unit, from ``make power-breakdown`` on each run
against release 2.0's base of run 41:

.. list-table::
   :header-rows: 1

   * - part
     - release 2.0 (mW)
     - base (mW)
     - revision B (mW)
   * - flip-flops
     - 35.52
     - 18.98
     - 18.97
   * - clock gates (16, now 54)
     - 0.04
     - 0.14
     - 0.14
   * - leaf clock buffers (636, now 661)
     - 8.95
     - 5.33
     - 5.33
   * - other clock buffers and inverters
     - 3.92
     - 1.83
     - 1.83
   * - other buffers, inverters and delay cells
     - 5.27
     - 5.23
     - 5.28
   * - other logic
     - 7.61
     - 8.84
     - 8.84
   * - SRAM macros
     - 0.12
     - 0.01
     - 0.01
   * - flip-flops of the lanes
     - 12.31
     - 12.40
     - 12.39
   * - LMS unit
     - 7.27
     - 1.10
     - 1.10
   * - table wrappers
     - 7.15
     - 0.32
     - 0.32
   * - interpolator
     - 2.56
     - 0.45
     - 0.45
   * - ring core
     - 1.90
     - 0.37
     - 0.37

The gated registers now draw 0.1 to 1 µW each. The largest groups left are
the lanes' pipeline, the waveform stages and the input registers, which load
in every cycle, and the spare flip-flops (0.91 mW). Other logic rose by
1.2 mW, all of it in cells that synthesis left without a unit name, so this
report cannot place it. The SRAM macros' own figure fell from 0.12 to
0.01 mW. Their address and data pins no longer change between accesses,
which is the likely cause; the macros' Liberty power tables were not read
to confirm it.

The project's own steps on the same layouts passed: the gate activity check
on both final netlists (38 gates, at most 2.2 % of the cycles enabled), the
release 2.0 proof of the units, the scan shift through the eight chains of
the base's final netlist, the four-state reset, the clock figures, the
floorplan check (utilization 51.2 %, farthest register 139.0 µm from a
spare group), the spare list after its regeneration, and the pin check
against release 1.2 (391 pins equal, six VDD strap shapes added). The
remaining own steps of both revisions run in the clean checkout of run 47.
