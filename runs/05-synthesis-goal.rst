Run 05: synthesis for speed
===========================

In run 04 every failing endpoint was a lane multiplier (``p1_r4``, ``t2_r2``,
``t4_r2``). The failing-path report split the worst one into 4.3 ns of logic,
1.9 ns of buffers and 1.1 ns of wire. The balanced synthesis goal hands spare
time back for area, so the multipliers left the netlist at +0.10 ns by the
synthesis estimate and could not absorb the lane wires. A tighter period at
the balanced goal (6.2 ns) changed nothing at placement (-1.267 ns).

Synthesis now builds for speed (``-goal speed`` in the synthesis script):
38,731 cells without buffers against 34,797, and 10 % more standard-cell
area. The same run also drives each shadow clock gate straight from a
register, since one enable missed by 3.7 ns behind its decode at one
placement.

.. list-table::
   :header-rows: 1

   * - run
     - synthesis
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - 04
     - balanced
     - -1.133
     - -12.04
     - 25
   * - 05
     - speed
     - +0.236
     - 0.000
     - 0
