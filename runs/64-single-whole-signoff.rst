Run 64: whole sign-off of the derivative with one residual table
================================================================

Both levels were signed off with --record on the layouts of run 63 (commit
``c0cde12`` and its settings), in the working build, side by side::

   signoff run signoff/gavdos_lin_170m.toml --record
   SIGNOFF PASS gavdos_lin_170m: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff run signoff/gavdos_lin_170m_revb.toml --record
   SIGNOFF PASS gavdos_lin_170m-revb: 30 passed; not applicable: rebuilt, levels, faults, record

The rows they wrote stand in runs/signoff.csv. The main figures, with the
setup endpoints sorted by scripts/endpoint_classes.py:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revision B
   * - setup, slow corner (worst path)
     - +0.126 ns (u_resid.we_q to u_resid.hold_q[0])
     - +0.126 ns
   * - hold, fast corner
     - +0.131 ns
     - +0.131 ns
   * - SRAM reads into the residual wrapper, into the coefficient wrappers
     - +0.143 ns, +0.243 ns
     - same
   * - sens_* and wave_in inputs, corr_* outputs
     - +0.358, +0.571 and +1.001 ns (3.2 ns)
     - +0.358, +0.571 and +0.301 ns (3.9 ns)
   * - power, workload run, typical corner
     - 40.78 mW
     - 40.82 mW
   * - static drop, VDD and VSS
     - 2.36 and 2.93 mV (0.20 and 0.24 %)
     - same
   * - coverage, mutants
     - 97.3 % of lines, 93.1 % of branches; 30 of 30 and 20 of 20
     - same RTL
   * - cells placed, utilization
     - 48,722, 60.8 %
     - 0 cells touched by the ECO (goal at most 1,461)

Sign-off's mutant draw on the derivative's RTL left no survivor: four drawn
mutants were proved to change no output and were redrawn, and one
(u_interp.coef_en stuck at 1) was set aside by sign-off's rule for unused
reads. The earlier sign-off of run 62's layouts also passed with --record;
its rows were replaced by these.
