Run 47: make signoff and CI from a clean checkout of f53fed7
============================================================

A fresh clone of f53fed7 (the layouts of run 46 and its records) beside a
copy of the lock, run with only PATH, HOME (an empty folder), PDK_ROOT,
FLOW_HOME and PYTHON_EXE set::

   make signoff THREADS=4
   SIGNOFF PASS gavdos_lin_170: 30 passed; not applicable: frozen, rebuilt, levels, faults
   18 passed, 0 failed
   SIGNOFF PASS gavdos_lin_170-revb: 31 passed; not applicable: rebuilt, levels, faults
   12 passed, 0 failed
   sign-off groups: 3362 s, exit 0
   exit 0 after 3490 s

The base and revision B DEFs of this clone are byte for byte those of run 46,
so the record check passed with every figure equal (18 of 18 and 19 of 19).
The build through both GDS files took about two minutes. The two whole
sign-off runs took turns: the base's 1,590 s, revision B's about 1,710 s
after it. Every other step took under a minute but the counter saturation
run (54 s).

The own steps that passed, with their bad cases where they have one:

- base: power breakdown (40.428 mW, the sum equal to power_mw) with its two
  bad tables; the kept release 2.0 workload run equal to a fresh one from
  d1cd8e8; the gate activity check on the final netlist (38 gates pass);
  scan shift of the eight chains; four-state reset; clock figures (1.456 ns,
  0.527 ns, SRAM advance 0.403 to 0.459 ns); floorplan check (51.2 %); spare
  list and its bad case; pin check against release 1.2 (391 pins); counter
  saturation run; proof of the final netlist against the RTL; the release
  2.0 proof of the units and its bad case; hand-off views and the three bad
  SDC files;
- revision B: power breakdown (40.464 mW); gate activity check on its final
  netlist; scan shift; clock figures (the base's tree); pin check against the
  base and its two bad cases; pin check against release 1.2's revision B
  (391 pins); the 3.9 ns SDC check and its bad case; proof of its netlist
  against the RTL; hand-off views.

Each hand-off folder holds the GDS, LEF, netlist, Liberty and SPEF at the
slow, typical and fast corners, and one SDC for each mode, each read clean
in a fresh timer session.

``.ci/run`` on another fresh clone of f53fed7 with an empty environment
(``env -i PATH=... HOME=``) passed its 18 steps in 250 s, the sign-off step
(lock, design, bench, coverage and mutants) taking 140 s of it.
After the documents of runs 47 and 48 were added, ``.ci/run`` on a clean
clone of d49ed50 passed the same 18 steps in 179 s.
