Run 53: make signoff and make signoff-compact from clean checkouts, and CI
=========================================================================

Two fresh clones, of 387821b (mainline) and 5f9b29f (derivative, the same
flow with the derivative's sign-off records), each beside a copy of the
lock, run with only PATH, HOME (an empty folder), PDK_ROOT, FLOW_HOME and
PYTHON_EXE set, side by side on the build machine, THREADS of 4::

   make signoff THREADS=4
   SIGNOFF PASS gavdos_lin_170: 30 passed; not applicable: frozen, rebuilt, levels, faults
   18 passed, 0 failed
   SIGNOFF PASS gavdos_lin_170-revb: 31 passed; not applicable: rebuilt, levels, faults
   14 passed, 0 failed
   exit 0 after 3197 s

   make signoff-compact THREADS=4
   SIGNOFF PASS gavdos_lin_170c: 30 passed; not applicable: frozen, rebuilt, levels, faults
   13 passed, 0 failed
   SIGNOFF PASS gavdos_lin_170c-revb: 31 passed; not applicable: rebuilt, levels, faults
   14 passed, 0 failed
   make signoff-compact: 3036 s, exit 0

The mainline's base and revision B DEFs of that clone are byte for byte those
of run 46 (sha256 2ac937f3... and df8044cb...), so release 2.1's layouts
still rebuild from this commit, and the record check passed with every
figure equal. The mainline's revision B group now holds 14 steps: the
floorplan, scan and spare check of revision B (with wave_out planned in the
north span) and its bad case were added to release 2.1's 12. The
derivative's DEFs equal those of run 52 (012b60d5... and f394bbf2...), and
its record check passed against the rows of run 52.

.. list-table::
   :header-rows: 1

   * - step
     - mainline
     - derivative
   * - synthesis and both layouts through GDS
     - about 1.5 min
     - about 1.5 min
   * - whole sign-off run, base
     - 1,456 s
     - 1,479 s
   * - whole sign-off run, revision B (after the base's, which it waits for)
     - about 1,600 s
     - about 1,360 s
   * - longest own step
     - counter saturation run, 69 s
     - pin plan bad cases, 19 s
   * - total
     - 53.3 min
     - 50.6 min

The derivative's own steps: power breakdown with its two bad tables, gate
activity check on the final netlist, scan shift, clock figures, floorplan
check with its eight bad cases, pin plan check with its six bad cases, proof
of the final netlist, hand-off views with the three bad SDC files; and for
revision B its power breakdown, gate activity, scan shift, clock figures,
floorplan check and its bad case, pin checks against the base (two bad
cases) and the pin plan, the 3.9 ns SDC check and its bad case, proof and
hand-off views.

CI: ``.ci/run`` on a fresh clone of 5f9b29f with an empty environment but
PATH and CI=true, beside the two runs above: 24 passed, 0 failed in 368 s,
of which the derivative's six steps took 81 s.
